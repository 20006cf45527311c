#!/bin/bash
# Usage: reset_clocking_test.sh OUT_DIR LIBERTY_FILE...
set -u -o pipefail

out=$1
shift
libraries=("$@")
here=$(dirname "$0")
check=$here/reset_clocking.py
mkdir -p "$out"
cases=0
failures=0

expect() {
  local name=$1 status=$2 pattern=$3 netlist=$4
  local output actual
  cases=$((cases + 1))
  output=$(python3 "$check" "$netlist" --liberty "${libraries[@]}" --hold scan_en=0 --report "$out/$name.rpt")
  actual=$?
  if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" <<< "$output"; then
    echo "case $name: exit $actual as expected: $output"
  else
    echo "case $name: exit $actual, expected $status and '$pattern': $output"
    failures=$((failures + 1))
  fi
}

mutate() {
  local source=$1 target=$2 marker=$3
  shift 3
  sed "$@" "$source" > "$target"
  if ! grep -q -- "$marker" "$target"; then
    echo "case $(basename "$target" .v): the edit did not apply"
    failures=$((failures + 1))
  fi
}

# REFERENCE NETLISTS
expect gated 1 "^FAIL reset_clocking 1 registers in 1 units behind 1 gates" "$here/reset_clocking_gated.v"
if ! grep -q '^u_a.count\$_DFF_P_; u_a; u_reset.unit_rst; 2; unknown; u_a.u_gate.u_icg; u_a.enable;' "$out/gated.rpt"; then
  echo "case gated: the report does not name u_a.count behind u_a.u_gate.u_icg"
  failures=$((failures + 1))
fi
expect forced 0 "^PASS reset_clocking .* judged 1," "$here/reset_clocking_forced.v"

# ENABLE SET BY THE EARLIER STAGE
mutate "$here/reset_clocking_gated.v" "$out/gated_early.v" 'enable_logic  (.A(\\u_reset.port_rst )' \
  's/enable_logic  (.A(\\u_reset.unit_rst )/enable_logic  (.A(\\u_reset.port_rst )/'
expect gated_early 0 "^PASS reset_clocking .* judged 2," "$out/gated_early.v"

# FORCED GATE BELOW A GATE WITH AN UNKNOWN ENABLE
mutate "$here/reset_clocking_forced.v" "$out/nested.v" 'u_outer' \
  -e 's/\\u_b.u_gate.u_icg  (.CLK(clk)/\\u_b.u_gate.u_icg  (.CLK(\\u_b.outer_gclk )/' \
  -e '/^  output dout;/a\  wire \\u_b.outer_gclk ;' \
  -e '/^endmodule/i\  ICGx1_ASAP7_75t_L \\u_b.u_outer.u_icg  (.CLK(clk), .ENA(\\u_b.busy ), .SE(scan_en), .GCLK(\\u_b.outer_gclk ));'
expect nested 1 "^FAIL reset_clocking 1 registers in 1 units behind 1 gates" "$out/nested.v"
if ! grep -q '^u_b.count\$_DFF_P_; u_b; u_reset.unit_rst; 2; unknown; u_b.u_outer.u_icg; u_b.busy;' "$out/nested.rpt"; then
  echo "case nested: the report does not name the outer gate u_b.u_outer.u_icg"
  failures=$((failures + 1))
fi

# CONSTRUCTS THAT MUST FAIL
mutate "$here/reset_clocking_forced.v" "$out/bad_line.v" '^  always' '/^endmodule/i\  always @(posedge clk) dout <= din;'
expect bad_line 1 "^FAIL reset_clocking .*bad_line.v:[0-9]*: statement not understood" "$out/bad_line.v"

mutate "$here/reset_clocking_forced.v" "$out/unknown_cell.v" 'BUFx2_ASAP7_75t_Q' 's/BUFx2_ASAP7_75t_R/BUFx2_ASAP7_75t_Q/'
expect unknown_cell 1 "^FAIL reset_clocking .*BUFx2_ASAP7_75t_Q .* is not described by the Liberty files" \
  "$out/unknown_cell.v"

mutate "$here/reset_clocking_forced.v" "$out/clock_inverter.v" 'clock_inv' \
  -e 's/\\u_b.u_gate.u_icg  (.CLK(clk)/\\u_b.u_gate.u_icg  (.CLK(clk_n)/' \
  -e '/^  output dout;/a\  wire clk_n;' -e '/^endmodule/i\  INVx1_ASAP7_75t_R clock_inv (.A(clk), .Y(clk_n));'
expect clock_inverter 1 "^FAIL reset_clocking inverter clock_inv" "$out/clock_inverter.v"

if [ "$failures" -eq 0 ]; then
  echo "PASS reset_clocking_selftest $cases cases"
else
  echo "FAIL reset_clocking_selftest $failures of $cases cases or edits went wrong, see $out"
  exit 1
fi
