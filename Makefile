-include model/model.mk
include tools/tools.mk

THREADS ?= 8
export THREADS

TOP := dory_mus
SDC_FUNC := constraints/$(TOP).func.sdc
SDC_SCAN := constraints/$(TOP).scan.sdc
DESIGN ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SETTINGS := flow/settings.tcl
KIT_DIR := build/kit
export KIT_DIR
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_LIBS := $(foreach macro,$(MACROS),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(KIT_DIR)/$(macro)_$(corner).lib))
SYNTH_DIR := build/synth
FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place

.PHONY: synth floorplan place cts route fill gds picture check-floorplan check-tree check-placed equivalence early trial-banks clean FORCE
.DELETE_ON_ERROR:

# a stage is redone when the digest of its inputs changes; the digest file keeps its date otherwise,
# and the input layout is an order-only prerequisite, so that a stage rewritten with the same content
# starts nothing downstream
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(TOOL_VERSIONS); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run-time copies of the layout platform's macro Liberty, whose A_DOUT limit of "6.4e-14" in a file counted in pF
# becomes the 0.064 pF that the kit's own Liberty gives
$(KIT_DIR)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: FORCE $(RTL) $(SDC_FUNC) tools/synth.tcl $(KIT_LIBS)
	$(digest)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/files.txt
	$(SYNTH_RUN) $(SYNTH_DIR) $(SDC_FUNC) $(SYNTH_DIR)/files.txt > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# layout stages: floorplan, pins, scan flops, power grid, first placement, scan chains, placement
stage = env IN=$(basename $(firstword $|)) OUT=$(basename $@) SDC=$(SDC_FUNC) NETLIST=$(SYNTH_DIR)/$(TOP).v REPORTS=$(@D)/reports \
	$(PNR_RUN) flow/$(1).tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

floorplan: $(FLOORPLAN_DIR)/4_grid.odb

$(FLOORPLAN_DIR)/1_floorplan.sha: FORCE $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl $(SETTINGS) $(SDC_FUNC) $(KIT_LIBS)
	$(digest)
$(FLOORPLAN_DIR)/1_floorplan.odb: $(FLOORPLAN_DIR)/1_floorplan.sha | $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(@D)/reports
	$(call stage,floorplan)

$(FLOORPLAN_DIR)/2_pins.sha: FORCE $(FLOORPLAN_DIR)/1_floorplan.odb flow/pins.tcl flow/pin_order.cfg $(SETTINGS)
	$(digest)
$(FLOORPLAN_DIR)/2_pins.odb: $(FLOORPLAN_DIR)/2_pins.sha | $(FLOORPLAN_DIR)/1_floorplan.odb
	$(call stage,pins)

$(FLOORPLAN_DIR)/3_scan.sha: FORCE $(FLOORPLAN_DIR)/2_pins.odb flow/scan_swap.tcl $(SETTINGS)
	$(digest)
$(FLOORPLAN_DIR)/3_scan.odb: $(FLOORPLAN_DIR)/3_scan.sha | $(FLOORPLAN_DIR)/2_pins.odb
	$(call stage,scan_swap)

$(FLOORPLAN_DIR)/4_grid.sha: FORCE $(FLOORPLAN_DIR)/3_scan.odb flow/grid.tcl $(SETTINGS)
	$(digest)
$(FLOORPLAN_DIR)/4_grid.odb: $(FLOORPLAN_DIR)/4_grid.sha | $(FLOORPLAN_DIR)/3_scan.odb
	$(call stage,grid)

place: $(PLACE_DIR)/$(TOP).def

$(PLACE_DIR)/5_global.sha: FORCE $(FLOORPLAN_DIR)/4_grid.odb flow/global_place.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)
$(PLACE_DIR)/5_global.odb: $(PLACE_DIR)/5_global.sha | $(FLOORPLAN_DIR)/4_grid.odb
	@mkdir -p $(@D)/reports
	$(call stage,global_place)

$(PLACE_DIR)/6_stitch.sha: FORCE $(PLACE_DIR)/5_global.odb flow/scan_stitch.tcl $(SETTINGS)
	$(digest)
$(PLACE_DIR)/6_stitch.odb: $(PLACE_DIR)/6_stitch.sha | $(PLACE_DIR)/5_global.odb
	$(call stage,scan_stitch)

$(PLACE_DIR)/7_place.sha: FORCE $(PLACE_DIR)/6_stitch.odb flow/place.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)
$(PLACE_DIR)/7_place.odb: $(PLACE_DIR)/7_place.sha | $(PLACE_DIR)/6_stitch.odb
	$(call stage,place)

$(PLACE_DIR)/$(TOP).def: $(PLACE_DIR)/7_place.odb
	cp $(PLACE_DIR)/7_place.def $@
	cp $(PLACE_DIR)/7_place.v $(PLACE_DIR)/$(TOP).v

# clock tree: trunk, branches and leaf trees, then repair with the tree at both corners
CTS_DIR := build/cts

cts: $(CTS_DIR)/9_repair.odb

$(CTS_DIR)/8_tree.sha: FORCE $(PLACE_DIR)/7_place.odb flow/clock_tree.tcl $(SETTINGS) $(SDC_FUNC) $(KIT_LIBS)
	$(digest)
$(CTS_DIR)/8_tree.odb: $(CTS_DIR)/8_tree.sha | $(PLACE_DIR)/7_place.odb
	@mkdir -p $(@D)/reports
	$(call stage,clock_tree)

$(CTS_DIR)/9_repair.sha: FORCE $(CTS_DIR)/8_tree.odb flow/cts_repair.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)
$(CTS_DIR)/9_repair.odb: $(CTS_DIR)/9_repair.sha | $(CTS_DIR)/8_tree.odb
	$(call stage,cts_repair)

# insertion delay, port register skew, spare leaves and utilization after the tree, and one case that must fail
check-tree: $(CTS_DIR)/9_repair.odb
	DEF=$(CTS_DIR)/9_repair.def $(CHECK_RUN) $(THREADS) scripts/check_tree.tcl
	@for case in tests/cases/tree_*.tcl; do \
	  log=build/check_$$(basename $$case .tcl).log; \
	  DEF=$(CTS_DIR)/9_repair.def CASE=$$case $(CHECK_RUN) $(THREADS) scripts/check_tree.tcl > $$log 2>&1; \
	  if grep -q '^FAIL ' $$log; then \
	    echo "check-tree: $$case caught: $$(grep -m1 '^FAIL ' $$log)"; \
	  else \
	    echo "check-tree: $$case was not caught, see $$log" >&2; exit 1; \
	  fi; \
	done

# routing: global routes with repair, detailed routes, repair on extracted wires, fill
ROUTE_DIR := build/route

route: $(ROUTE_DIR)/13_skew.odb

$(ROUTE_DIR)/10_groute.sha: FORCE $(CTS_DIR)/9_repair.odb flow/global_route.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)
$(ROUTE_DIR)/10_groute.odb: $(ROUTE_DIR)/10_groute.sha | $(CTS_DIR)/9_repair.odb
	@mkdir -p $(@D)/reports
	$(call stage,global_route)

$(ROUTE_DIR)/11_droute.sha: FORCE $(ROUTE_DIR)/10_groute.odb flow/detail_route.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)
$(ROUTE_DIR)/11_droute.odb: $(ROUTE_DIR)/11_droute.sha | $(ROUTE_DIR)/10_groute.odb
	$(call stage,detail_route)

$(ROUTE_DIR)/12_repair.sha: FORCE $(ROUTE_DIR)/11_droute.odb flow/route_repair.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)
$(ROUTE_DIR)/12_repair.odb: $(ROUTE_DIR)/12_repair.sha | $(ROUTE_DIR)/11_droute.odb
	$(call stage,route_repair)

fill: $(ROUTE_DIR)/$(TOP).def

$(ROUTE_DIR)/13_skew.sha: FORCE $(ROUTE_DIR)/12_repair.odb flow/skew_eco.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)

$(ROUTE_DIR)/13_skew.odb: $(ROUTE_DIR)/13_skew.sha | $(ROUTE_DIR)/12_repair.odb
	$(call stage,skew_eco)

$(ROUTE_DIR)/14_fill.sha: FORCE $(ROUTE_DIR)/13_skew.odb flow/fill.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)
$(ROUTE_DIR)/14_fill.odb: $(ROUTE_DIR)/14_fill.sha | $(ROUTE_DIR)/13_skew.odb
	$(call stage,fill)

$(ROUTE_DIR)/$(TOP).def: $(ROUTE_DIR)/14_fill.odb
	cp $(ROUTE_DIR)/14_fill.def $@
	cp $(ROUTE_DIR)/14_fill.v $(ROUTE_DIR)/$(TOP).v

# layout of the cells and macros merged into the routed design
GDS_DIR := build/gds
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
LAYOUT_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM)/gds/$(macro).gds)

gds: $(GDS_DIR)/$(TOP).gds

$(GDS_DIR)/$(TOP)_unfilled.gds: $(ROUTE_DIR)/$(TOP).def flow/merge_gds.py
	@mkdir -p $(@D)
	klayout -zz -r flow/merge_gds.py -rd design=$< -rd out=$@ -rd lyt=$(PLATFORM)/sg13g2.lyt \
	  -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" > $(GDS_DIR)/merge.log 2>&1 || { tail -20 $(GDS_DIR)/merge.log; exit 1; }

# metal and activ fill to the kit's density rules, in the GDS only
$(GDS_DIR)/$(TOP).gds: $(GDS_DIR)/$(TOP)_unfilled.gds flow/metal_fill.py
	klayout -zz -r flow/metal_fill.py -rd gds=$< -rd out=$@ -rd threads=$(THREADS) > $(GDS_DIR)/fill.log 2>&1 || { tail -20 $(GDS_DIR)/fill.log; exit 1; }
	@tail -8 $(GDS_DIR)/fill.log

# picture of the routed layout for the run records: registers by unit, macros, channels and TopMetal1 straps
picture: $(GDS_DIR)/$(TOP).png

$(GDS_DIR)/$(TOP).png: $(ROUTE_DIR)/$(TOP).def flow/picture.py
	@mkdir -p $(@D)
	klayout -zz -r flow/picture.py -rd design=$< -rd lyt=$(PLATFORM)/sg13g2.lyt -rd lefs="$(LAYOUT_LEFS)" -rd png=$@ -rd width=900 \
	  > $(GDS_DIR)/picture.log 2>&1 || { tail -20 $(GDS_DIR)/picture.log; exit 1; }

# ECOs on routed layouts, and the hand-off views
include eco/patch.mk eco/eco.mk
-include eco/cases.mk flow/views.mk


# setup margin around the skew stage and the room at the bank arbiters, for the ECO, and the order of the reset
# requests against the write pointers
include flow/margins.mk flow/reset_order.mk

# timing with the metal fill of the GDS extracted beside the wires
include flow/fill_timing.mk

# floorplan and scan targets on the placed design, and one case that must fail
check-floorplan: $(PLACE_DIR)/$(TOP).def
	DEF=$(PLACE_DIR)/$(TOP).def $(CHECK_RUN) $(THREADS) scripts/check_floorplan.tcl
	@for case in tests/cases/floorplan_*.tcl; do \
	  log=build/check_$$(basename $$case .tcl).log; \
	  DEF=$(PLACE_DIR)/$(TOP).def CASE=$$case $(CHECK_RUN) $(THREADS) scripts/check_floorplan.tcl > $$log 2>&1; \
	  if grep -q '^FAIL ' $$log; then \
	    echo "check-floorplan: $$case caught: $$(grep -m1 '^FAIL ' $$log)"; \
	  else \
	    echo "check-floorplan: $$case was not caught, see $$log" >&2; exit 1; \
	  fi; \
	done

# constraints, endpoints, macros and supplies on the placed layout, each mode, and one case that must fail
check-placed: $(PLACE_DIR)/$(TOP).def
	DEF=$(PLACE_DIR)/$(TOP).def SDC=$(SDC_FUNC) $(CHECK_RUN) $(THREADS) scripts/check_placed.tcl > build/check_placed_func.log 2>&1 || { tail -20 build/check_placed_func.log; exit 1; }
	DEF=$(PLACE_DIR)/$(TOP).def SDC=$(SDC_SCAN) $(CHECK_RUN) $(THREADS) scripts/check_placed.tcl > build/check_placed_scan.log 2>&1 || { tail -20 build/check_placed_scan.log; exit 1; }
	@if DEF=$(PLACE_DIR)/$(TOP).def SDC=$(SDC_FUNC) EXTRA_SDC=tests/cases/placed_unmatched.sdc $(CHECK_RUN) $(THREADS) scripts/check_placed.tcl > build/check_placed_case.log 2>&1; then \
	  echo "check-placed: tests/cases/placed_unmatched.sdc was not caught" >&2; exit 1; \
	else \
	  echo "check-placed: tests/cases/placed_unmatched.sdc caught: $$(grep -m1 '^FAIL ' build/check_placed_case.log)"; \
	fi
	@tail -1 build/check_placed_func.log
	@tail -1 build/check_placed_scan.log

# equivalence of the placed netlist, scan in functional mode, with the RTL
equivalence: $(PLACE_DIR)/$(TOP).def
	$(EQUIV_RUN) build/equivalence $(PLACE_DIR)/$(TOP).v $(SYNTH_DIR)/stages $(SYNTH_DIR)/files.txt

# constraints and their coverage on the placed layout
early: $(PLACE_DIR)/$(TOP).def
	signoff run signoff/$(TOP).toml --early $(PLACE_DIR)/$(TOP).def -j $(THREADS) --out build/signoff_early

# cell counts at each allowed bank count, for the sizing decision only
trial-banks: $(SYNTH_DIR)/$(TOP).v
	@echo "banks,cells,logic,buffers,ties,flops,macros,cell_area_um2" > build/trial_banks.csv
	@for banks in 3 4 5 6; do \
	  mkdir -p build/trials/banks_$$banks; \
	  $(SYNTH_RUN) build/trials/banks_$$banks $(SDC_FUNC) $(SYNTH_DIR)/files.txt NUM_BANKS=$$banks > build/trials/banks_$$banks/synth.log 2>&1 || exit 1; \
	  echo "$$banks,$$($(CELL_COUNTS) build/trials/banks_$$banks)" >> build/trial_banks.csv; \
	done
	@cat build/trial_banks.csv

# scan shift through every chain of the placed netlist, and a netlist with two scan inputs swapped that must fail
.PHONY: scan-shift four-state signoff
SCAN_NETLIST ?= $(PLACE_DIR)/$(TOP).v
scan-shift: $(PLACE_DIR)/$(TOP).def
	SIMULATE=$(SIM_RUN) tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) build/scan_shift/placed
	@tclsh tests/cases/scan_shift_swap.tcl $(SCAN_NETLIST) build/scan_shift/swap/$(TOP).v
	@SIMULATE=$(SIM_RUN) tclsh scripts/scan_shift.tcl build/scan_shift/swap/$(TOP).v build/scan_shift/swap > build/scan_shift/swap.log 2>&1; \
	if grep -q '^FAIL shift chain' build/scan_shift/swap.log; then \
	  echo "scan-shift: tests/cases/scan_shift_swap.tcl caught: $$(grep -m1 '^FAIL shift chain' build/scan_shift/swap.log)"; \
	else \
	  echo "scan-shift: tests/cases/scan_shift_swap.tcl was not caught by the shift, see build/scan_shift/swap.log" >&2; exit 1; \
	fi

# resets forced at FIFO writing edges with a torn word and the reset request a cycle late: the RTL must pass, and a
# copy of rtl/ whose pointers cross as fast as the requests must fail on the torn word
TORN_DIR ?= build/torn_words
TORN_TESTS := torn_load torn_writeback
TORN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
.PHONY: torn-words
torn-words:
	@rm -rf $(TORN_DIR) && mkdir -p $(TORN_DIR)/rtl $(TORN_DIR)/unmended
	@cp -r rtl $(TORN_DIR)/unmended/
	@cd $(TORN_DIR)/unmended && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/tests/cases/torn_word_unmended.patch > patch.log || { cat patch.log; exit 1; }
	@for tree in rtl unmended; do \
	  if [ $$tree = rtl ]; then src=$(CURDIR)/rtl; else src=$(CURDIR)/$(TORN_DIR)/unmended/rtl; fi; \
	  printf '%s\n' $(TORN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(TORN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    $(TORN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(foreach macro,$(MACROS),$(TORN_KIT)/sg13g2_sram/verilog/$(macro).v) \
	    $(patsubst rtl/%,$$src/%,$(abspath $(RTL))) $(abspath $(PROBE_BENCH) tb/mus_torn_word_tb.sv) \
	    | sed "s|$(CURDIR)/rtl/|$$src/|" > $(TORN_DIR)/$$tree/files.f; \
	done
	@failed=""; for tree in rtl unmended; do for test in $(TORN_TESTS); do \
	  log=$(TORN_DIR)/$$tree/$$test.log; \
	  SIM_THREADS=2 $(SIM_RUN) $$log mus_torn_word_tb $(TORN_DIR)/$$tree/files.f $(CURDIR)/rtl +test=$$test +torn_words \
	    +period_ns=8.5; \
	  last="$$(tail -n 1 $$log)"; \
	  grep -E '^(NOTE|ERROR) .*torn word' $$log | head -n 4 | sed "s/^/$$tree $$test: /"; \
	  echo "$$tree $$test: $$last"; \
	  grep -q '^NOTE .*torn word: .* holds' $$log || failed="$$failed $$tree/$$test(no-tear)"; \
	  if [ $$tree = rtl ]; then \
	    [ "$$last" = "BENCH PASS" ] || failed="$$failed $$tree/$$test"; \
	  elif ! echo "$$last" | grep -q '^BENCH FAIL' || ! grep -q '^ERROR .*torn word: ' $$log; then \
	    failed="$$failed $$tree/$$test"; \
	  fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "torn-words: not as expected:$$failed (rtl must pass, unmended must fail)" >&2; exit 1; fi; \
	echo "torn-words: the RTL passes, and the copy with pointers as fast as the requests fails on the torn word"

# four-state simulation of the base's RTL, and a copy of rtl/ with one reset removed that must fail
four-state:
	SIMULATE=$(SIM_RUN) tclsh scripts/four_state.tcl build/four_state/rtl $(BASE_RTL_DIR)
	@sh tests/cases/four_state_unreset_count.sh build/four_state/unreset_count/rtl
	@SIMULATE=$(SIM_RUN) tclsh scripts/four_state.tcl build/four_state/unreset_count build/four_state/unreset_count/rtl > build/four_state/unreset_count.log 2>&1; \
	if grep -q '^FAIL known gc_done_valid' build/four_state/unreset_count.log; then \
	  echo "four-state: tests/cases/four_state_unreset_count.sh caught: $$(grep -m1 '^FAIL known gc_done_valid' build/four_state/unreset_count.log)"; \
	else \
	  echo "four-state: tests/cases/four_state_unreset_count.sh was not caught, see build/four_state/unreset_count.log" >&2; exit 1; \
	fi

# update and lookup rates of the workload and wide runs over many seeds (outside CI), and goals above reach that must be caught
SEEDS ?= 64
SEED_DIR ?= build/seed_rates
.PHONY: seed-rates
seed-rates: $(BASE_DESIGN)
	@mkdir -p $(SEED_DIR)
	@DESIGN=$(BASE_DESIGN) SIMULATE=$(SIM_RUN) SIM_THREADS=1 CASE=tests/cases/seed_goal_above_reach.tcl tclsh scripts/seed_rates.tcl $(SEED_DIR)/case 1 > $(SEED_DIR)/case.log 2>&1; \
	if grep -q '^MISS seed 1 workload: .*lookups_per_kcycle [0-9]* below goal 1001' $(SEED_DIR)/case.log; then \
	  echo "seed-rates: tests/cases/seed_goal_above_reach.tcl caught: $$(grep -m1 '^MISS seed 1 workload' $(SEED_DIR)/case.log)"; \
	else \
	  echo "seed-rates: tests/cases/seed_goal_above_reach.tcl was not caught, see $(SEED_DIR)/case.log" >&2; exit 1; \
	fi
	DESIGN=$(BASE_DESIGN) SIMULATE=$(SIM_RUN) SIM_THREADS=1 tclsh scripts/seed_rates.tcl $(SEED_DIR)/runs $(SEEDS)

# counts of the log, drain and link in one test, from a probe that the testbench gets only here (outside CI)
PROBE_TEST ?= spread21
PROBE_SEEDS ?= 1
PROBE_DIR ?= build/rate_probe
PROBE_ARGS ?=
PROBE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
PROBE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
.PHONY: rate-probe
rate-probe:
	@mkdir -p $(PROBE_DIR)
	@printf '%s\n' $(PROBE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PROBE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(PROBE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(foreach macro,$(MACROS),$(PROBE_KIT)/sg13g2_sram/verilog/$(macro).v) \
	  $(abspath $(RTL) $(PROBE_BENCH) tb/mus_rate_probe.sv) > $(PROBE_DIR)/files.f
	@failed=""; for seed in $(PROBE_SEEDS); do \
	  log=$(PROBE_DIR)/$(PROBE_TEST).$$seed.log; \
	  SIM_THREADS=2 $(SIM_RUN) $$log dory_mus_tb $(PROBE_DIR)/files.f $(CURDIR)/rtl +test=$(PROBE_TEST) +seed=$$seed \
	    $(PROBE_ARGS) +period_ns=8.5 || failed="$$failed $$seed"; \
	  if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || ! grep -q '^PROBE window_cycles [1-9]' $$log; then \
	    failed="$$failed $$seed"; \
	  fi; \
	  grep -E '^(FIGURE|PROBE) ' $$log | sed "s/^/seed $$seed /"; \
	done > $(PROBE_DIR)/$(PROBE_TEST).txt; \
	awk '$$3 == "PROBE" { sum[$$4] += $$5; runs[$$4]++; if (!($$4 in order)) { order[$$4] = ++names; name[names] = $$4 } } \
	  END { for (i = 1; i <= names; i++) printf "%-48s %12.3f\n", name[i], sum[name[i]] / runs[name[i]] }' \
	  $(PROBE_DIR)/$(PROBE_TEST).txt | tee $(PROBE_DIR)/$(PROBE_TEST).mean; \
	if [ -n "$$failed" ]; then echo "rate-probe: no BENCH PASS or no probe window at seeds$$failed, see $(PROBE_DIR)" >&2; exit 1; fi

# the kit's whole DRC deck, extra rules and density included, on a shipped layout; it runs for over an hour,
# so it stays out of make signoff and its result is recorded in the run records
DRC_GDS ?= $(BASE_GDS)
DRC_DIR ?= build/drc_full
DRC_PARTS ?= 4
.PHONY: drc-full
drc-full:
	@test -f $(DRC_GDS) || { echo "drc-full: no layout $(DRC_GDS)" >&2; exit 1; }
	rm -rf $(DRC_DIR) && mkdir -p $(DRC_DIR)
	$(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $(DRC_GDS)) --topcell=$(TOP) \
	  --run_dir=$(abspath $(DRC_DIR)) --mp=$(DRC_PARTS) --density_thr=$(THREADS) > $(DRC_DIR)/run.log 2>&1 || { tail -20 $(DRC_DIR)/run.log; exit 1; }
	@tail -5 $(DRC_DIR)/run.log

# the whole sign-off: every check of the sign-off command on the routed layout, then the project's own checks
# both revisions are built and judged even when the first fails, and the target fails at the end for any miss
SIGNOFF_FLAGS ?=
signoff: $(BASE_GDS) $(ECO_DIR)/$(TOP).gds
	@failed=""; \
	$(MAKE) views || failed="$$failed views"; \
	signoff run $(SIGNOFF_BASE) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff_full || failed="$$failed base-signoff"; \
	$(MAKE) check-placed check-floorplan check-tree four-state || failed="$$failed base-checks"; \
	$(MAKE) scan-shift SCAN_NETLIST=$(basename $(BASE_DEF)).v || failed="$$failed base-scan-shift"; \
	$(MAKE) fill-timing || failed="$$failed base-fill-timing"; \
	$(MAKE) reset-order || failed="$$failed base-reset-order"; \
	signoff run $(SIGNOFF_ECO) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff_full || failed="$$failed eco-signoff"; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) eco-fill-timing || failed="$$failed eco-fill-timing"; \
	$(MAKE) eco-reset-order || failed="$$failed eco-reset-order"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "signoff: both revisions passed the sign-off command and the project's own checks"

# the ECO netlist's scan chains and the patched RTL in four states
.PHONY: eco-checks release-bars
eco-checks: $(ECO_DIR)/$(TOP).gds
	SIMULATE=$(SIM_RUN) tclsh scripts/scan_shift.tcl $(ECO_DIR)/$(TOP).v $(ECO_DIR)/scan_shift
	SIMULATE=$(SIM_RUN) tclsh scripts/four_state.tcl $(ECO_DIR)/four_state $(ECO_SRC)/rtl

# sign-off's release bars on both revisions, each in a folder of its own
release-bars: $(BASE_GDS) $(ECO_DIR)/$(TOP).gds
	@failed=""; \
	$(MAKE) views || failed="$$failed views"; \
	signoff run $(SIGNOFF_BASE) --release -j $(THREADS) --out build/signoff_release || failed="$$failed base"; \
	signoff run $(SIGNOFF_ECO) --release -j $(THREADS) --out $(ECO_DIR)/signoff_release || failed="$$failed eco"; \
	if [ -n "$$failed" ]; then echo "release-bars: failed:$$failed" >&2; exit 1; fi; \
	echo "release-bars: both revisions passed the release bars"

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(GDS_DIR) build/equivalence build/signoff_early build/trials build/trial_banks.csv build/check_*.log
