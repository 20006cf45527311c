#!/bin/bash
# Usage: tests/parity_upset.sh [OUTPUT_DIR [SOURCE_DIR]], from the repository root
set -uo pipefail

out=${1:-build/fde_slice_par/parity_upset}
source_dir=${2:-.}
design=design_par.json
bench=tb/parity_upset_tb.sv
models=(sim/asap7_icg.v sim/fakeram7_256x32.v sim/fakeram7_256x34.v sim/fakeregfile_128x64.v)

fail() {
  echo "FAIL parity_upset $*"
  exit 1
}

# RTL AND DEFINES OF THE PARITY LEVEL
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["defines"]))' "$design")
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in $design"
sources=()
for file in "${rtl[@]}"; do
  [ -s "$source_dir/$file" ] || fail "cannot read $source_dir/$file"
  sources+=("$source_dir/$file")
done
mkdir -p "$out"
simulator=$(bash tools/simulate.sh --name) || fail "no simulator"

# ONE RUN PER WORD
# Word 134 puts the detection on a block start. With words 133 and 135 it falls one edge
# before that start and two edges after it. Word 134 inverts bit 33, so both halves are checked.
words=(133 134 135)
bits=(32 33 32)
pids=()
for i in "${!words[@]}"; do
  SIM_THREADS=1 timeout 300 bash tools/simulate.sh parity_upset_tb "${models[@]}" "${defines[@]/#/+define+}" \
    "${sources[@]}" "$bench" +word="${words[i]}" +bit="${bits[i]}" > "$out/word_${words[i]}.log" 2>&1 &
  pids+=($!)
done

status=0
for i in "${!words[@]}"; do
  wait "${pids[i]}"
  code=$?
  log=$out/word_${words[i]}.log
  verdict=$(tail -1 "$log")
  if [ $code -eq 0 ] && [ "${verdict#TEST PASS}" != "$verdict" ]; then
    echo "PASS parity_upset_${words[i]} $(grep -m1 '^word ' "$log") ($simulator)"
  elif [ $code -eq 124 ]; then
    echo "FAIL parity_upset_${words[i]} timed out after 300 s, see $log"
    status=1
  else
    echo "FAIL parity_upset_${words[i]} ${verdict#TEST FAIL } (status $code, see $log)"
    status=1
  fi
done
exit $status
