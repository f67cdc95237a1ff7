#!/usr/bin/env bash
# Bench runs of a design file in the four-state simulator: four_state_bench.sh DESIGN_JSON OUT_DIR
set -euo pipefail

design=$1
out=$2
mkdir -p "$out"
export SIM_THREADS=${SIM_THREADS:-2}

# Clock gate model, RTL, then the bench
list=$out/files.f
{
  echo tb/models/sky130_fd_sc_hd__sdlclkp_4.v
  jq -r '.files[]' "$design"
  jq -r '.bench.inc[] | "+incdir+" + .' "$design"
  jq -r '.bench.files[]' "$design"
} > "$list"

top=$(jq -r '.bench.top' "$design")
timescale=$(jq -r '.bench.timescale' "$design")
period=$(jq -r '.clocks[0].period_ns' "$design")
summary=$out/summary.txt
: > "$summary"

# A run passes when it exits 0 and its last line is BENCH PASS, since the
# bench reports its own errors with $display and the simulator then exits 0.
run_bench() {
  local plusargs=$1
  local name=${plusargs//+/}
  name=${name// /,}
  # A cases folder given as a plusarg (the changed block's design files
  # point the bench at the patched cases) would put slashes in the name
  name=${name//\//_}
  local start status=0
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  tools/four_state_sim.sh rtl "$list" "$top" "$out/$name.log" \
    --build-threads "$SIM_THREADS" --timescale "$timescale" --status "$out/$name.status" --status-ended \
    $plusargs +period_ns="$period" || status=$?
  local wall verdict=fail finish_ps simulated=unknown
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$status" -eq 0 ] && [ "$(grep -v '^$' "$out/$name.log" | tail -1)" = "BENCH PASS" ]; then
    verdict=pass
  fi
  finish_ps=$(awk '$1 == "finish" {print $2}' "$out/$name.status" 2>/dev/null || true)
  if [ -n "$finish_ps" ]; then
    simulated=$(echo "scale=1; $finish_ps / 1000" | bc)
  fi
  printf '%s %s exit=%s sim_ns=%s wall_s=%.1f\n' "$name" "$verdict" "$status" "$simulated" "$wall" >> "$summary"
}

# At most two runs at a time
while read -r plusargs; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n || true
  done
  run_bench "$plusargs" &
done < <(jq -r '.bench.plusargs[]' "$design")
wait

sort "$summary"
! grep -q ' fail ' "$summary"
