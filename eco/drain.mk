# targets of release 1.2, whose base was laid by this ECO; the Makefile no longer includes this file, and the
# targets run at commit 1f11a7b, where rtl/ was release 1.1's source and eco/drain its patch set

# the release of waiting sets: its directed test on the patched sources, which must pass, and on the frozen RTL
# and the earlier sketch of the release, which must both fail
DRAIN_TEST_DIR ?= build/drain_test
DRAIN_TEST ?= release_waiting
DRAIN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
DRAIN_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: drain-test
drain-test:
	@rm -rf $(DRAIN_TEST_DIR) && mkdir -p $(DRAIN_TEST_DIR)
	@for tree in release base sketch; do \
	  mkdir -p $(DRAIN_TEST_DIR)/$$tree && cp -r rtl tb design.json $(DRAIN_TEST_DIR)/$$tree/ || exit 1; \
	done
	@cd $(DRAIN_TEST_DIR)/release && $(DRAIN_PATCH) < $(CURDIR)/eco/drain/rtl.patch > patch.log || { cat patch.log; exit 1; }
	@cd $(DRAIN_TEST_DIR)/sketch && $(DRAIN_PATCH) < $(CURDIR)/tests/cases/drain_sketch.patch > patch.log || { cat patch.log; exit 1; }
	@for tree in release base sketch; do \
	  cd $(CURDIR)/$(DRAIN_TEST_DIR)/$$tree && for part in tb design; do \
	    $(DRAIN_PATCH) < $(CURDIR)/eco/drain/$$part.patch >> patch.log || { cat patch.log; exit 1; }; \
	  done; \
	done
	@for tree in release base sketch; do \
	  printf '%s\n' $(DRAIN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(DRAIN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    $(DRAIN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(foreach macro,$(MACROS),$(DRAIN_KIT)/sg13g2_sram/verilog/$(macro).v) > $(DRAIN_TEST_DIR)/$$tree/files.f; \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1] + "/design.json")); \
	    print("\n".join(sys.argv[1] + "/" + name for name in design["files"] + design["bench"]["files"]))' \
	    $(CURDIR)/$(DRAIN_TEST_DIR)/$$tree >> $(DRAIN_TEST_DIR)/$$tree/files.f; \
	done
	@failed=""; for tree in release base sketch; do \
	  log=$(DRAIN_TEST_DIR)/$$tree.log; \
	  SIM_THREADS=2 $(SIM_RUN) $$log dory_mus_tb $(DRAIN_TEST_DIR)/$$tree/files.f $(CURDIR)/$(DRAIN_TEST_DIR)/$$tree/rtl \
	    +test=$(DRAIN_TEST) +period_ns=8.5; \
	  last="$$(tail -n 1 $$log)"; \
	  grep -E '^(ERROR|NOTE .*round)' $$log | head -n 12 | sed "s/^/$$tree: /"; \
	  echo "$$tree: $$last"; \
	  if [ $$tree = release ]; then \
	    [ "$$last" = "BENCH PASS" ] || failed="$$failed $$tree"; \
	  elif ! echo "$$last" | grep -q '^BENCH FAIL' || ! grep -q '^ERROR .*release of a waiting set' $$log; then \
	    failed="$$failed $$tree"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "drain-test: not as expected:$$failed (release must pass, base and sketch must fail)" >&2; exit 1; fi; \
	echo "drain-test: the release passes, and the frozen RTL and the sketch fail"

# the drain's cut with the merged part of the partner term left out: the proof of the patched sinks must stop it
DRAIN_CUT_CASE := $(ECO_CASE_DIR)/cut_unmerged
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
