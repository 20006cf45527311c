import sys


def routed_nets(path):
    nets = {}
    name = None
    inside = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                inside = False
            elif inside:
                if text.startswith("- "):
                    name = text.split()[1]
                    nets[name] = []
                nets[name].append(text)
    if not nets:
        sys.exit(f"wire changes: no NETS section in {path}")
    return nets


# The nets whose wiring differs between two DEFs must be exactly the listed ones.
start, changed, listed = sys.argv[1:4]
before = routed_nets(start)
after = routed_nets(changed)
differing = {name for name in before.keys() | after.keys() if before.get(name) != after.get(name)}
with open(listed) as file:
    expected = {line.strip() for line in file if line.strip()}
print(f"wire changes: {len(differing)} nets differ from {start}, {len(expected)} were routed again")
for name in sorted(differing - expected):
    print(f"  changed but not routed again: {name}")
for name in sorted(expected - differing):
    print(f"  routed again but unchanged: {name}")
sys.exit(0 if differing == expected else 1)
