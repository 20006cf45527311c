import re
import sys

# The scan order and chain report after an ECO that stitched each new flop in after a chain flop.
base_order, inserts, out_dir = sys.argv[1:4]

chains = {}
for line in open(base_order):
    chain, position, name = line.split()
    chains.setdefault(int(chain), []).append(name.replace("\\", ""))
if len(chains) == 0:
    sys.exit(f"eco_scan: no chains in {base_order}")

added = 0
for line in open(inserts):
    new, after, flop = line.split()
    if after != "after":
        sys.exit(f"eco_scan: cannot read '{line.strip()}'")
    for order in chains.values():
        if flop in order:
            order.insert(order.index(flop) + 1, new)
            added += 1
            break
    else:
        sys.exit(f"eco_scan: {flop} is on no chain")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


with open(f"{out_dir}/scan_order.txt", "w") as file:
    for chain in sorted(chains):
        for position, name in enumerate(chains[chain], 1):
            file.write(f"{chain} {position} {escaped(name)}\n")
with open(f"{out_dir}/scan_chains.rpt", "w") as file:
    for chain in sorted(chains):
        order = chains[chain]
        file.write(f"chain {chain:2d} {len(order):6d} flops  first {escaped(order[0])}  last {escaped(order[-1])}\n")
print(f"eco_scan: {added} flops stitched into {len(chains)} chains")
