#!/bin/sh
# sh tests/cases/four_state_unreset_count.sh OUT: a copy of rtl/ whose completion count has lost its reset
set -e
out="$1"
rm -rf "$out"
mkdir -p "$out"
cp rtl/*.sv "$out"/
sed -i "/^      count <= 2'd0;\$/d" "$out/mus_status.sv"
if cmp -s rtl/mus_status.sv "$out/mus_status.sv"; then
  echo "four_state_unreset_count: the reset of count was not found in rtl/mus_status.sv" >&2
  exit 1
fi
