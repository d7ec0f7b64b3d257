#!/usr/bin/env bash
# counts from gatesyn's report_cell_usage -flat: cells, logic, buffers, ties, flops, macros, cell area
set -euo pipefail
awk '
  $3 ~ /^RM_IHPSG13_/ { macros += $1; next }
  $3 ~ /^sg13g2_/ {
    cells += $1; area += $2
    if ($3 ~ /^sg13g2_(buf|dlygate)/) buffers += $1
    else if ($3 ~ /^sg13g2_tie/) ties += $1
    else { logic += $1; if ($3 ~ /^sg13g2_s?df/) flops += $1 }
  }
  END { printf "%d,%d,%d,%d,%d,%d,%.0f\n", cells, logic, buffers, ties, flops, macros, area }
' "$1/cells.txt"
