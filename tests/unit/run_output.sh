#!/bin/sh
# Build and run the output path's unit testbenches: tests/unit/run_output.sh [NAME ...]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=${BUILD_DIR:-$root/build/unit}
names=${*:-"scaler mosaic_writer output_rate axi_write_master"}

models="tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
wrappers="rtl/sync_cell.sv rtl/clock_gate.sv rtl/sram_512x32.sv rtl/async_fifo.sv"
writer="rtl/mosaic_packer.sv rtl/burst_reader.sv rtl/mosaic_writer.sv"

passed=0
failed=0
cd "$root"
for name in $names; do
  case $name in
    scaler)           sources="rtl/scaler_lane.sv rtl/scaler.sv"; runs="+seed=1 +seed=2" ;;
    mosaic_writer)    sources="$models rtl/sram_512x32.sv $writer"; runs="+seed=1 +mem_reset" ;;
    output_rate)      sources="$models rtl/sram_512x32.sv rtl/scaler_lane.sv rtl/scaler.sv $writer"; runs="+seed=1" ;;
    axi_write_master) sources="$wrappers rtl/reset_sync.sv $models rtl/axi_write_master.sv"; runs="+mem_phase=3.1 +mem_phase=11.7" ;;
    *) echo "unknown unit $name" >&2; exit 2 ;;
  esac

  build=$build_root/$name
  mkdir -p "$build"
  if ! verilator --binary --timing --assert --build-jobs 2 -Wall -Wno-fatal -Wno-DECLFILENAME \
      -Wno-UNUSEDSIGNAL -Wno-COMBDLY -Wno-BLKSEQ -Wno-ZERODLY -Wno-PROCASSINIT \
      --top-module "${name}_tb" -Mdir "$build" -o "${name}_tb" \
      tests/unit/"${name}_tb.sv" $sources >"$build/verilator.log" 2>&1; then
    grep -E '%Error' "$build/verilator.log" | head -n 20
    echo "FAIL $name: build (log in $build)"
    failed=$((failed + 1))
    continue
  fi
  if [ "$name" = mosaic_writer ]; then
    python3 tests/unit/output_vectors.py "$build"
  fi

  for run in $runs; do
    log=$build/run_${run#+}.log
    if "$build/${name}_tb" +build="$build" "$run" >"$log" 2>&1; then
      passed=$((passed + 1))
      grep -E '^PASS' "$log"
    else
      failed=$((failed + 1))
      grep -E 'ERROR|FAIL|%Error|%Fatal|Assertion' "$log" | head -n 20
      echo "FAIL $name $run (log in $log)"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
