#!/bin/sh
# Build and run one unit testbench: tests/unit/run.sh NAME [+plusarg ...]
set -e

name=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/$name

wrappers="rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
case $name in
  async_fifo)       sources="$wrappers rtl/async_fifo.sv" ;;
  stream_fifo)      sources="$wrappers rtl/stream_fifo.sv" ;;
  chunk_parser)     sources="rtl/chunk_parser.sv" ;;
  ring_node)        sources="$wrappers rtl/async_fifo.sv rtl/ring_node.sv" ;;
  config_registers) sources="$wrappers rtl/config_registers.sv" ;;
  axi_write_master) sources="$wrappers rtl/async_fifo.sv rtl/axi_write_master.sv" ;;
  clock_control)    sources="$wrappers rtl/clock_control.sv" ;;
  *) echo "unknown unit $name" >&2; exit 2 ;;
esac

mkdir -p "$build"
cd "$root"

# Lint the unit itself, then build the bench
unit=rtl/$name.sv
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module "$name" $sources 2>&1 \
  | grep -v '^%Warning-\(LATCH\|COMBDLY\|BLKSEQ\)' | grep "$unit" >&2 || true

verilator --binary --timing --assert --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module "${name}_tb" -Mdir "$build" -o "${name}_tb" \
  tests/unit/"${name}_tb.sv" $sources >"$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log" >&2
  exit 1
}
"$build/${name}_tb" "$@"
