# timing without and with the GDS's metal fill, on the extraction and constraints of the flow
FILL_TIMING_DIR ?= build/fill_timing
FILL_TIMING_DEF ?= $(BASE_DEF)
FILL_TIMING_GDS ?= $(BASE_GDS)
FILL_TIMING_MODES := func scan
FILL_TIMING_CORNERS := slow fast
FILL_TIMING_VARIANTS := nofill grounded shapes
FILL_TIMING_REPORTS := $(foreach variant,$(FILL_TIMING_VARIANTS),$(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
  $(FILL_TIMING_DIR)/$(variant)/$(mode)_$(corner).txt)))
FILL_TIMING_CHECK = python3 scripts/fill_timing_report.py --modes $(FILL_TIMING_MODES) --corners $(FILL_TIMING_CORNERS) \
  --run "$(FILL_TIMING_DEF) with the fill of $(FILL_TIMING_GDS)"

.PHONY: fill-timing eco-fill-timing

# The cases that must fail run on every call, also after a failed check, whose status is returned last.
fill-timing: $(FILL_TIMING_REPORTS) scripts/fill_timing_report.py
	@$(FILL_TIMING_CHECK) $(FILL_TIMING_DIR) --out $(FILL_TIMING_DIR)/summary.txt; status=$$?; \
	sh tests/cases/fill_timing_truncated.sh $(FILL_TIMING_DIR) $(FILL_TIMING_DIR)/case_truncated || exit 1; \
	$(FILL_TIMING_CHECK) $(FILL_TIMING_DIR)/case_truncated --out $(FILL_TIMING_DIR)/case_truncated/summary.txt > /dev/null; \
	if grep -q '^FAIL report: .*grounded/func_slow.txt: sections' $(FILL_TIMING_DIR)/case_truncated/summary.txt; then \
	  echo "fill-timing: tests/cases/fill_timing_truncated.sh caught: $$(grep -m1 '^FAIL' $(FILL_TIMING_DIR)/case_truncated/summary.txt)"; \
	else \
	  echo "fill-timing: tests/cases/fill_timing_truncated.sh was not caught, see $(FILL_TIMING_DIR)/case_truncated/summary.txt" >&2; exit 1; \
	fi; \
	mkdir -p $(FILL_TIMING_DIR)/case_limit; \
	$(FILL_TIMING_CHECK) $(FILL_TIMING_DIR) --limit 2.0 --out $(FILL_TIMING_DIR)/case_limit/summary.txt > /dev/null; \
	if grep -q '^FAIL insertion' $(FILL_TIMING_DIR)/case_limit/summary.txt; then \
	  echo "fill-timing: an insertion limit of 2.0 ns caught: $$(grep -m1 '^FAIL insertion' $(FILL_TIMING_DIR)/case_limit/summary.txt)"; \
	else \
	  echo "fill-timing: an insertion limit of 2.0 ns was not caught, see $(FILL_TIMING_DIR)/case_limit/summary.txt" >&2; exit 1; \
	fi; \
	exit $$status

# the ECO revision's layout, or any other given as FILL_TIMING_DEF and FILL_TIMING_GDS
eco-fill-timing:
	$(MAKE) fill-timing FILL_TIMING_DEF=$(ECO_DIR)/$(TOP).def FILL_TIMING_GDS=$(ECO_DIR)/$(TOP).gds FILL_TIMING_DIR=$(ECO_DIR)/fill_timing

$(FILL_TIMING_DIR)/fill.txt: $(FILL_TIMING_GDS) flow/fill_shapes.py
	@mkdir -p $(@D)
	klayout -zz -r flow/fill_shapes.py -rd gds=$< -rd out=$@ > $(@D)/fill_shapes.log 2>&1 || { tail -20 $(@D)/fill_shapes.log; exit 1; }
	@cat $(@D)/fill_shapes.log

# extraction of the routed DEF alone, with the fill as wires of a ground net, and with it as FILL shapes
# FILL_TIMING_EXTRACT can name another OpenROAD-compatible command, so that its extractor is compared on the same inputs.
FILL_TIMING_EXTRACT ?= $(PNR_RUN)
fill_extract = @mkdir -p $(@D); env DEF=$(FILL_TIMING_DEF) FILL=$(1) FILL_NET=$(2) OUT=$(basename $@) \
	$(FILL_TIMING_EXTRACT) flow/fill_extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

$(FILL_TIMING_DIR)/nofill/wires.spef: $(FILL_TIMING_DEF) flow/fill_extract.tcl flow/kit_rc.tcl $(SETTINGS)
	$(call fill_extract,,0)

$(FILL_TIMING_DIR)/grounded/wires.spef: $(FILL_TIMING_DEF) $(FILL_TIMING_DIR)/fill.txt flow/fill_extract.tcl flow/kit_rc.tcl $(SETTINGS)
	$(call fill_extract,$(FILL_TIMING_DIR)/fill.txt,1)

$(FILL_TIMING_DIR)/shapes/wires.spef: $(FILL_TIMING_DEF) $(FILL_TIMING_DIR)/fill.txt flow/fill_extract.tcl flow/kit_rc.tcl $(SETTINGS)
	$(call fill_extract,$(FILL_TIMING_DIR)/fill.txt,0)

# one session for each mode and corner
define fill_timing_variant
$(FILL_TIMING_DIR)/$(1)/%.txt: $(FILL_TIMING_DIR)/$(1)/wires.spef flow/fill_timing.tcl $(SDC_FUNC) $(SDC_SCAN) $(SETTINGS) $(KIT_LIBS)
	env DEF=$(FILL_TIMING_DEF) SPEF=$$(<D)/wires.$$(lastword $$(subst _, ,$$*)).spef SDC=constraints/$(TOP).$$(firstword $$(subst _, ,$$*)).sdc \
	  MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) OUT=$$@ \
	  $(PNR_RUN) flow/fill_timing.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach variant,$(FILL_TIMING_VARIANTS),$(eval $(call fill_timing_variant,$(variant))))
