#!/usr/bin/env bash
# eqcheck proves NETLIST equal to the RTL in functional mode (scan_en low), with the scan outputs taken off both sides.
# It refuses paths through links and inputs in its own folder, so it runs in the real WORK_DIR with the inputs in in/.
set -euo pipefail
work="$1"
netlist="$2"
stages="$3"
file_list="$4"
threads="${THREADS:-8}"
(( threads > 8 )) && threads=8
platform="$FLOW_HOME/platforms/ihp-sg13g2"
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")

mkdir -p "$work"
work="$(readlink -f "$work")"
rm -rf "$work/in"
mkdir -p "$work/in"

gatesyn ref --top dory_mus $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$file_list")

# scan_out becomes an inner wire of the netlist
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_start = text.index("module dory_mus (") + len("module dory_mus (")
head_end = text.index(");", head_start)
ports = [port.strip() for port in text[head_start:head_end].split(",")]
if "scan_out" not in ports:
    sys.exit("scan_out is not a port of the netlist")
ports.remove("scan_out")
text = text[:head_start] + ",\n    ".join(ports) + text[head_end:]
text, count = re.subn(r"^\s*output \[7:0\] scan_out;", " wire [7:0] scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no declaration of scan_out")
open(sys.argv[2], "w").write(text)
PY

cp -r "$(readlink -f "$stages")" "$work/in/stages"

real_libs=$(for lib in "${libs[@]}"; do printf "'%s', " "$(readlink -f "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dory_mus'
verilog_design2_top: 'dory_mus'
liberty_files: [${real_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'dma_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
