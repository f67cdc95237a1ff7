# Sign-off configuration of the flat dscd block
include = "signoff/dscd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dscd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the layout uses a run-time copy of the macro's LEF with an antenna gate
# area on each input pin, since the kit's LEF states none
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# scan_out is tied low in the RTL and driven by the chains after stitching;
# in functional mode it gets a budget on its chain's clock like any output
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# the SRAM view limits its address and mask pins to a 0.04 ns slew, which no
# cell of the kit can drive; the SDC holds them to 0.75 ns instead
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the macro's Liberty limits these pins to a 0.04 ns slew that no kit cell meets; the constraints hold them to 0.75 ns"
