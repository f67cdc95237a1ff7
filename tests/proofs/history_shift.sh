#!/bin/sh
# Proves color_history unchanged when the c = 0 term of shifted[30] is tied low
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/proofs/history_shift
mkdir -p "$work"
cd "$work"

# Mutated copy, outside rtl/
cp "$root/rtl/color_history.sv" gold.sv
sed -e 's/^module color_history (/module color_history_mutant (/' \
    -e "s/if (!moved\[j - c\] && moved_above\[j - c\] == 2'(c)) begin/if (!(j == 30 \&\& c == 0) \&\& !moved[j - c] \&\& moved_above[j - c] == 2'(c)) begin/" \
    gold.sv > gate.sv
grep -q "j == 30 && c == 0" gate.sv

# Registers are matched by name, so the proof holds from every state
yosys -q -l equiv.log -p "
  read_slang --top color_history --top color_history_mutant gold.sv gate.sv
  proc
  memory
  opt_clean
  async2sync
  equiv_make color_history color_history_mutant equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct -seq 2
  equiv_status -assert
"
grep "Of those" equiv.log
