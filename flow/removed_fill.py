import argparse
import sys

# The filler and decap cells that the ECO stage removed, committed as a list that the stage's own
# list must equal: --write turns the stage's list into the committed one, --check compares them.
parser = argparse.ArgumentParser()
parser.add_argument("--write", metavar="STAGE_LIST")
parser.add_argument("--check", nargs=2, metavar=("COMMITTED_LIST", "STAGE_LIST"))
arguments = parser.parse_args()


def names(path):
    try:
        return [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"FAIL eco_fill_listed not measured: cannot read {path}: {error.strerror}")
        sys.exit(1)


if arguments.write:
    cells = names(arguments.write)
    print(f"# The {len(cells)} filler and decap cells that the ECO stage removed, each under a new cell.")
    print("# Written by make LEVEL=fde_slice_uw2 removed-fill from the stage's removed_fill.txt.")
    for cell in cells:
        print(" ".join(cell))
elif arguments.check:
    committed, stage = (sorted(map(tuple, names(path))) for path in arguments.check)
    if not stage:
        print(f"FAIL eco_fill_listed not measured: {arguments.check[1]} lists no cell")
        sys.exit(1)
    if committed != stage:
        missing = sorted(set(stage) - set(committed))
        extra = sorted(set(committed) - set(stage))
        print(f"FAIL eco_fill_listed {arguments.check[0]} lists {len(committed)} cells, the stage removed "
              f"{len(stage)}: {len(missing)} not listed ({' '.join(cell[0] for cell in missing[:5])}), "
              f"{len(extra)} listed but kept ({' '.join(cell[0] for cell in extra[:5])})")
        sys.exit(1)
    print(f"PASS eco_fill_listed the {len(stage)} removed filler and decap cells are exactly {arguments.check[0]}")
else:
    parser.error("give --write or --check")
