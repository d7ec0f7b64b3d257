# cases that the ECO stages must refuse
ECO_CASE_DIR = $(ECO_DIR)/cases

.PHONY: eco-cases

# a patch cell named like a cell of the routed base, which the database will not create twice
eco-cases: $(ROUTE_DIR)/14_fill.odb eco/insert_patch.tcl tests/cases/insert_taken_name.tcl
	@mkdir -p $(ECO_CASE_DIR)/taken_name/reports
	@if env IN=$(ROUTE_DIR)/14_fill OUT=$(ECO_CASE_DIR)/taken_name/15_patch PATCH=tests/cases/insert_taken_name.tcl \
	  SDC=$(SDC_FUNC) REPORTS=$(ECO_CASE_DIR)/taken_name/reports $(PNR_RUN) eco/insert_patch.tcl > $(ECO_CASE_DIR)/taken_name.log 2>&1; then \
	  echo "eco-cases: tests/cases/insert_taken_name.tcl was not caught, see $(ECO_CASE_DIR)/taken_name.log" >&2; exit 1; \
	elif grep -q 'insert_patch: cell _045915_ cannot be created, the name is taken' $(ECO_CASE_DIR)/taken_name.log; then \
	  echo "eco-cases: tests/cases/insert_taken_name.tcl caught: $$(grep -m1 'insert_patch: cell' $(ECO_CASE_DIR)/taken_name.log)"; \
	else \
	  echo "eco-cases: tests/cases/insert_taken_name.tcl failed for another reason, see $(ECO_CASE_DIR)/taken_name.log" >&2; exit 1; \
	fi

# the drain's cut with the merged part of the partner term left out: the proof of the patched sinks must stop it
DRAIN_CUT_CASE := $(ECO_CASE_DIR)/cut_unmerged
eco-cases: drain-cut-case
.PHONY: drain-cut-case
drain-cut-case: $(SYNTH_DIR)/$(TOP).v $(DRAIN_DIR)/synth/$(TOP).v $(ROUTE_DIR)/14_fill.v eco/cone_patch.py eco/drain/cut.py
	@mkdir -p $(DRAIN_CUT_CASE)
	@sed 's/(~absent\[o\] | merged_other)/~absent[o]/' eco/drain/cut.py > $(DRAIN_CUT_CASE)/cut.py
	@if cmp -s eco/drain/cut.py $(DRAIN_CUT_CASE)/cut.py; then \
	  echo "eco-cases: the partner term of eco/drain/cut.py was not found to take out its merged part" >&2; exit 1; fi
	@if python3 eco/cone_patch.py $(SYNTH_DIR)/$(TOP).v $(DRAIN_DIR)/synth/$(TOP).v $(ROUTE_DIR)/14_fill.v --prefix drain_ \
	  --cut $(DRAIN_CUT_CASE)/cut.py --liberty $(SLOW_CELL_LIB) --lef $(CELL_LEF) --inserted scan_out \
	  --patch $(DRAIN_CUT_CASE)/patch.tcl --report $(DRAIN_CUT_CASE)/patch.txt > $(DRAIN_CUT_CASE).log 2>&1; then \
	  echo "eco-cases: the cut without the merged part was not caught, see $(DRAIN_CUT_CASE).log" >&2; exit 1; \
	elif grep -q '^the patch leaves .* unlike the new netlist' $(DRAIN_CUT_CASE).log; then \
	  echo "eco-cases: the cut without the merged part caught: $$(head -1 $(DRAIN_CUT_CASE).log)"; \
	else \
	  echo "eco-cases: the cut without the merged part failed for another reason, see $(DRAIN_CUT_CASE).log" >&2; exit 1; \
	fi
