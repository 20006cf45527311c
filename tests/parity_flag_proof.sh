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
#   3. The property checker proves both assumptions on the whole slice.
# Every job must give its expected verdict; a job with no answer fails the script. One more job
# looks for a run of the slice that breaks SINGLE_ACCESS within PROOF_DEPTH edges of reset: a
# bounded check, which stands beside the proof and does not replace it.

out=${1:-build/fde_slice_par/parity_flag_proof}
level=fde_slice_par
design=design_par.json
threads=${THREADS:-4}
budget=${PROOF_BUDGET_S:-3600}
depth=${PROOF_DEPTH:-2500}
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
)
for name in "${!patches[@]}"; do
  mkdir -p "$out/$name"
  cp --parents "${rtl[@]}" "$out/$name/"
  printf '%s\n' "${rtl[@]}" > "$out/$name/files.txt"
  if ! patch --quiet --no-backup-if-mismatch -d "$out/$name" -p1 < "${patches[$name]}"; then
    echo "FAIL parity_flag_proof ${patches[$name]} does not apply"
    exit 1
  fi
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
  "output_alone output_top FIRST_BEAT_ODD 1"
  "output_assumed output_top FIRST_BEAT_ODD,UNIT_ASSUME 0"
  "slice_spacing slice_top COMMAND_SPACING 0"
  "slice_single_access slice_top SINGLE_ACCESS 0"
  "slice_single_access_bounded slice_top SINGLE_ACCESS 0 $depth"
)
pids=()
for job in "${jobs[@]}"; do
  read -r name top properties wanted bound <<< "$job"
  ( got=0
    line=$(bash $here/formal.sh "$out/$name" "$out/properties" "$top" "$properties" "$budget" $bound) || got=$?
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
exit $status
