#!/bin/sh
# Proves that the line window never pops its one held group while the next one arrives
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/proofs/window_pop
rm -rf "$work"
mkdir -p "$work/src"
cd "$work"

cp "$root"/rtl/slice_decoder.sv "$root"/rtl/substream_demux.sv "$root"/rtl/line_window.sv \
   "$root"/rtl/vlc_unit.sv "$root"/rtl/rate_control.sv "$root"/rtl/reconstruction.sv \
   "$root"/rtl/color_history.sv "$root"/rtl/inverse_transform.sv "$root"/rtl/sram_512x32.sv \
   "$root"/tests/proofs/window_pop_check.sv src/
# With --variant the window issues one line-store read at a time, which lets
# a pop meet an arriving group, so the proof must fail
depth=16
if [ "$1" = "--variant" ]; then
  depth=40
  sed -i 's/&& (int.(count) + int.(in_flight) < DEPTH);/\&\& (in_flight == 2'"'"'d0);/' src/line_window.sv
  grep -q "(in_flight == 2'd0);" src/line_window.sv
fi

# The macro is a cut point like the other cut units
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

# The VLC units, rate control, reconstruction, history, output stage and
# line stores are cut out, so their outputs take any value in any cycle.
# The RTL's own read-ahead assertion is not part of this proof.
cat > window_pop.sby <<SBY
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_slang --top slice_decoder macro_stub.sv slice_decoder.sv substream_demux.sv line_window.sv vlc_unit.sv rate_control.sv reconstruction.sv color_history.sv inverse_transform.sv sram_512x32.sv window_pop_check.sv
hierarchy -top slice_decoder
cutpoint -blackbox
cutpoint w:lane_ready w:word_take w:ich_group w:bp_group w:bp_vector w:unit_bits w:unit_size w:unit_index w:field_luma w:field_co w:field_cg w:qp w:pixel_luma w:pixel_co w:pixel_cg w:history_value w:hold w:pix_valid w:pix_data w:pix_mask w:pix_line_end w:pix_picture_start w:pix_line w:ls_read_luma w:ls_read_co w:ls_read_cg
opt_clean
chformal -assert -remove a:src=slice_decoder.sv*
prep -top slice_decoder

[files]
src/macro_stub.sv
src/slice_decoder.sv
src/substream_demux.sv
src/line_window.sv
src/vlc_unit.sv
src/rate_control.sv
src/reconstruction.sv
src/color_history.sv
src/inverse_transform.sv
src/sram_512x32.sv
src/window_pop_check.sv
SBY

timeout 1200 sby -f window_pop.sby > sby.log 2>&1 || true
grep -E "summary|engine_0|DONE" sby.log | tail -8
grep -q "DONE (PASS" sby.log
