# order of each reset request against the write pointers that a reset can tear, on both revisions' routed layouts,
# each corner in a session of its own, and one case that must fail
RESET_ORDER_DIR := build/reset_order
RESET_ORDER_CASE := tests/cases/reset_order_late_request.tcl
RESET_ORDER_SCRIPTS := flow/check_reset_order.tcl $(SETTINGS) $(SDC_FUNC) $(KIT_LIBS)

.PHONY: reset-order eco-reset-order

reset-order: $(RESET_ORDER_DIR)/base/slow.txt $(RESET_ORDER_DIR)/base/fast.txt $(RESET_ORDER_DIR)/base/case.txt
	@grep -h '^[A-Z]' $(filter-out %case.txt,$^)

eco-reset-order: $(RESET_ORDER_DIR)/eco/slow.txt $(RESET_ORDER_DIR)/eco/fast.txt
	@grep -h '^[A-Z]' $^

# a report passes with both crossings and its closing line passed
reset_order = @mkdir -p $(@D); rm -f $@; \
	env ODB=$(1) CORNER=$(2) SDC=$(SDC_FUNC) OUT=$@.new CASE=$(3) $(PNR_RUN) flow/check_reset_order.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }; \
	test -s $@.new || { echo "reset-order: no report from $(basename $@).log" >&2; exit 1; }

define reset_order_corner
$(RESET_ORDER_DIR)/$(1)/$(3).txt: $(2) $(RESET_ORDER_SCRIPTS)
	$$(call reset_order,$(2),$(3),)
	@if [ "$$$$(grep -c '^PASS [a-z]* reset order: margin' $$@.new)" = 2 ] && tail -n 1 $$@.new | grep -q '^PASS reset order'; then \
	  mv $$@.new $$@; \
	else \
	  cat $$@.new >&2; echo "reset-order: $(1) failed at the $(3) corner, see $$@.new" >&2; exit 1; \
	fi
endef

$(foreach corner,slow fast,$(eval $(call reset_order_corner,base,$(ROUTE_DIR)/14_fill.odb,$(corner))))
$(foreach corner,slow fast,$(eval $(call reset_order_corner,eco,$(ECO_DIR)/layout/17_fill.odb,$(corner))))

$(RESET_ORDER_DIR)/base/case.txt: $(ROUTE_DIR)/14_fill.odb $(RESET_ORDER_SCRIPTS) $(RESET_ORDER_CASE)
	$(call reset_order,$<,slow,$(RESET_ORDER_CASE))
	@if grep -q '^FAIL core reset order' $@.new && tail -n 1 $@.new | grep -q '^FAIL reset order'; then \
	  echo "reset-order: $(RESET_ORDER_CASE) caught: $$(grep -m1 '^FAIL core' $@.new)" | tee $@; rm $@.new; \
	else \
	  echo "reset-order: $(RESET_ORDER_CASE) was not caught, see $@.new" >&2; exit 1; \
	fi
