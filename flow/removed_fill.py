import argparse
import sys
import tomllib

# The [frozen] except list of the ECO level is the ECO stage's removed fill, written by --write and
# held to the configuration by --check.
parser = argparse.ArgumentParser()
parser.add_argument("--write", metavar="REMOVED_FILL")
parser.add_argument("--check", nargs=2, metavar=("CONFIGURATION", "REMOVED_FILL"))
arguments = parser.parse_args()


def removed(path):
    try:
        names = [line.split()[0] for line in open(path) if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL eco_fill_listed not measured: cannot read {path}: {error.strerror}")
    return names


if arguments.write:
    names = removed(arguments.write)
    print("except = [")
    for start in range(0, len(names), 5):
        print("  " + ", ".join(f'"{name}"' for name in names[start:start + 5]) + ",")
    print("]")
    print(f'reason = "the {len(names)} filler and decap cells under new cells, removed by the ECO stage '
          '(its removed_fill.txt)"')
elif arguments.check:
    configuration, path = arguments.check
    try:
        listed = tomllib.load(open(configuration, "rb"))["frozen"]["except"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL eco_fill_listed not measured: no [frozen] except list in {configuration} ({error})")
    names = removed(path)
    if sorted(listed) != sorted(names):
        extra = sorted(set(listed) - set(names))
        missing = sorted(set(names) - set(listed))
        print(f"FAIL eco_fill_listed {configuration} lists {len(listed)} cells, the stage removed {len(names)}: "
              f"{len(missing)} not listed ({' '.join(missing[:5])}), {len(extra)} listed but kept ({' '.join(extra[:5])})")
        sys.exit(1)
    print(f"PASS eco_fill_listed the {len(names)} removed filler and decap cells are exactly the [frozen] except list")
else:
    parser.error("give --write or --check")
