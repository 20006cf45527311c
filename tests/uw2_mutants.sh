#!/bin/bash
# Usage: tests/uw2_mutants.sh [OUTPUT_DIR [NAME...]], from the repository root
set -uo pipefail

out=${1:-build/fde_slice_uw2/uw2_mutants}
[ $# -gt 0 ] && shift
level=fde_slice_uw2
design=design_uw2.json
list=tests/uw2_mutants/mutants.txt
equivalents=tests/uw2_mutants/equivalent.txt
threads=${THREADS:-6}
models=(sim/asap7_icg.v sim/fakeram7_256x32.v sim/fakeregfile_128x64.v)

fail() {
  echo "FAIL uw2_mutants $*"
  exit 1
}

# PATCHED RTL, BENCH AND RUNS
make -s LEVEL=$level patched > /dev/null || fail "the patched copy was not made"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
[ ${#rtl[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] || fail "no RTL files or bench runs in $design"
patched=$(dirname "${rtl[0]}")
for file in "${rtl[@]}" "${bench[@]}" "${models[@]}"; do
  [ -s "$file" ] || fail "cannot read $file"
done
simulator=$(bash tools/simulate.sh --name) || fail "no simulator"

declare -A reason
while read -r name text; do
  reason[$name]=$text
done < <(grep -v '^#' "$equivalents" | grep -v '^ *$')

names=()
declare -A file_of edit_of
while read -r name file edit; do
  names+=("$name")
  file_of[$name]=$file
  edit_of[$name]=$edit
done < <(grep -v '^#' "$list" | grep -v '^ *$')
[ $# -gt 0 ] && names=("$@")

# MUTANT COPIES
# The unchanged copy runs first, as "none", and every run must pass on it.
rm -rf "$out"
mkdir -p "$out/none/rtl"
cp "${rtl[@]}" "$out/none/rtl/"
for name in "${names[@]}"; do
  [ -n "${file_of[$name]:-}" ] || fail "$name is not in $list"
  mkdir -p "$out/$name/rtl"
  cp "${rtl[@]}" "$out/$name/rtl/"
  target=$out/$name/rtl/${file_of[$name]}
  sed -i -e "${edit_of[$name]}" "$target"
  cmp -s "$patched/${file_of[$name]}" "$target" && fail "the edit of $name changes nothing in ${file_of[$name]}"
  diff "$patched/${file_of[$name]}" "$target" > "$out/$name/edit.diff"
done

# BENCH RUNS
# Each run is one simulation on one thread. A run that hangs counts as failed.
run_bench() {
  local name=$1 number=$2 sources=() file
  for file in "${rtl[@]}"; do
    sources+=("$out/$name/rtl/${file##*/}")
  done
  SIM_THREADS=1 timeout 300 bash tools/simulate.sh fde_slice_tb "${models[@]}" "${sources[@]}" "${bench[@]}" \
    ${runs[number - 1]} +period_ns="$period" > "$out/$name/run_$number.log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && [ "$(tail -1 "$out/$name/run_$number.log")" = "BENCH PASS" ]; then
    echo pass > "$out/$name/run_$number.verdict"
  else
    echo "fail $code" > "$out/$name/run_$number.verdict"
  fi
}

for name in none "${names[@]}"; do
  for number in $(seq ${#runs[@]}); do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    run_bench "$name" "$number" &
  done
done
wait

# "run 4" or "runs 4, 12", empty when every run passed
failing() {
  local number numbers=()
  for number in $(seq ${#runs[@]}); do
    grep -q '^pass' "$out/$1/run_$number.verdict" 2>/dev/null || numbers+=("$number")
  done
  case ${#numbers[@]} in
    0) ;;
    1) echo "run ${numbers[0]}" ;;
    *) local joined; joined=$(printf ', %s' "${numbers[@]}"); echo "runs ${joined:2}" ;;
  esac
}

[ -z "$(failing none)" ] || fail "the unchanged RTL fails $(failing none), see $out/none"
echo "PASS uw2_mutants_none all ${#runs[@]} runs pass on the patched RTL ($simulator)"

# VERDICTS
caught=0
kept=0
missed=0
for name in "${names[@]}"; do
  runs_failed=$(failing "$name")
  if [ -n "$runs_failed" ] && [ -z "${reason[$name]:-}" ]; then
    echo "PASS uw2_mutant_$name caught by $runs_failed"
    caught=$((caught + 1))
  elif [ -n "$runs_failed" ]; then
    echo "FAIL uw2_mutant_$name is listed as equivalent, but $runs_failed failed"
    missed=$((missed + 1))
  elif [ -n "${reason[$name]:-}" ]; then
    echo "PASS uw2_mutant_$name survives, equivalent: ${reason[$name]}"
    kept=$((kept + 1))
  else
    echo "FAIL uw2_mutant_$name survives all ${#runs[@]} runs, see $out/$name"
    missed=$((missed + 1))
  fi
done

echo "uw2_mutants: ${#names[@]} mutants, $caught caught, $kept equivalent, $missed missed or wrongly listed ($simulator)"
[ $missed -eq 0 ]
