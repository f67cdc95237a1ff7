#!/bin/sh
# Proves that the parser never writes a decoder's rate buffer while that decoder's clock enable is low
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/proofs/wake_write
rm -rf "$work"
mkdir -p "$work/src"
cd "$work"

cp "$root"/rtl/*.sv "$root"/tb/models/sky130_fd_sc_hd__sdlclkp_4.v "$root"/tests/proofs/wake_write_check.sv src/

# With --variant N decoder N's enable leaves out a pending descriptor, so a
# chunk's first write finds that decoder stopped and its proof must fail.
# Only that decoder's proof runs then.
depth=12
tasks="decoder0 decoder1"
if [ "$1" = "--variant" ]; then
  case "$2" in
    0|1) ;;
    *) echo "wake_write: --variant takes a decoder, 0 or 1"; exit 2 ;;
  esac
  depth=24
  tasks="decoder$2"
  sed -i "s/assign decoder_enable = decoder_busy | desc_valid | /assign decoder_enable = decoder_busy | (desc_valid \& ~(DECODER_COUNT'(1) << $2)) | /" src/clock_control.sv
  grep -q "assign decoder_enable = decoder_busy | (desc_valid & ~(DECODER_COUNT'(1) << $2)) | {" src/clock_control.sv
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

# Kept: the parser, the proved decoder's control and demultiplexer, the clock
# control and its gates (the cell model's latch, with clk_core free). Every
# other unit, the other decoder's outputs to the parser, the SRAMs, the reset
# synchronizers and the scan enable are cut, so they take any value in any
# cycle.
cut=""
for module in stream_fifo config_registers ring_node reset_sync scaler mosaic_writer axi_write_master \
              vlc_unit rate_control reconstruction color_history line_window inverse_transform; do
  cut="$cut --blackboxed-module $module"
done
sources=$(cd src && ls *.sv *.v | tr '\n' ' ')

cat > wake_write.sby <<SBY
[tasks]
decoder0
decoder1

[options]
mode prove
multiclock on
depth $depth

[engines]
smtbmc yices

[script]
decoder0: read_slang --top dscd -D WAKE_DECODER=0 $cut $sources
decoder1: read_slang --top dscd -D WAKE_DECODER=1 $cut $sources
hierarchy -top dscd
cutpoint -blackbox
decoder0: cutpoint w:g_decoder?1?.u_slice_decoder.busy w:g_decoder?1?.u_slice_decoder.desc_read_pointer w:g_decoder?1?.u_slice_decoder.rb_free_pointer
decoder1: cutpoint w:g_decoder?0?.u_slice_decoder.busy w:g_decoder?0?.u_slice_decoder.desc_read_pointer w:g_decoder?0?.u_slice_decoder.rb_free_pointer
delete -output
opt_clean
chformal -assert -remove a:src=slice_decoder.sv* a:src=clock_control.sv*
prep -top dscd

[files]
$(for file in $sources; do echo "src/$file"; done)
SBY

# Each decoder's proof is its own task, and every one must end in a pass
timeout 1200 sby -j 2 -f wake_write.sby $tasks > sby.log 2>&1 || true
grep -E "summary: (engine|successful)|DONE" sby.log
for task in $tasks; do
  grep -q "\[wake_write_$task\] DONE (PASS" sby.log || { echo "wake_write: no proof for $task"; exit 1; }
done
