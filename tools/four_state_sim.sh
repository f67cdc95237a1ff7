#!/usr/bin/env bash
# Four-state simulation: four_state_sim.sh rtl|netlist FILELIST TOP LOG [+plusarg ...]
# A netlist runs with the kit's functional cell models and without specify
# blocks. The simulator exits non-zero on $error or a failed assertion.
set -euo pipefail

kind=$1
list=$2
top=$3
log=$4
shift 4

options=(--top "$top" --seed 1 --threads "${SIM_THREADS:-3}")
if [ "$kind" = netlist ]; then
  options+=(-nospecify)
fi

poppy sim -f "$list" "${options[@]}" "$@" > "$log" 2>&1
