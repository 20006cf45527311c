#!/bin/bash
# Usage: scan_shift.sh NETLIST CHAIN_REPORT OUTPUT_DIR, with SIMULATE and CELL_MODELS set
set -uo pipefail

netlist=$1
report=$2
out=$3
stage=$(basename "$(dirname "$netlist")")
chains=16

fail() {
  echo "FAIL scan_shift $* ($stage netlist)"
  exit 1
}

for file in "$netlist" "$report" $CELL_MODELS; do
  [ -s "$file" ] || fail "cannot read $file"
done
mkdir -p "$out"

# CHAINS FROM THE STITCH REPORT
listed=$(awk '$1 == "chain"' "$report" | wc -l)
[ "$listed" -eq "$chains" ] || fail "$report lists $listed chains, not $chains"
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $3 }' "$report")
in_chains=$(awk '$1 == "chain" { sum += $3 } END { print sum + 0 }' "$report")
# Spare flops are on no chain.
flops=$(grep -E '^ *(DFF|SDF)[A-Z]*x[0-9]+_ASAP7' "$netlist" | grep -cv ' spare_')
[ "$in_chains" -eq "$flops" ] || fail "the chains hold $in_chains flops, the netlist has $flops"

# SHIFT
simulator=$($SIMULATE --name) || fail "no simulator"
timeout 600 $SIMULATE --netlist scan_shift_tb $CELL_MODELS "$netlist" signoff/own/scan_shift_tb.sv $lengths \
  > "$out/scan_shift.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "timed out after 600 s"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/scan_shift.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation ended with status $status and no verdict, see $out/scan_shift.log"

range=$(awk '$1 == "chain" { if (min == "" || $3 < min) min = $3; if ($3 > max) max = $3 } END { print min " to " max }' "$report")
if [ $status -eq 0 ] && [ "${verdict#SCAN PASS}" != "$verdict" ]; then
  echo "PASS scan_shift $chains of $chains chains shift their pattern out after exactly their length ($range flops, $flops in all; $stage netlist, $simulator)"
  exit 0
fi
grep -E ' BAD$' "$out/scan_shift.log" | head -16
fail "${verdict#SCAN FAIL }, $simulator"
