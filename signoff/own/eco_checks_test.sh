#!/bin/bash
# Usage: eco_checks_test.sh OUT_DIR BASE_DEF SYNTHESIZED_NETLIST LIBERTY_FILE LEF_FILE...
set -u -o pipefail

out=$1
base=$2
netlist=$3
liberty=$4
shift 4
lefs=("$@")
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
cases=0
failures=0

# EDITED COPIES
# A register of the base is taken out of base.def, so that eco.def, the base itself with one filler
# replaced by a new cell, adds that register on its own leaf. The other copies each carry one fault.
python3 - "$here" "$base" "$liberty" "$out" > "$out/edits.log" 2>&1 <<'EOF'
import re
import sys

here, base_path, liberty_path, out = sys.argv[1:5]
sys.path.insert(0, here)
from eco_cells import plain
from eco_clock import Clock

lines = open(base_path).read().split("\n")


def find(pattern, start=0):
    return next(index for index in range(start, len(lines)) if re.match(pattern, lines[index]))


def write(name, body):
    with open(f"{out}/{name}.def", "w") as file:
        file.write("\n".join(body))
    print(f"{name}.def written")


def counted(body, section, delta):
    index = next(index for index, line in enumerate(body) if re.match(rf"{section} \d+ ;", line))
    body = list(body)
    body[index] = f"{section} {int(body[index].split()[1]) + delta} ;"
    return body


def net_line(body, name):
    start = next(index for index, line in enumerate(body) if line.startswith("NETS "))
    return next(index for index in range(start, len(body))
                if body[index].lstrip().startswith("- ") and plain(body[index].split()[1]) == name)


def move_pin(body, instance, pin, source, target):
    body = list(body)
    connection = f"( {instance} {pin} ) "
    index = next(index for index in range(net_line(body, source), len(body)) if connection in body[index] + " ")
    body[index] = (body[index] + " ").replace(connection, "", 1).rstrip()
    index = net_line(body, target)
    name = body[index].split()[1]
    body[index] = body[index].replace(f"- {name} ", f"- {name} {connection}", 1)
    return body


components = find(r"COMPONENTS \d+ ;")
special = find(r"SPECIALNETS \d+ ;")
nets_start = find(r"NETS \d+ ;")
nets_end = find(r"END NETS")

# REGISTER BELOW A CLOCK GATE
clock = Clock(base_path)
register_name = min(instance for (instance, pin), net in clock.sinks.items()
                    if instance.startswith("u_config.") and pin == "CLK" and clock.gate(net)[0] != "clk")
register_line = next(index for index in range(components, special)
                     if lines[index].lstrip().startswith("- ") and plain(lines[index].split()[1]) == register_name)
register = lines[register_line].split()[1]
leaf = clock.sinks[(register_name, "CLK")]
gate, is_leaf = clock.gate(leaf)
gate_output = clock.tree[gate][2]
other_leaf = min(net for net in set(clock.sinks.values()) if clock.gate(net)[1] and clock.gate(net)[0] not in (gate, "clk"))
print(f"register {register_name} on {leaf} (leaf {is_leaf}) below {gate}, whose output is {gate_output}; "
      f"other leaf {other_leaf} below {clock.gate(other_leaf)[0]}")

# BASE WITHOUT IT, ECO WITH A NEW CELL ON A FILLER'S PLACE
pattern = re.compile(rf"\( {re.escape(register)} \S+ \) ?")
without = [pattern.sub("", line) if nets_start < index < nets_end else line
           for index, line in enumerate(lines) if index != register_line]
write("base", counted(without, "COMPONENTS", -1))
filler_line = find(r"\s*- FILLER_\S+ DECAPx10_\S+ .*PLACED", components)
place = re.search(r"\+ PLACED \( .*", lines[filler_line]).group(0)
eco = list(lines)
eco[filler_line] = f"    - uw2_0 BUFx2_ASAP7_75t_R {place}"
eco[nets_end:nets_end] = ["    - uw2_0_out ( uw2_0 Y ) + USE SIGNAL ;"]
eco = counted(eco, "NETS", 1)
write("eco", eco)
write("gate_output", move_pin(eco, register, "CLK", leaf, gate_output))
write("other_leaf", move_pin(eco, register, "CLK", leaf, other_leaf))

# FAULTS ON THE BASE
logic_line = find(r"\s*- u_\S+\._\d+_ ", components)
moved = list(lines)
moved[logic_line] = re.sub(r"\( (\d+) ", lambda found: f"( {int(found.group(1)) + 54} ", moved[logic_line], 1)
write("moved", moved)
write("removed", counted(lines[:logic_line] + lines[logic_line + 1:], "COMPONENTS", -1))
stray_line = find(r"\s*- FILLER_\S+ FILLERxp5_", components)
write("stray_fill", counted(lines[:stray_line] + lines[stray_line + 1:], "COMPONENTS", -1))
spare = list(lines)
index = next(index for index in range(net_line(spare, "spare_0_low"), nets_end) if "( spare_0_INVx2 A )" in spare[index])
spare[index] = spare[index].replace("( spare_0_INVx2 A ) ", "").replace(" ( spare_0_INVx2 A )", "")
write("spare", spare)
supply = list(lines)
stripe_line = find(r".*\+ SHAPE STRIPE \( \d+ \d+ \) \( ", special)
supply[stripe_line] = re.sub(r"\( (\d+) (\d+) \)", lambda found: f"( {int(found.group(1)) + 540} {found.group(2)} )",
                             supply[stripe_line])
write("supply", supply)
lost_start = nets_start + 1
lost_end = next(index for index in range(lost_start + 1, nets_end) if lines[index].lstrip().startswith("- "))
print(f"removed net {lines[lost_start].split()[1]}")
write("lost_net", counted(lines[:lost_start] + lines[lost_end:], "NETS", -1))
write("truncated", lines[:len(lines) // 2])

# LIBERTY VALUE 2 PS LATER
library = open(liberty_path).read().split("\n")
index = next(index for index, line in enumerate(library) if "cell_rise(" in line)
index = next(position for position in range(index, len(library)) if 'values("' in library[position])
library[index] = re.sub(r'values\("([-\d.]+)', lambda found: f'values("{float(found.group(1)) + 2:g}', library[index], 1)
with open(f"{out}/shifted.lib", "w") as file:
    file.write("\n".join(library))
print(f"shifted.lib line {index + 1}: {library[index].strip()}")
EOF
if [ $? -ne 0 ]; then
  rm -f "$out"/*.def
  tail -5 "$out/edits.log"
  echo "FAIL eco_checks_selftest the edited copies could not be made, see $out/edits.log"
  exit 1
fi

expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local output actual
  cases=$((cases + 1))
  output=$("$@" 2>&1)
  actual=$?
  echo "$output" > "$out/$name.txt"
  if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" <<< "$output"; then
    echo "case $name: exit $actual as expected: $(grep -m1 -- "$pattern" <<< "$output" | cut -c1-240)"
  else
    echo "case $name: exit $actual, expected $status and '$pattern', see $out/$name.txt"
    failures=$((failures + 1))
  fi
}

cells() { python3 "$here/eco_cells.py" "$1" "$2" --lef "${lefs[@]}"; }
wires() { python3 "$here/eco_nets.py" "$1" "$2" --lef "${lefs[@]}"; }
clock() { python3 "$here/eco_clock.py" "$1" "$2" "$netlist"; }
library() { python3 "$here/liberty_compare.py" "$1" "$2"; }

# A CHANGE THAT PASSES
expect good_cells 0 "^PASS eco_cells_added 2 logic cells added .* 1 of them registers" cells "$out/base.def" "$out/eco.def"
expect good_clock 0 "^PASS eco_clock_registers 1 of 1 new registers" clock "$out/base.def" "$out/eco.def"
expect good_wires 0 "^PASS eco_nets_signal .* 1 new" wires "$out/base.def" "$out/eco.def"
expect good_liberty 0 "^PASS liberty_compare .* largest difference 0.000 ps" library "$liberty" "$liberty"

# CELLS
expect moved 1 "^FAIL eco_cells_kept .* 1 moved" cells "$base" "$out/moved.def"
expect removed 1 "^FAIL eco_cells_kept .* 1 removed" cells "$base" "$out/removed.def"
expect stray_fill 1 "^FAIL eco_cells_fill .* 1 of them where no new cell stands" cells "$base" "$out/stray_fill.def"
expect spare 1 "^FAIL eco_cells_spares .* 1 rewired but not named" cells "$base" "$out/spare.def"

# CLOCK
expect gate_output 1 "^FAIL eco_clock_registers 0 of 1 .*, not a leaf" clock "$out/base.def" "$out/gate_output.def"
expect other_leaf 1 "^FAIL eco_clock_registers 0 of 1 .* below .*, not u_config\." clock "$out/base.def" "$out/other_leaf.def"

# WIRES
expect supply 1 "^FAIL eco_nets_supply .* [1-9][0-9]* changes outside" wires "$base" "$out/supply.def"
expect lost_net 1 "^FAIL eco_nets_signal .* 1 nets of the base missing" wires "$base" "$out/lost_net.def"

# LIBERTY
expect shifted 1 "^FAIL liberty_compare .* largest difference 2.000 ps" library "$liberty" "$out/shifted.lib"
expect no_view 1 "^FAIL liberty_compare .* not measured: cannot read" library "$liberty" "$out/missing.lib"

# FILES THAT CANNOT BE READ
expect truncated_cells 1 "^FAIL eco_cells_kept not measured" cells "$base" "$out/truncated.def"
expect truncated_clock 1 "^FAIL eco_clock_tree not measured" clock "$base" "$out/truncated.def"
expect truncated_wires 1 "^FAIL eco_nets_signal not measured" wires "$base" "$out/truncated.def"

rm -f "$out"/*.def
if [ "$failures" -eq 0 ]; then
  echo "PASS eco_checks_selftest $cases cases"
else
  echo "FAIL eco_checks_selftest $failures of $cases cases went wrong, see $out"
  exit 1
fi
