SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

# synthesis: OUT_DIR SDC FILE_LIST [NAME=VALUE ..]
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# one stage of the layout flow, a script of OpenROAD commands
PNR_RUN = $(PNR) -exit

# a check script of OpenROAD commands on a layout: THREADS SCRIPT
CHECK_RUN = $(PNR) -exit -threads

# equivalence of a netlist with the RTL: WORK_DIR NETLIST STAGES_DIR FILE_LIST
EQUIV_RUN = tools/eqcheck.sh

# four-state simulation: LOG TOP FILE_LIST INCLUDE_DIR [+PLUSARG ..]
SIM_RUN = tools/simulate.sh

# logic cells, buffers, flops and macros of a synthesis: OUT_DIR
CELL_COUNTS = tools/cell_counts.sh

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version
