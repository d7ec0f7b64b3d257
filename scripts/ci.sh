#!/usr/bin/env bash
# continuous integration: sign-off of sources and bench, the flow to placement, equivalence and early checks
set -euo pipefail
cd "$(dirname "$0")/.."

threads="${CI_THREADS:-8}"
mkdir -p build

# tools that the flow and the checks need
need=(signoff verilator yosys openroad klayout make python3)
for tool in "${need[@]}"; do
  command -v "$tool" >/dev/null || { echo "CI FAIL: $tool is not installed"; exit 1; }
done

# sources, bench and mutants
signoff run signoff/dory_mus.toml --only lock,design,bench,mutants -j "$threads" --out build/ci/function

# flow through global placement
make place THREADS="$threads"
make check-floorplan
make eqcheck THREADS="$threads"

# constraints and taps on the placed layout
signoff run signoff/dory_mus.toml --early build/place/dory_mus.def -j "$threads" --out build/ci/early

echo "1 passed, 0 failed"
