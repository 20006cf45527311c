#!/bin/bash
set -euo pipefail
if [ $# -ne 1 ]; then
  echo "usage: tools/equiv.sh NETLIST" >&2
  exit 2
fi

root=$PWD
netlist=$(realpath "$1")
stages=$(realpath "$SYNTH_DIR/stages")

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level below.
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")
cd "$work"

libs=()
for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
  libs+=(--lib "$lib")
done

# Scan outputs are rewired by the stitch, so they come off the reference and off a copy of the netlist.
rtl=()
for file in $RTL_FILES; do
  rtl+=("$root/$file")
done
defines=()
for name in ${RTL_DEFINES:-}; do
  defines+=(-D "$name")
done
gatesyn ref --top "$DESIGN_NAME" "${defines[@]}" "${libs[@]}" --remove-port scan_out \
  --findings in/findings.txt -o in/reference.v "${rtl[@]}" > reference.log 2>&1
python3 "$root/tools/remove_ports.py" scan_out < "$netlist" > in/netlist.v
cp -r "$stages" in/stages
# The synthesis stages guide the search from the RTL to a netlist that grew from them. A netlist that
# was edited after another synthesis is searched unguided (EQUIV_HINTS=none), since the stages then
# lead the search astray.
hints="hints: ['in/stages']"
if [ "${EQUIV_HINTS:-stages}" = none ]; then
  hints="# no hints"
fi

# The reference holds an x where the RTL leaves a case open, and that x may take any value.
# The reset reaches every unit three cycles after the port and is held for four.
liberty=$(printf "'%s', " $SLOW_LIB_FILES $MACRO_LIB_FILES)
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
$hints
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET_S:-900}
report_json: report.json
log_file: eqcheck.log
JOB

# Only exit 0 is a proof; 1 is a difference and 2 or more is no answer.
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -5 equiv.log
exit $status
