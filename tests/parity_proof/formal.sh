#!/bin/bash
set -uo pipefail
if [ $# -lt 5 ] || [ $# -gt 6 ]; then
  echo "usage: tests/parity_proof/formal.sh WORK RTL_COPY TOP PROPERTY[,PROPERTY] BUDGET_S [pdr|induction:K|bmc:N]" >&2
  exit 5
fi

# One property job: the RTL copy with the properties patch, under the top wrapper, read by Yosys,
# flattened with the memories left free, the clock gates turned into enables, and checked through
# SymbiYosys within the budget, by one of three methods:
#   pdr          ABC's PDR proves the properties or finds a run that breaks one;
#   induction:K  k-induction of depth K with Yices: a base case of K edges from the start and a
#                step from any K edges that keep every assertion to the next, so a pass is a proof;
#                a failure names an assertion that the step could not carry, which may be a lemma
#                that is too weak rather than a real fault;
#   bmc:N        ABC's BMC looks for a failing run of up to N edges: a pass is a bounded check only.
# Prints one line and exits 0 on a pass, 1 on a failure, 2 when there is no answer in time and 5
# when the job cannot run.
work=$(realpath -m "$1")
copy=$(realpath "$2")
top=$3
properties=$4
budget=$5
method=${6:-pdr}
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
[ "$top" = slice_top ] && files+=("$here/slice_lemmas.sv")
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

case $method in
  pdr) mode="mode prove"; engine="abc pdr";;
  induction:*) mode="mode prove
depth ${method#induction:}"; engine="smtbmc yices";;
  bmc:*) mode="mode bmc
depth ${method#bmc:}"; engine="abc bmc3";;
  *) echo "$top $properties: ERROR, unknown method $method"; exit 5;;
esac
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
case $method:$result in
  bmc:*:PASS) echo "$top $properties: no failing run of up to ${method#bmc:} edges (bounded, not a proof)"; exit 0;;
  bmc:*:FAIL) echo "$top $properties: broken, BMC found a run that fails"; exit 1;;
  induction:*:PASS) echo "$top $properties: proved by ${method#induction:}-induction"; exit 0;;
  induction:*:FAIL|induction:*:UNKNOWN)
    failed=$(grep -o 'failed assertion .* at [^ ]*' "$work/sby.log" | head -1 | sed 's/.* at //; s/^[./]*//')
    echo "$top $properties: not proved, $(grep -q 'returned FAIL for basecase' "$work/sby.log" && echo "the base case fails" || echo "the induction step fails") at ${failed:-an assertion it does not name}"
    exit 1;;
esac
case $result in
  PASS) echo "$top $properties: proved ($(tail -1 "$work/ungate.log" | sed 's/^ungate: //'))"; exit 0;;
  FAIL) echo "$top $properties: broken, PDR found a run that fails"; exit 1;;
  TIMEOUT) echo "$top $properties: no answer within $budget s"; exit 2;;
  *) echo "$top $properties: ERROR, SymbiYosys ended with '${result:-nothing}' (see $work/sby.log)"; exit 5;;
esac
