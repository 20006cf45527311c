#!/bin/bash
set -uo pipefail
if [ $# -lt 3 ]; then
  echo "usage: tools/mutant_equiv.sh WORK UNIT RESET..." >&2
  exit 2
fi

root=$PWD
work=$(realpath "$1")
unit=$2
shift 2
resets=("$@")

# WHOLE BLOCK
# The mutant's synthesis netlist against the unchanged RTL, with the reset and constants of the
# layout netlist's own check. SYNTH_DIR and EQUIV_DIR lie in the mutant's build folder.
block=0
bash tools/equiv.sh "$SYNTH_DIR/$DESIGN_NAME.v" > "$work/block.log" 2>&1 || block=$?

# ONE UNIT
# The unit alone has no scheduler in front of it, so the checker can run any order of commands into
# it and return a trace where the two differ.
rm -rf "$work/unit"
mkdir -p "$work/unit/in"
cd "$work/unit"

libs=()
for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
  libs+=(--lib "$lib")
done
defines=()
for name in ${RTL_DEFINES:-}; do
  defines+=(-D "$name")
done
dont_use=()
for cell in $SYNTH_DONT_USE_CELLS; do
  dont_use+=(--dont-use "$cell")
done
mutant=()
reference=()
for file in $RTL_FILES; do
  mutant+=("$work/$file")
  reference+=("$root/$file")
done

gatesyn --top "$unit" "${defines[@]}" "${libs[@]}" "${dont_use[@]}" --registers keep --same-polarity \
  --threads "$THREADS" --stages in/stages -o in/netlist.v "${mutant[@]}" > synth.log 2>&1 \
  || { tail -5 synth.log; exit 2; }
gatesyn ref --top "$unit" "${defines[@]}" "${libs[@]}" --findings in/findings.txt \
  -o in/reference.v "${reference[@]}" > reference.log 2>&1 || { tail -5 reference.log; exit 2; }

liberty=$(printf "'%s', " $SLOW_LIB_FILES $MACRO_LIB_FILES)
reset_map=$(printf "%s: 0, " "${resets[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {${reset_map%, }}
reset_cycles: 4
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
trace_vcd: trace.vcd
JOB

unit_status=0
eqcheck --config job.yaml > equiv.log 2>&1 || unit_status=$?

# Only 0 is a proof and only 1 a difference, and 2 or more is no answer.
printf 'block %d\nunit %d\n' "$block" "$unit_status" > "$work/verdicts"
echo "$DESIGN_NAME: $(grep -h 'Verdict:' "$EQUIV_DIR/equiv.log" | sed 's/.*Verdict: //' | cut -c1-160)"
echo "$unit: $(grep -h 'Verdict:' equiv.log | sed 's/.*Verdict: //' | cut -c1-160)"
