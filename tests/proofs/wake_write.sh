#!/bin/sh
# Proves that the parser never writes decoder 0's rate buffer while that decoder's clock enable is low
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/proofs/wake_write
rm -rf "$work"
mkdir -p "$work/src"
cd "$work"

cp "$root"/rtl/*.sv "$root"/tb/models/sky130_fd_sc_hd__sdlclkp_4.v "$root"/tests/proofs/wake_write_check.sv src/

# With --variant the decoder's enable leaves out a pending descriptor, so a
# chunk's first write finds the decoder stopped and the proof must fail
depth=12
if [ "$1" = "--variant" ]; then
  depth=24
  sed -i 's/assign decoder_enable = decoder_busy | desc_valid | /assign decoder_enable = decoder_busy | /' src/clock_control.sv
  grep -q "assign decoder_enable = decoder_busy | {" src/clock_control.sv
fi

cat > src/macro_stub.sv <<'STUB'
(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
endmodule
STUB

# Kept: the parser, decoder 0's control and demultiplexer, the clock control
# and its gates (the cell model's latch, with clk_core free). Every other unit,
# decoder 1's outputs to the parser, the SRAMs, the reset synchronizers and
# the scan enable are cut, so they take any value in any cycle.
cut=""
for module in stream_fifo config_registers ring_node reset_sync scaler mosaic_writer axi_write_master \
              vlc_unit rate_control reconstruction color_history line_window inverse_transform; do
  cut="$cut --blackboxed-module $module"
done
sources=$(cd src && ls *.sv *.v | tr '\n' ' ')

cat > wake_write.sby <<SBY
[options]
mode prove
multiclock on
depth $depth

[engines]
smtbmc yices

[script]
read_slang --top dscd $cut $sources
hierarchy -top dscd
cutpoint -blackbox
cutpoint w:g_decoder?1?.u_slice_decoder.busy w:g_decoder?1?.u_slice_decoder.desc_read_pointer w:g_decoder?1?.u_slice_decoder.rb_free_pointer
delete -output
opt_clean
chformal -assert -remove a:src=slice_decoder.sv* a:src=clock_control.sv*
prep -top dscd

[files]
$(for file in $sources; do echo "src/$file"; done)
SBY

timeout 1200 sby -f wake_write.sby > sby.log 2>&1 || true
grep -E "summary|DONE" sby.log | tail -8
grep -q "DONE (PASS" sby.log
