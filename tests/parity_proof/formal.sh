#!/bin/bash
set -uo pipefail
if [ $# -lt 5 ] || [ $# -gt 6 ]; then
  echo "usage: tests/parity_proof/formal.sh WORK RTL_COPY TOP PROPERTY[,PROPERTY] BUDGET_S [DEPTH]" >&2
  exit 5
fi

# One property job: the RTL copy with the properties patch, under the top wrapper, read by Yosys,
# flattened with the memories left free, the clock gates turned into enables, and proved by ABC's
# PDR through SymbiYosys within the budget. Prints one line and exits 0 when the properties are
# proved, 1 when PDR finds a run that breaks one, 2 when it gives no answer in time and 5 when the
# job cannot run. With DEPTH, ABC's BMC looks for a failing run of up to DEPTH edges instead, and
# exit 0 says only that there is none that short: a bounded check, not a proof.
work=$(realpath -m "$1")
copy=$(realpath "$2")
top=$3
properties=$4
budget=$5
depth=${6:-}
here=$(realpath "$(dirname "$0")")

rm -rf "$work"
mkdir -p "$work"

defines=(-D FDE_WGT_PARITY -D FORMAL)
for name in ${properties//,/ }; do
  defines+=(-D "$name")
done
files=("$here/blackboxes.sv")
while read -r file; do
  files+=("$copy/$file")
done < "$copy/files.txt"
files+=("$here/$top.sv")

cat > "$work/model.ys" <<YS
read_slang ${defines[*]} ${files[*]} --top $top
hierarchy -top $top
proc
flatten
delete t:fakeram7_256x32 t:fakeram7_256x34 t:fakeregfile_128x64
opt_clean
splitnets
memory
opt -fast
write_json model.json
YS
( cd "$work" && yosys -q -l model.log model.ys > /dev/null 2>&1 ) \
  || { echo "$top $properties: ERROR, the model was not built (see $work/model.log)"; exit 5; }
python3 "$here/ungate.py" "$top" "$work/model.json" "$work/ungated.json" > "$work/ungate.log" 2>&1 \
  || { echo "$top $properties: ERROR, $(tail -1 "$work/ungate.log")"; exit 5; }

mode="mode prove"
engine="abc pdr"
if [ -n "$depth" ]; then
  mode="mode bmc
depth $depth"
  engine="abc bmc3"
fi
cat > "$work/prove.sby" <<SBY
[options]
$mode
timeout $budget
vcd off

[engines]
$engine

[script]
read_json ungated.json
prep -top $top

[files]
ungated.json
SBY
( cd "$work" && sby -f prove.sby > sby.log 2>&1 )
result=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
if [ -n "$depth" ]; then
  case $result in
    PASS) echo "$top $properties: no failing run of up to $depth edges (bounded, not a proof)"; exit 0;;
    FAIL) echo "$top $properties: broken, BMC found a run that fails"; exit 1;;
  esac
fi
case $result in
  PASS) echo "$top $properties: proved ($(tail -1 "$work/ungate.log" | sed 's/^ungate: //'))"; exit 0;;
  FAIL) echo "$top $properties: broken, PDR found a run that fails"; exit 1;;
  TIMEOUT) echo "$top $properties: no answer within $budget s"; exit 2;;
  *) echo "$top $properties: ERROR, SymbiYosys ended with '${result:-nothing}' (see $work/sby.log)"; exit 5;;
esac
