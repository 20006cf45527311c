#!/bin/bash
set -uo pipefail

# PROOF OF THE PARITY FLAG MUTANT, IN LINKS
# The mutant (tests/mutants/parity_flag_inverted.patch) inverts the output stage's flag register for
# every reader. The recoded copy (tests/parity_proof/recoded.patch) is the RTL with the flag register
# read as read_weight_error ^ ~read_count[0].
#   1. The equivalence tool proves the mutant's output stage equal to the recoded one, from one
#      reset edge, with every input free. A copy recoded with the wrong polarity must differ.
#   2. The recoded slice equals the RTL's wherever a first beat is sampled with read_count odd
#      (FIRST_BEAT_ODD), since that is the only place where the two flag inputs are read. The
#      property checker proves FIRST_BEAT_ODD on the output stage alone under two assumptions,
#      COMMAND_SPACING and SINGLE_ACCESS, and finds a run that breaks it without them.
#   3. The property checker proves both assumptions on the whole slice: COMMAND_SPACING by PDR,
#      SINGLE_ACCESS by 4-induction with the lemmas of tests/parity_proof/slice_lemmas.sv, which
#      tie every register on the way from the scheduler to the output memories to the in-flight
#      table. A copy whose reads take the other buffer must fail it.
# The slice's properties hold for every run that starts with the port reset low for one edge, with
# every input free after it and any memory content. The lemmas are also checked on every edge of
# two bench runs in the simulator. Every job must give its expected verdict; a job with no answer
# fails the script.

out=${1:-build/fde_slice_par/parity_flag_proof}
level=fde_slice_par
design=design_par.json
threads=${THREADS:-4}
budget=${PROOF_BUDGET_S:-1800}
here=tests/parity_proof

status=0
judge() {
  local name=$1 got=$2 wanted=$3 line=$4
  echo "$line"
  if [ "$got" = "$wanted" ]; then
    echo "PASS parity_flag_proof_$name"
  else
    echo "FAIL parity_flag_proof_$name: status $got, expected $wanted"
    status=1
  fi
}

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#rtl[@]} -gt 0 ] || { echo "FAIL parity_flag_proof no RTL files in $design"; exit 1; }

# COPIES
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
declare -A patches=(
  [mutant]=tests/mutants/parity_flag_inverted.patch
  [recoded]=$here/recoded.patch
  [recoded_wrong]=$here/recoded_wrong.patch
  [properties]=$here/properties.patch
  [properties_wrong_buffer]="$here/properties.patch $here/read_buffer_wrong.patch"
)
for name in "${!patches[@]}"; do
  mkdir -p "$out/$name"
  cp --parents "${rtl[@]}" "$out/$name/"
  printf '%s\n' "${rtl[@]}" > "$out/$name/files.txt"
  for file in ${patches[$name]}; do
    if ! patch --quiet --no-backup-if-mismatch -d "$out/$name" -p1 < "$file"; then
      echo "FAIL parity_flag_proof $file does not apply"
      exit 1
    fi
  done
done

# LINK 1: THE OUTPUT STAGE, MUTANT AGAINST RECODED
for golden in recoded recoded_wrong; do
  # The level's file lists come from the Makefile, so the check runs as a rule of it; make would
  # turn every failing status into 2, so the rule writes the checker's status to a file.
  line=$(make -s LEVEL=$level THREADS="$threads" --eval \
    "unit-equiv: ; @bash tools/unit_equiv.sh $out/link1_$golden fde_output $out/$golden $out/mutant rst_n; echo \$\$? > $out/link1_$golden.status" \
    unit-equiv 2>&1)
  got=$(cat "$out/link1_$golden.status" 2>/dev/null || echo "none")
  wanted=0
  [ $golden = recoded_wrong ] && wanted=1
  judge "link1_$golden" "$got" "$wanted" "$golden against the mutant: ${line##*$'\n'}"
done

# LINKS 2 AND 3: PROPERTIES
jobs=(
  "output_alone properties output_top FIRST_BEAT_ODD pdr 1"
  "output_assumed properties output_top FIRST_BEAT_ODD,UNIT_ASSUME pdr 0"
  "slice_spacing properties slice_top COMMAND_SPACING pdr 0"
  "slice_single_access properties slice_top SINGLE_ACCESS,SINGLE_ACCESS_LEMMAS induction:4 0"
  "slice_single_access_wrong_buffer properties_wrong_buffer slice_top SINGLE_ACCESS,SINGLE_ACCESS_LEMMAS induction:4 1"
)
pids=()
for job in "${jobs[@]}"; do
  read -r name copy top properties method wanted <<< "$job"
  ( got=0
    line=$(bash $here/formal.sh "$out/$name" "$out/$copy" "$top" "$properties" "$budget" "$method") || got=$?
    echo "$got $wanted $line" > "$out/$name.verdict" ) &
  pids+=($!)
done
wait "${pids[@]}"
for job in "${jobs[@]}"; do
  read -r name _ <<< "$job"
  if [ ! -s "$out/$name.verdict" ]; then
    echo "FAIL parity_flag_proof_$name: the job left no verdict"
    status=1
    continue
  fi
  read -r got wanted line < "$out/$name.verdict"
  judge "$name" "$got" "$wanted" "$line"
done

# THE LEMMAS ON BENCH RUNS
# The RTL as it stands with the level's define, the bench, and the lemma checker, whose immediate
# assertions end the run with a failure.
files=(sim/asap7_icg.v sim/fakeram7_256x32.v sim/fakeram7_256x34.v sim/fakeregfile_128x64.v
       "${rtl[@]}" tb/fde_slice_tb.sv $here/slice_lemmas.sv $here/lemma_sim.sv)
for tests in workload reset_one_edge,parity_words,parity_other_set,parity_edges; do
  name=lemmas_${tests%%,*}
  got=0
  bash tools/simulate.sh fde_slice_tb,lemma_sim "${files[@]}" +define+FDE_WGT_PARITY \
    +define+LEMMA_ROOT=fde_slice_tb.dut +test=$tests +period_ns=0.909 > "$out/$name.log" 2>&1 || got=$?
  line=$(grep -h '^LEMMAS' "$out/$name.log" | tail -1)
  [ -n "$line" ] || got=${got/#0/5}
  judge "$name" "$got" 0 "$tests: ${line:-no LEMMAS line, see $out/$name.log}"
done
exit $status
