#!/bin/bash
set -uo pipefail

out=${1:-build/fde_slice_par/mutant_equiv}
level=fde_slice_par
design=design_par.json
threads=${THREADS:-4}
unit=fde_output
unit_resets=(rst_n rst_early_n)

# CASES
# Each mutant is a patch in tests/mutants, with the verdicts that the whole block and the unit
# must give. The RTL as it stands runs first, so that the checks are seen to pass on a copy.
cases=(rtl parity_flag_inverted parity_flag_toggles)
declare -A expected=(
  [rtl]="equivalent equivalent"
  [parity_flag_inverted]="equivalent different"
  [parity_flag_toggles]="different different"
)

judge() {
  if [ "$3" = "$4" ]; then
    echo "PASS mutant_equiv_$1 $2 $3"
  else
    echo "FAIL mutant_equiv_$1 $2 $3, expected $4"
    return 1
  fi
}

verdict() {
  case $1 in
    0) echo equivalent;;
    1) echo different;;
    *) echo "no answer (status $1)";;
  esac
}

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#rtl[@]} -gt 0 ] || { echo "FAIL mutant_equiv no RTL files in $design"; exit 1; }

status=0
for name in "${cases[@]}"; do
  work=$(realpath -m "$out/$name")
  rm -rf "$work"
  mkdir -p "$work"

  # MUTANT RTL
  cp --parents "${rtl[@]}" "$work/"
  if [ "$name" != rtl ] && ! patch --quiet --no-backup-if-mismatch -d "$work" -p1 < "tests/mutants/$name.patch"; then
    echo "FAIL mutant_equiv_$name the patch does not apply"
    status=1
    continue
  fi

  # SYNTHESIS
  if ! make -s LEVEL=$level BUILD="$work" THREADS="$threads" RTL_FILES="${rtl[*]/#/$work/}" synth \
      > "$work/synth.log" 2>&1; then
    echo "FAIL mutant_equiv_$name synthesis stopped, see $work/synth.log"
    status=1
    continue
  fi

  # EQUIVALENCE
  # The level's file lists come from the Makefile, so the checks run as a rule of it. The
  # reference is the unchanged RTL.
  rm -f "$work/verdicts"
  make -s LEVEL=$level BUILD="$work" THREADS="$threads" \
    --eval "mutant-equiv: ; bash tools/mutant_equiv.sh $work $unit ${unit_resets[*]}" mutant-equiv \
    > "$work/equiv.log" 2>&1
  if [ ! -s "$work/verdicts" ]; then
    echo "FAIL mutant_equiv_$name the checks did not run, see $work/equiv.log"
    status=1
    continue
  fi

  read -r block_wanted unit_wanted <<< "${expected[$name]}"
  judge "$name" fde_slice "$(verdict "$(awk '$1 == "block" {print $2}' "$work/verdicts")")" "$block_wanted" || status=1
  judge "$name" $unit "$(verdict "$(awk '$1 == "unit" {print $2}' "$work/verdicts")")" "$unit_wanted" || status=1
done
exit $status
