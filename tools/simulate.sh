#!/bin/bash
# Usage: tools/simulate.sh --name | [--netlist] TOP FILE... [+PLUSARG...]
set -euo pipefail

if [ "${1:-}" = --name ]; then
  poppy --version
  exit 0
fi

# The kit's cell models carry specify blocks with zero delays, which a netlist run leaves out.
options=()
if [ "${1:-}" = --netlist ]; then
  options+=(-nospecify)
  shift
fi

top=$1
shift
exec poppy sim --threads "${SIM_THREADS:-3}" "${options[@]}" --top "$top" "$@"
