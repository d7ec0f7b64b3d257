#!/usr/bin/env bash
# continuous integration: function sign-off of both revisions, the flow to placement, its checks, equivalence and early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${CI_THREADS:-8}"
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED"
  fi
}

# tools that the flow and the checks need
for tool in signoff verilator yosys openroad make patch python3 sha256sum; do
  command -v "$tool" >/dev/null || { echo "ci: $tool is not installed"; echo "0 passed, 1 failed"; exit 1; }
done

# base and ECO revision, the ECO revision from its patched sources; a patch that fails to apply fails the step
step "function sign-off, base" signoff run signoff/dory_mus.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/function
step "function sign-off, ECO revision" bash -c 'make eco-src && signoff run signoff/dory_mus_eco.toml --only design,bench,coverage,mutants -j "$1" --out build/ci/eco_function' _ "$threads"

step "resets at FIFO writing edges, forced" make torn-words THREADS="$threads"

step "flow to placement" make place THREADS="$threads"
step "placed layout checks" make check-placed THREADS="$threads"
step "floorplan and scan targets" make check-floorplan THREADS="$threads"
step "equivalence of the placed netlist" make equivalence THREADS="$threads"
step "scan shift through every chain" make scan-shift THREADS="$threads"
step "four-state simulation" make four-state THREADS="$threads"
step "early sign-off" signoff run signoff/dory_mus.toml --early build/place/dory_mus.def -j "$threads" --out build/ci/early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
