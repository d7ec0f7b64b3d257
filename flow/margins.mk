# setup margin with and without the skew stage, timing and room at the bank arbiters, and the reset skew at the
# segment engine, on a routed database
MARGIN_DIR := build/margins
MARGIN_SCRIPTS := flow/read_routed.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)

# the skew stage also resized and buffered data paths around the clocks it moved, so the stage's input stands for the
# layout without its buffers
margin = @mkdir -p $(@D); env ODB=$(1).odb SPEF=$(1).spef SDC=$(SDC_FUNC) WORK=$(@D) OUT=$@ NEAR=0.2 REACHES="50 100" \
	$(PNR_RUN) flow/$(2).tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

# margins-base compares with an earlier routed build folder, given as FROZEN_BASE=<its route folder>
.PHONY: margins margins-base margins-run
margins: margins-run
margins-base: $(MARGIN_DIR)/base/setup_after_skew.txt $(MARGIN_DIR)/base/setup_before_skew.txt $(MARGIN_DIR)/base/arbiters.txt
margins-run: $(MARGIN_DIR)/run/setup_after_skew.txt $(MARGIN_DIR)/run/setup_before_skew.txt $(MARGIN_DIR)/run/arbiters.txt \
  $(MARGIN_DIR)/run/reset_skew.txt

$(MARGIN_DIR)/base/setup_after_skew.txt: $(FROZEN_BASE)/14_fill.odb flow/report_setup_margin.tcl $(MARGIN_SCRIPTS)
	$(call margin,$(FROZEN_BASE)/14_fill,report_setup_margin)
$(MARGIN_DIR)/base/setup_before_skew.txt: $(FROZEN_BASE)/12_repair.odb flow/report_setup_margin.tcl $(MARGIN_SCRIPTS)
	$(call margin,$(FROZEN_BASE)/12_repair,report_setup_margin)
$(MARGIN_DIR)/base/arbiters.txt: $(FROZEN_BASE)/14_fill.odb flow/report_arbiters.tcl $(MARGIN_SCRIPTS)
	$(call margin,$(FROZEN_BASE)/14_fill,report_arbiters)

$(MARGIN_DIR)/run/setup_after_skew.txt: $(ROUTE_DIR)/14_fill.odb flow/report_setup_margin.tcl $(MARGIN_SCRIPTS)
	$(call margin,$(ROUTE_DIR)/14_fill,report_setup_margin)
$(MARGIN_DIR)/run/setup_before_skew.txt: $(ROUTE_DIR)/12_repair.odb flow/report_setup_margin.tcl $(MARGIN_SCRIPTS)
	$(call margin,$(ROUTE_DIR)/12_repair,report_setup_margin)
$(MARGIN_DIR)/run/arbiters.txt: $(ROUTE_DIR)/14_fill.odb flow/report_arbiters.tcl $(MARGIN_SCRIPTS)
	$(call margin,$(ROUTE_DIR)/14_fill,report_arbiters)

# assertion of each reset across the segment engine, against the bound of the synchronizers' first stages
$(MARGIN_DIR)/run/reset_skew.txt: $(ROUTE_DIR)/14_fill.odb flow/report_reset_skew.tcl $(MARGIN_SCRIPTS)
	$(call margin,$(ROUTE_DIR)/14_fill,report_reset_skew)
