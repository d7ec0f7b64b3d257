# the functional ECO on the routed base: the relocation priority gives the ECO revision
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
SLOW_CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RECORD_DIR := build/record
tree_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)

ECO_BASE_LAYOUT := $(ROUTE_DIR)/14_fill
ECO_BASE_SYNTH := $(SYNTH_DIR)/$(TOP).v

.PHONY: eco eco-equivalence eco-signoff eco-pictures

# the picture of the ECO layout with the patch's cells marked
eco-pictures: $(ECO_DIR)/$(TOP).png

eco: $(ECO_DIR)/$(TOP).gds

# the RTL of the base synthesized again with a record of its choices, which must give the netlist of its routed
# base; the ECO synthesis follows this record
$(RECORD_DIR)/inputs.sha: FORCE $(DESIGN) $(RTL) $(SDC_FUNC) tools/synth.tcl $(KIT_LIBS)
	$(digest)

$(RECORD_DIR)/record.txt: $(RECORD_DIR)/inputs.sha | $(SYNTH_DIR)/$(TOP).v
	rm -rf $(@D)/stages
	printf '%s\n' $(RTL) > $(@D)/files.txt
	SYNTH_RECORD=$@.new $(SYNTH_RUN) $(@D) $(SDC_FUNC) $(@D)/files.txt > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cmp -s $(@D)/$(TOP).v $(SYNTH_DIR)/$(TOP).v || \
	  { echo "eco: rtl/ does not synthesize to $(SYNTH_DIR)/$(TOP).v, the netlist of the routed base" >&2; exit 1; }
	mv $@.new $@

# one ECO: its folder, patched design, routed base (a database without suffix), the base's synthesized netlist, the
# prefix of its cells and nets, and the cut file of a change without new registers (or nothing)
# The patch is checked against the routed base by value: the base netlist's sinks must carry the routed netlist's.
define eco_revision
$(1)/synth/inputs.sha: FORCE $(2) $(dir $(2))inputs.sha $(call tree_files,$(2)) $(SDC_FUNC) tools/synth.tcl $(KIT_LIBS) $(RECORD_DIR)/record.txt
	$$(digest)

$(1)/synth/$(TOP).v: $(1)/synth/inputs.sha
	rm -rf $$(@D)/stages
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2) > $$(@D)/files.txt
	SYNTH_FOLLOW=$(RECORD_DIR)/record.txt $(SYNTH_RUN) $$(@D) $(SDC_FUNC) $$(@D)/files.txt > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }

$(1)/patch.sha: FORCE $(1)/synth/$(TOP).v $(4) $(3).v eco/cone_patch.py $(6)
	$$(digest)

$(1)/patch.tcl: $(1)/patch.sha
	python3 eco/cone_patch.py $(4) $(1)/synth/$(TOP).v $(3).v --prefix $(5) $(if $(6),--cut $(6)) \
	  --liberty $(SLOW_CELL_LIB) --lef $(CELL_LEF) --inserted scan_out --patch $$@ --report $(1)/patch.txt
	@grep -v '^    ' $(1)/patch.txt | grep -v '^  .*(new)$$$$'

$(1)/layout/15_patch.sha: FORCE $(1)/patch.tcl $(3).odb eco/insert_patch.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$$(digest)
$(1)/layout/15_patch.odb: $(1)/layout/15_patch.sha
	@mkdir -p $$(@D)/reports
	$$(call eco_stage,$(3),eco/insert_patch.tcl,$(1))

$(1)/layout/16_repair.sha: FORCE $(1)/layout/15_patch.odb eco/repair_patch.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$$(digest)
$(1)/layout/16_repair.odb: $(1)/layout/16_repair.sha
	$$(call eco_stage,$(1)/layout/15_patch,eco/repair_patch.tcl,$(1))

$(1)/layout/17_fill.sha: FORCE $(1)/layout/16_repair.odb flow/fill.tcl flow/kit_rc.tcl $(SETTINGS) $(SDC_FUNC)
	$$(digest)
$(1)/layout/17_fill.odb: $(1)/layout/17_fill.sha
	$$(call eco_stage,$(1)/layout/16_repair,flow/fill.tcl,$(1))

$(1)/layout/17_fill.v: $(1)/layout/17_fill.odb

$(1)/$(TOP).def: $(1)/layout/17_fill.odb
	cp $(1)/layout/17_fill.def $$@
	cp $(1)/layout/17_fill.v $(1)/$(TOP).v

# the routed layout with the patch's cells marked
$(1)/$(TOP).png: $(1)/$(TOP).def flow/picture.py
	$$(call eco_picture,$$<,$$@,$(5))
	@tail -1 $$(@D)/picture.log

$(1)/$(TOP)_unfilled.gds: $(1)/$(TOP).def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$$< -rd out=$$@ -rd lyt=$(PLATFORM)/sg13g2.lyt \
	  -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" > $(1)/merge.log 2>&1 || { tail -20 $(1)/merge.log; exit 1; }

$(1)/$(TOP).gds: $(1)/$(TOP)_unfilled.gds flow/metal_fill.py
	klayout -zz -r flow/metal_fill.py -rd gds=$$< -rd out=$$@ -rd threads=$(THREADS) > $(1)/fill.log 2>&1 || { tail -20 $(1)/fill.log; exit 1; }
	@tail -8 $(1)/fill.log
endef

eco_picture = klayout -zz -r flow/picture.py -rd design=$(1) -rd lyt=$(PLATFORM)/sg13g2.lyt -rd lefs="$(LAYOUT_LEFS)" \
	-rd png=$(2) -rd width=900 -rd marked=$(3) > $(dir $(2))picture.log 2>&1 || { tail -20 $(dir $(2))picture.log; exit 1; }

eco_stage = env IN=$(1) OUT=$(basename $@) PATCH=$(3)/patch.tcl SDC=$(SDC_FUNC) REPORTS=$(@D)/reports \
	$(PNR_RUN) $(2) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

# the database of a routed base is written by its own stage
$(ROUTE_DIR)/14_fill.v: $(ROUTE_DIR)/14_fill.odb

$(eval $(call eco_revision,$(ECO_DIR),$(ECO_DESIGN),$(ECO_BASE_LAYOUT),$(ECO_BASE_SYNTH),eco_))

# the ECO netlist, scan in functional mode, against its patched RTL
eco-equivalence: $(ECO_DIR)/$(TOP).def
	$(EQUIV_RUN) $(ECO_DIR)/equivalence $(ECO_DIR)/$(TOP).v $(ECO_DIR)/synth/stages $(ECO_DIR)/synth/files.txt

eco-signoff: $(ECO_DIR)/$(TOP).gds
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) --out $(ECO_DIR)/signoff_full
