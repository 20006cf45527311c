#!/bin/bash
set -uo pipefail

# PROOF OF THE ECO LEVEL'S EQUIVALENT MUTANTS
# Each job is a miter of the patched RTL against a mutant copy of one unit (the sed edits of
# tests/uw2_mutants/mutants.txt), on the same free inputs, with the reset low on the first edge and
# scan_en at 0. Registers without a reset power up apart in the two copies, so the miters compare
# every valid flag on every edge and a payload only with its flag. The property checker proves each
# miter, and a mutant that the bench catches on the same lines, or a copy that breaks the fact a
# proof rests on, must break it.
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
#   accept     the scheduler alone accepts a start only on a start beat with the active set valid,
#              which the front-end miter takes as its accept.
#   bank       bank_select_every_word: the whole slice with the mutant's banks beside its own, fed
#              with the same words. At every decision the two selects of the frame's set agree. This
#              is proved by 4-induction with the lemmas of bank_lemmas.sv, and the lemmas are also
#              checked on every edge of bench runs 11 and 12 in the simulator.
# The other jobs use PDR. Every job must give its expected verdict; a job with no answer fails the
# script.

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
    term_select_active_set block_select_from_set term_select_inverted bank_select_every_word \
    bank_select_inverted; do
  read -r _ file edit < <(grep "^$name " "$list") || fail "$name is not in $list"
  make_copy "$name" "${file%.sv}" "$edit"
done

# A transform whose index runs one ahead of its first flag, which the property must reject.
sed -e 's/out_index <= position_next\[OUTPUT\];/out_index <= position_next[OUTPUT] + 8'"'"'d1;/' \
  "$patched/fde_fft.sv" > "$out/copies/index_ahead.sv"
cmp -s "$patched/fde_fft.sv" "$out/copies/index_ahead.sv" && fail "the index_ahead edit changes nothing"

# A scheduler that accepts a start on any beat, which the accept property must reject.
sed -e 's/assign start_accept = block_start & active_valid & /assign start_accept = /' \
  "$patched/fde_sched.sv" > "$out/copies/accept_any_beat.sv"
cmp -s "$patched/fde_sched.sv" "$out/copies/accept_any_beat.sv" && fail "the accept_any_beat edit changes nothing"

# A decoder that opens a packet on a held set, and a scheduler that lets a set go one frame (256
# cycles) early. Both let a packet write a bank that a frame still reads.
sed -e 's/ \& ~set_held\[inactive_set\];/;/' "$patched/fde_config.sv" > "$out/copies/decoder_ignores_hold.sv"
cmp -s "$patched/fde_config.sv" "$out/copies/decoder_ignores_hold.sv" && fail "the decoder_ignores_hold edit changes nothing"
sed -e '/localparam/s#HOLD_END / SLOT_CYCLES#(HOLD_END - FFT_LEN) / SLOT_CYCLES#' \
  -e '/localparam/s#HOLD_END % SLOT_CYCLES#(HOLD_END - FFT_LEN) % SLOT_CYCLES#' \
  "$patched/fde_sched.sv" > "$out/copies/hold_ends_early.sv"
cmp -s "$patched/fde_sched.sv" "$out/copies/hold_ends_early.sv" && fail "the hold_ends_early edit changes nothing"

# ONE JOB
# Files name units of the patched copy, copy:NAME a mutant copy and proof:NAME a file of this proof.
# A job line in JOBS gives name, top, expected status (0 proved, 1 broken), files, defines and the
# method: PDR when empty, or induction:K for k-induction of depth K with Yices. An induction that
# fails may name a lemma that is too weak rather than a real fault, so a failure is a proof of
# nothing, and a job that must break shows only that the lemmas need what its edit removes.
run_job() {
  local name=$1 top=$2 files=$3 defines=$4 method=${5:-pdr}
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

  local depth="" engine="abc pdr" label=PDR
  case $method in
    pdr) ;;
    induction:*) depth="depth ${method#induction:}"; engine="smtbmc yices"; label="${method#induction:}-induction";;
    *) echo "$name: ERROR, unknown method $method"; return 5;;
  esac
  cat > "$work/prove.sby" <<SBY
[options]
mode prove
$depth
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
  local start=$SECONDS
  ( cd "$work" && sby -f prove.sby > sby.log 2>&1 )
  local result
  result=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
  local took=$((SECONDS - start))
  local failed
  failed=$(grep -o 'failed assertion .* at [^ ]*' "$work/sby.log" | head -1 | sed 's/.* at //; s#^.*/##')
  case $method:$result in
    induction:*:FAIL|induction:*:UNKNOWN)
      if grep -q 'returned FAIL for basecase' "$work/sby.log"; then
        echo "$name: broken, the base case fails at ${failed:-an assertion it does not name} ($took s)"
      else
        echo "$name: not proved, the induction step fails at ${failed:-an assertion it does not name} ($took s)"
      fi
      return 1;;
  esac
  case $result in
    PASS) echo "$name: proved by $label in $took s"; return 0;;
    FAIL) echo "$name: broken, PDR found a run that fails ($took s)"; return 1;;
    TIMEOUT) echo "$name: no answer within $budget s"; return 2;;
    *) echo "$name: ERROR, SymbiYosys ended with '${result:-nothing}' (see $work/sby.log)"; return 5;;
  esac
}

# JOBS
config="fde_pkg clock_gate fde_config"
slicer="fde_pkg clock_gate fde_slicer"
front="fde_pkg clock_gate fde_input fde_config"
accept="fde_pkg clock_gate"
slice="fde_pkg clock_gate sram_sp sram_dly reset_tree fde_input fde_config fde_sched fde_fft_regdelay fde_fft_csa"
slice+=" fde_fft_w16 fde_fft_w256 fde_fft_rank fde_fft fde_store fde_fdstage_cmac fde_fdstage fde_slicer"
slice+=" fde_phase_corr fde_cordic fde_wiener fde_phase_cfg fde_phase fde_output fde_slice"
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
  "start_accept|accept_top|0|$accept fde_sched proof:accept_top|"
  "start_accept_any_beat|accept_top|1|$accept copy:accept_any_beat proof:accept_top|"
  "bank_select_every_word|bank_top|0|$slice copy:bank_select_every_word proof:bank_lemmas proof:bank_top||induction:4"
  "bank_decoder_ignores_hold|bank_top|1|${slice/fde_config/copy:decoder_ignores_hold} copy:bank_select_every_word proof:bank_lemmas proof:bank_top||induction:4"
  "bank_hold_ends_early|bank_top|1|${slice/fde_sched/copy:hold_ends_early} copy:bank_select_every_word proof:bank_lemmas proof:bank_top||induction:4"
)

running=0
for job in "${jobs[@]}"; do
  IFS='|' read -r name top wanted files defines method <<< "$job"
  (
    line=$(run_job "$name" "$top" "$files" "$defines" "$method")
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
judge() {
  local name=$1 got=$2 wanted=$3
  if [ "$got" = "$wanted" ]; then
    echo "PASS uw2_mutant_proof_$name"
  else
    echo "FAIL uw2_mutant_proof_$name: status $got, expected $wanted"
    status=1
  fi
}

for job in "${jobs[@]}"; do
  IFS='|' read -r name _ <<< "$job"
  cat "$out/$name.line" 2>/dev/null || echo "$name: ERROR, no result"
  read -r got wanted < "$out/$name.status" 2>/dev/null || { got=none; wanted=0; }
  judge "$name" "$got" "$wanted"
done

# THE BANK LEMMAS ON BENCH RUNS
# Runs 11 and 12 of the level with the bank mutant beside the slice, and run 11 with a mutant whose
# select is inverted, which must fail a lemma. A failing assertion ends the run with a failure.
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
sim_files=(sim/asap7_icg.v sim/fakeram7_256x32.v sim/fakeregfile_128x64.v "${rtl[@]}" "${bench[@]}"
           "$here/bank_lemmas.sv" "$here/bank_sim.sv")
for run in 11:bank_select_every_word:0 12:bank_select_every_word:0 11:bank_select_inverted:1; do
  IFS=: read -r number copy wanted <<< "$run"
  name=bank_lemmas_run_${number}_$copy
  got=0
  SIM_THREADS=1 timeout 600 bash tools/simulate.sh fde_slice_tb,bank_sim "${sim_files[@]}" "$out/copies/$copy.sv" \
    +define+LEMMA_ROOT=fde_slice_tb.dut ${runs[number - 1]} +period_ns="$period" > "$out/$name.log" 2>&1 || got=1
  line=$(grep -h '^LEMMAS' "$out/$name.log" | tail -1)
  [ -n "$line" ] || got=5
  [ "$got" != 0 ] || grep -q '^BENCH PASS$' "$out/$name.log" || got=5
  [ "$got" != 1 ] || grep -q 'bank_lemmas.sv:' "$out/$name.log" || got=4
  echo "$name: ${line:-no LEMMAS line, see $out/$name.log}"
  judge "$name" "$got" "$wanted"
done
exit $status
