#!/usr/bin/env bash
# Cover points of one bench run: cover_sim.sh BUILD_DIR FILELIST TOP TIMESCALE LOG [+plusarg ...]
# Builds the bench with assertions and user cover points on, runs it, and
# prints one line "cover NAME HITS" for every cover point in the design.
# The run's own status is returned after the points are printed.
set -euo pipefail

build=$1
list=$2
top=$3
timescale=$4
log=$5
shift 5

mkdir -p "$build"
rm -f "$build/coverage.dat"
verilator --binary --timing --assert --coverage-user --build-jobs "${SIM_THREADS:-2}" \
  -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
  --top-module "$top" -Mdir "$build/obj" -o "$top" -f "$list" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log" >&2; exit 1; }

status=0
"$build/obj/$top" "$@" +verilator+coverage+file+"$build/coverage.dat" > "$log" 2>&1 || status=$?

# Each record of coverage.dat is C '<key><value>...' COUNT, with its keys
# and values set off by the control characters 0x01 and 0x02
if [ ! -s "$build/coverage.dat" ]; then
  echo "no coverage file from the run" >&2
  exit $(( status ? status : 1 ))
fi
python3 - "$build/coverage.dat" <<'PYTHON'
import sys

for line in open(sys.argv[1], encoding="latin-1"):
    if not line.startswith("C '"):
        continue
    record, count = line.rstrip("\n").rsplit(" ", 1)
    fields = dict(item.split("\x02", 1) for item in record[3:-1].split("\x01") if "\x02" in item)
    if fields.get("t") == "user":
        print(f"cover {fields.get('h', fields.get('o'))} {int(count)}")
PYTHON
exit $status
