#!/bin/bash
set -uo pipefail

# PROOF OF THE ECO LEVEL'S EQUIVALENT MUTANTS
# Each job is a miter of the patched RTL against a mutant copy of one unit (the sed edits of
# tests/uw2_mutants/mutants.txt), on the same free inputs, with the reset low on the first edge and
# scan_en at 0. Registers without a reset power up apart in the two copies, so the miters compare
# every valid flag on every edge and a payload only with its flag. The property checker proves each
# miter by PDR, and a mutant that the bench catches on the same lines must break it.
#   config     packet_select_low_bits, packet_select_on_accept and set_select_last_word, with every
#              input of the packet decoder free. The slice reads the active select only on an
#              accepted block start, which needs the active set valid, so it is compared only then.
#   front      block_select_every_edge and term_select_active_set: the input stage with the decoder
#              that gives it the active select, and the scheduler's accept with its in-flight term
#              free. The sums are the same logic over the term registers in both copies, so the
#              terms are compared in their place.
#   slicer     frame_select_late, with every input free but the framing: a first sample has index 0
#              and comes ahead of every other sample. Without that assumption the miter breaks.
#   transform  the framing, on the inverse transform alone, which takes the same reset stage as the
#              slicer.
# bank_select_every_word is not proved here: it needs the fact that no frame holds a set while a
# packet writes it, across the whole slice. Every job must give its expected verdict; a job with no
# answer fails the script.

out=${1:-build/fde_slice_uw2/uw2_mutant_proof}
level=fde_slice_uw2
design=design_uw2.json
budget=${PROOF_BUDGET_S:-600}
jobs_at_once=${PROOF_JOBS:-2}
list=tests/uw2_mutants/mutants.txt
here=$(realpath tests/uw2_mutants/proof)
boxes=$(realpath tests/parity_proof/blackboxes.sv)
ungate=$(realpath tests/parity_proof/ungate.py)

fail() {
  echo "FAIL uw2_mutant_proof $*"
  exit 1
}

make -s LEVEL=$level patched > /dev/null || fail "the patched copy was not made"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in $design"
patched=$(realpath "$(dirname "${rtl[0]}")")

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# MUTANT COPIES
# A copy holds the edited unit alone, renamed, beside the patched RTL.
make_copy() {
  local name=$1 unit=$2 edit=$3
  local target=$out/copies/$name.sv
  mkdir -p "$out/copies"
  sed -e "$edit" "$patched/$unit.sv" > "$target"
  cmp -s "$patched/$unit.sv" "$target" && fail "the edit of $name changes nothing in $unit.sv"
  sed -i "s/^module $unit\$/module ${unit}_mutant/" "$target"
  grep -q "^module ${unit}_mutant\$" "$target" || fail "$name: no module $unit in $unit.sv"
}

for name in packet_select_low_bits packet_select_on_accept set_select_last_word packet_select_tag_a9 \
    set_select_active_set frame_select_late frame_select_other_set block_select_every_edge \
    term_select_active_set block_select_from_set term_select_inverted; do
  read -r _ file edit < <(grep "^$name " "$list") || fail "$name is not in $list"
  make_copy "$name" "${file%.sv}" "$edit"
done

# A transform whose index runs one ahead of its first flag, which the property must reject.
sed -e 's/out_index <= position_next\[OUTPUT\];/out_index <= position_next[OUTPUT] + 8'"'"'d1;/' \
  "$patched/fde_fft.sv" > "$out/copies/index_ahead.sv"
cmp -s "$patched/fde_fft.sv" "$out/copies/index_ahead.sv" && fail "the index_ahead edit changes nothing"

# ONE JOB
# Files name units of the patched copy, copy:NAME a mutant copy and proof:NAME a file of this proof.
# A job line in JOBS gives name, top, expected status (0 proved, 1 broken), files and defines.
run_job() {
  local name=$1 top=$2 files=$3 defines=$4
  local work=$out/$name
  mkdir -p "$work"
  local sources=("$boxes")
  for file in $files; do
    case $file in
      copy:*) sources+=("$out/copies/${file#copy:}.sv");;
      proof:*) sources+=("$here/${file#proof:}.sv");;
      *) sources+=("$patched/$file.sv");;
    esac
  done
  local flags=()
  for define in $defines; do
    flags+=(-D "$define")
  done

  cat > "$work/model.ys" <<YS
read_slang -D FORMAL ${flags[*]} ${sources[*]} --top $top
hierarchy -top $top
proc
flatten
delete t:fakeram7_256x32 t:fakeregfile_128x64
opt_clean
splitnets
memory
opt -fast
write_json model.json
YS
  ( cd "$work" && yosys -q -l model.log model.ys > /dev/null 2>&1 ) \
    || { echo "$name: ERROR, the model was not built (see $work/model.log)"; return 5; }
  python3 "$ungate" "$top" "$work/model.json" "$work/ungated.json" > "$work/ungate.log" 2>&1 \
    || { echo "$name: ERROR, $(tail -1 "$work/ungate.log")"; return 5; }

  cat > "$work/prove.sby" <<SBY
[options]
mode prove
timeout $budget
vcd off

[engines]
abc pdr

[script]
read_json ungated.json
prep -top $top

[files]
ungated.json
SBY
  local start=$SECONDS
  ( cd "$work" && sby -f prove.sby > sby.log 2>&1 )
  local result
  result=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
  local took=$((SECONDS - start))
  case $result in
    PASS) echo "$name: proved by PDR in $took s"; return 0;;
    FAIL) echo "$name: broken, PDR found a run that fails ($took s)"; return 1;;
    TIMEOUT) echo "$name: no answer within $budget s"; return 2;;
    *) echo "$name: ERROR, SymbiYosys ended with '${result:-nothing}' (see $work/sby.log)"; return 5;;
  esac
}

# JOBS
config="fde_pkg clock_gate fde_config"
slicer="fde_pkg clock_gate fde_slicer"
front="fde_pkg clock_gate fde_input fde_config"
transform="fde_pkg clock_gate sram_dly fde_fft_regdelay fde_fft_csa fde_fft_w16 fde_fft_w256 fde_fft_rank"
jobs=(
  "packet_select_low_bits|config_miter|0|$config copy:packet_select_low_bits proof:config_miter|"
  "packet_select_on_accept|config_miter|0|$config copy:packet_select_on_accept proof:config_miter|"
  "set_select_last_word|config_miter|0|$config copy:set_select_last_word proof:config_miter|"
  "packet_select_tag_a9|config_miter|1|$config copy:packet_select_tag_a9 proof:config_miter|"
  "set_select_active_set|config_miter|1|$config copy:set_select_active_set proof:config_miter|"
  "frame_select_late|slicer_miter|0|$slicer copy:frame_select_late proof:slicer_miter|"
  "frame_select_late_free_framing|slicer_miter|1|$slicer copy:frame_select_late proof:slicer_miter|FREE_FRAMING"
  "frame_select_other_set|slicer_miter|1|$slicer copy:frame_select_other_set proof:slicer_miter|"
  "block_select_every_edge|front_miter|0|$front copy:block_select_every_edge proof:front_miter|"
  "term_select_active_set|front_miter|0|$front copy:term_select_active_set proof:front_miter|"
  "block_select_from_set|front_miter|1|$front copy:block_select_from_set proof:front_miter|"
  "term_select_inverted|front_miter|1|$front copy:term_select_inverted proof:front_miter|"
  "transform_first_at_zero|transform_top|0|$transform fde_fft proof:transform_top|"
  "transform_index_ahead|transform_top|1|$transform copy:index_ahead proof:transform_top|"
)

running=0
for job in "${jobs[@]}"; do
  IFS='|' read -r name top wanted files defines <<< "$job"
  (
    line=$(run_job "$name" "$top" "$files" "$defines")
    got=$?
    echo "$line" > "$out/$name.line"
    echo "$got $wanted" > "$out/$name.status"
  ) &
  running=$((running + 1))
  if [ $running -ge "$jobs_at_once" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

status=0
for job in "${jobs[@]}"; do
  IFS='|' read -r name _ <<< "$job"
  cat "$out/$name.line" 2>/dev/null || echo "$name: ERROR, no result"
  read -r got wanted < "$out/$name.status" 2>/dev/null || { got=none; wanted=0; }
  if [ "$got" = "$wanted" ]; then
    echo "PASS uw2_mutant_proof_$name"
  else
    echo "FAIL uw2_mutant_proof_$name: status $got, expected $wanted"
    status=1
  fi
done
exit $status
