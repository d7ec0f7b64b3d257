# functional ECO on the routed layout of the frozen RTL
ECO_BASE_DIR ?= build/route
ECO_BASE_SYNTH ?= build/synth
ECO_DIR := build/eco
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
SLOW_CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco eco-equivalence eco-signoff

eco: $(ECO_DIR)/$(TOP).gds

# the base RTL synthesized again with a record of its choices, which must give the base's own netlist
$(ECO_DIR)/base_synth/inputs.sha: FORCE $(DESIGN) $(RTL) $(SDC_FUNC) tools/synth.tcl $(KIT_LIBS)
	$(digest)

$(ECO_DIR)/base_synth/record.txt: $(ECO_DIR)/base_synth/inputs.sha
	rm -rf $(@D)/stages
	printf '%s\n' $(RTL) > $(@D)/files.txt
	SYNTH_RECORD=$@ $(SYNTH_RUN) $(@D) $(SDC_FUNC) $(@D)/files.txt > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cmp -s $(@D)/$(TOP).v $(ECO_BASE_SYNTH)/$(TOP).v || \
	  { echo "eco: the RTL does not synthesize to $(ECO_BASE_SYNTH)/$(TOP).v, the netlist of the routed base" >&2; rm -f $@; exit 1; }

# the patched RTL, synthesized along the base's record
$(ECO_DIR)/synth/inputs.sha: FORCE $(ECO_DESIGN) $(ECO_SRC)/inputs.sha $(ECO_RTL) $(SDC_FUNC) tools/synth.tcl $(KIT_LIBS) $(ECO_DIR)/base_synth/record.txt
	$(digest)

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.sha
	rm -rf $(@D)/stages
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) > $(@D)/files.txt
	SYNTH_FOLLOW=$(ECO_DIR)/base_synth/record.txt $(SYNTH_RUN) $(@D) $(SDC_FUNC) $(@D)/files.txt > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# patch of the routed base
$(ECO_DIR)/patch.sha: FORCE $(ECO_DIR)/synth/$(TOP).v $(ECO_BASE_SYNTH)/$(TOP).v $(ECO_BASE_DIR)/14_fill.v eco/cone_patch.py
	$(digest)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.sha
	python3 eco/cone_patch.py $(ECO_BASE_SYNTH)/$(TOP).v $(ECO_DIR)/synth/$(TOP).v $(ECO_BASE_DIR)/14_fill.v \
	  --liberty $(SLOW_CELL_LIB) --lef $(CELL_LEF) --inserted scan_out --patch $@ --report $(ECO_DIR)/patch.txt
	@grep -v '^    ' $(ECO_DIR)/patch.txt | grep -v '^  .*(new)$$'

# layout stages
eco_stage = env IN=$(1) OUT=$(basename $@) PATCH=$(ECO_DIR)/patch.tcl SDC=$(SDC_FUNC) REPORTS=$(@D)/reports \
	$(PNR_RUN) $(2) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

$(ECO_LAYOUT)/15_patch.sha: FORCE $(ECO_DIR)/patch.tcl $(ECO_BASE_DIR)/14_fill.odb eco/insert_patch.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)
$(ECO_LAYOUT)/15_patch.odb: $(ECO_LAYOUT)/15_patch.sha
	@mkdir -p $(@D)/reports
	$(call eco_stage,$(ECO_BASE_DIR)/14_fill,eco/insert_patch.tcl)

$(ECO_LAYOUT)/16_repair.sha: FORCE $(ECO_LAYOUT)/15_patch.odb eco/repair_patch.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)
$(ECO_LAYOUT)/16_repair.odb: $(ECO_LAYOUT)/16_repair.sha
	$(call eco_stage,$(ECO_LAYOUT)/15_patch,eco/repair_patch.tcl)

$(ECO_LAYOUT)/17_fill.sha: FORCE $(ECO_LAYOUT)/16_repair.odb flow/fill.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(digest)
$(ECO_LAYOUT)/17_fill.odb: $(ECO_LAYOUT)/17_fill.sha
	$(call eco_stage,$(ECO_LAYOUT)/16_repair,flow/fill.tcl)

$(ECO_DIR)/$(TOP).def: $(ECO_LAYOUT)/17_fill.odb
	cp $(ECO_LAYOUT)/17_fill.def $@
	cp $(ECO_LAYOUT)/17_fill.v $(ECO_DIR)/$(TOP).v

$(ECO_DIR)/$(TOP)_unfilled.gds: $(ECO_DIR)/$(TOP).def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$< -rd out=$@ -rd lyt=$(PLATFORM)/sg13g2.lyt \
	  -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" > $(ECO_DIR)/merge.log 2>&1 || { tail -20 $(ECO_DIR)/merge.log; exit 1; }

$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/$(TOP)_unfilled.gds flow/metal_fill.py
	klayout -zz -r flow/metal_fill.py -rd gds=$< -rd out=$@ -rd threads=$(THREADS) > $(ECO_DIR)/fill.log 2>&1 || { tail -20 $(ECO_DIR)/fill.log; exit 1; }
	@tail -8 $(ECO_DIR)/fill.log

# the ECO netlist, scan in functional mode, against the patched RTL
eco-equivalence: $(ECO_DIR)/$(TOP).def
	$(EQUIV_RUN) $(ECO_DIR)/equivalence $(ECO_DIR)/$(TOP).v $(ECO_DIR)/synth/stages $(ECO_DIR)/synth/files.txt

eco-signoff: $(ECO_DIR)/$(TOP).gds
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) --out $(ECO_DIR)/signoff_full
