#!/bin/bash
set -uo pipefail
if [ $# -lt 5 ]; then
  echo "usage: tools/unit_equiv.sh WORK UNIT GOLDEN_DIR CANDIDATE_DIR RESET..." >&2
  exit 5
fi

# One unit of two RTL copies: the candidate copy synthesized with the level's settings, against the
# golden copy's reference. Each copy holds the level's RTL files at their paths. The resets are held
# low for UNIT_RESET_CYCLES ticks (1 by default) and every other input is free, so the proof covers
# any order of commands into the unit. Prints the checker's verdict and exits with its status: only
# 0 is a proof, 1 is a difference with a trace, 2 or more is no answer.
work=$(realpath -m "$1")
unit=$2
golden=$(realpath "$3")
candidate=$(realpath "$4")
shift 4
resets=("$@")

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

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
golden_files=()
candidate_files=()
for file in $RTL_FILES; do
  golden_files+=("$golden/$file")
  candidate_files+=("$candidate/$file")
done

gatesyn --top "$unit" "${defines[@]}" "${libs[@]}" "${dont_use[@]}" --registers keep --same-polarity \
  --threads "$THREADS" --stages in/stages -o in/netlist.v "${candidate_files[@]}" > synth.log 2>&1 \
  || { tail -5 synth.log; exit 5; }
gatesyn ref --top "$unit" "${defines[@]}" "${libs[@]}" --findings in/findings.txt \
  -o in/reference.v "${golden_files[@]}" > reference.log 2>&1 || { tail -5 reference.log; exit 5; }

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
reset_cycles: ${UNIT_RESET_CYCLES:-1}
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
trace_vcd: trace.vcd
JOB

status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
verdict=$(grep -h 'Verdict:' equiv.log | sed 's/.*Verdict: //' | cut -c1-200)
echo "$unit: ${verdict:-no verdict line}"
exit $status
