#!/bin/bash
# Usage: reset_x.sh NAME OUTPUT_DIR STIMULUS [--netlist] FILE..., with SIMULATE and CELL_MODELS set
set -uo pipefail

name=$1
out=$2
stimulus=$3
shift 3
key="reset_unknowns_$name"

fail() {
  echo "FAIL $key $*"
  exit 1
}

[ $# -gt 0 ] || fail "no design files"
for file in "$stimulus" $CELL_MODELS; do
  [ -s "$file" ] || fail "cannot read $file"
done
for file in "$@"; do
  case $file in
    --netlist|+define+*) ;;
    *) [ -s "$file" ] || fail "cannot read $file" ;;
  esac
done
mkdir -p "$out"

simulator=$($SIMULATE --name) || fail "no simulator"
options=()
if [ "$1" = --netlist ]; then
  options+=(--netlist)
  shift
fi
timeout 900 $SIMULATE "${options[@]}" reset_x_tb $CELL_MODELS "$@" signoff/own/reset_x_tb.sv +stimulus="$stimulus" \
  > "$out/$name.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "timed out after 900 s"
verdict=$(grep -E '^XSIM (PASS|FAIL)' "$out/$name.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation ended with status $status and no verdict, see $out/$name.log"

if [ $status -eq 0 ] && [ "${verdict#XSIM PASS }" != "$verdict" ]; then
  echo "PASS $key ${verdict#XSIM PASS } ($simulator)"
  exit 0
fi
grep -E '^edge [0-9]+:' "$out/$name.log" | head -5
fail "${verdict#XSIM FAIL } ($simulator)"
