#!/usr/bin/env bash
# four-state simulation: LOG TOP FILE_LIST INCLUDE_DIR [+PLUSARG ..]
set -uo pipefail
log="$1"
top="$2"
file_list="$3"
include_dir="$4"
shift 4
threads="${SIM_THREADS:-2}"
(( threads > 2 )) && threads=2

if ! command -v poppy >/dev/null; then
  echo "simulate.sh: poppy is not installed" | tee "$log" >&2
  exit 1
fi

# the kit's models run without their specify blocks, whose delays are all zero
poppy sim --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" --seed 1 -nospecify +define+FUNCTIONAL \
  +incdir+"$include_dir" -f "$file_list" --top "$top" "$@" > "$log" 2>&1
status=$?
(( status != 0 )) && echo "simulate.sh: poppy exited with $status, see $log" >&2
exit $status
