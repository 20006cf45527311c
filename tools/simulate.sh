#!/bin/bash
# Usage: tools/simulate.sh --name | [--netlist] TOP[,TOP...] FILE... [+PLUSARG...]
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

# TOP may name several top modules, separated by commas.
tops=()
IFS=, read -ra names <<< "$1"
for name in "${names[@]}"; do
  tops+=(--top "$name")
done
shift
exec poppy sim --threads "${SIM_THREADS:-3}" "${options[@]}" "${tops[@]}" "$@"
