# sh tests/cases/fill_timing_truncated.sh IN_DIR OUT_DIR
# the functional report at the slow corner with fill on a ground net, cut off in its clock section; fill_timing_report.py must fail on it
set -e
in=$1
out=$2
rm -rf "$out"
for variant in nofill grounded shapes; do
  mkdir -p "$out/$variant"
  for report in "$in/$variant"/*_*.txt "$in/$variant"/extract.log "$in/$variant"/wires.spef "$in/$variant"/wires.clock_nets; do
    ln -s "$(realpath "$report")" "$out/$variant/"
  done
done
rm "$out/grounded/func_slow.txt"
line=$(grep -n -m1 '^section clock$' "$in/grounded/func_slow.txt" | cut -d: -f1)
head -n $((line + 100)) "$in/grounded/func_slow.txt" > "$out/grounded/func_slow.txt"
