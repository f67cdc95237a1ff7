# Sign-off configuration of the changed block of release 1.4 (read-to-clear
# AXI error flag, a metal-only ECO on release 1.3) at the 78.75 MHz speed grade
include = ["signoff/dscd_eco.limits.toml", "signoff/dscd_eco_shared.toml"]
design = "design_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "78.75" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "78.75" }

# Hand-off views of release 1.4, each equal to the one that make views has
# just built from the changed block. The abstract and the constraints are
# release 1.3's, since the change keeps every pin and port.
[[rebuilt]]
committed = "views/dscd.lef"
built = "build/eco/views/dscd.lef"

[[rebuilt]]
committed = "views/dscd_*_78.75.sdc"
built = "build/eco/views/dscd_*_78.75.sdc"

[[rebuilt]]
committed = "views/release_1.4/dscd_func_*.lib"
built = "build/eco/views/dscd_func_*.lib"

# Faults of the own checks, each planted in the changed block's files in the
# copy and caught by its check's own message
[[fault]]
name = "met5_signal_wire"
build = "python3 tests/faults/met5_wire.py build/eco/final.def"
command = "make check-floorplan-final SPEED_GRADE=78.75 LAYOUT_DIR=build/eco"
says = "1 signal wires on met5"
needs = ["build/eco/final.def", "build/eco/used_spares.txt", "build/flow/floorplan.def", "build/flow/spare_plan.txt", "build/flow/spare_flops.txt", "build/eco/final_dont_touch.txt", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

[[fault]]
name = "used_spare_pin_moved"
build = "python3 tests/faults/used_spare_pin_moved.py build/eco/final.def build/eco/used_spares.txt"
command = "make check-floorplan-final SPEED_GRADE=78.75 LAYOUT_DIR=build/eco"
says = "of used spare"
needs = ["build/eco/final.def", "build/eco/used_spares.txt", "build/flow/floorplan.def", "build/flow/spare_plan.txt", "build/flow/spare_flops.txt", "build/eco/final_dont_touch.txt", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

[[fault]]
name = "unlisted_spare_output_used"
build = "python3 tests/faults/spare_output_used.py build/eco/final.def"
command = "make check-floorplan-final SPEED_GRADE=78.75 LAYOUT_DIR=build/eco"
says = "not open"
needs = ["build/eco/final.def", "build/eco/used_spares.txt", "build/flow/floorplan.def", "build/flow/spare_plan.txt", "build/flow/spare_flops.txt", "build/eco/final_dont_touch.txt", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py build/eco/final.v"
command = "make check-scan SPEED_GRADE=78.75 LAYOUT_DIR=build/eco"
says = "SCAN FAIL"
needs = ["build/eco/final.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "lef_pins_buried"
build = "python3 tests/faults/damage_view.py buried-pins build/eco/views"
command = "make check-views SPEED_GRADE=78.75 LAYOUT_DIR=build/eco"
says = "lies under an obstruction"
needs = ["build/eco/final.def", "build/flow/final.def", "build/eco/views/dscd.v", "build/eco/views/dscd_pg.v", "build/eco/views/dscd_ss.spef", "build/eco/views/dscd_tt.spef", "build/eco/views/dscd_ff.spef", "build/eco/views/dscd_func_ss.lib", "build/eco/views/dscd_func_tt.lib", "build/eco/views/dscd_func_ff.lib"]

[[fault]]
name = "netlist_port_missing"
build = "python3 tests/faults/damage_view.py missing-port build/eco/views"
command = "make check-views SPEED_GRADE=78.75 LAYOUT_DIR=build/eco"
says = "scan_in missing"
needs = ["build/eco/final.def", "build/flow/final.def", "build/eco/views/dscd.v", "build/eco/views/dscd_pg.v", "build/eco/views/dscd_ss.spef", "build/eco/views/dscd_tt.spef", "build/eco/views/dscd_ff.spef", "build/eco/views/dscd_func_ss.lib", "build/eco/views/dscd_func_tt.lib", "build/eco/views/dscd_func_ff.lib"]

[[fault]]
name = "model_fast_as_slow"
build = "python3 tests/faults/damage_view.py fast-as-slow build/eco/views"
command = "make check-views SPEED_GRADE=78.75 LAYOUT_DIR=build/eco"
says = "FAIL ff"
needs = ["build/eco/final.def", "build/flow/final.def", "build/eco/views/dscd.v", "build/eco/views/dscd_pg.v", "build/eco/views/dscd_ss.spef", "build/eco/views/dscd_tt.spef", "build/eco/views/dscd_ff.spef", "build/eco/views/dscd_func_ss.lib", "build/eco/views/dscd_func_tt.lib", "build/eco/views/dscd_func_ff.lib"]

# The damage goes into the patched copies, on top of the ECO's patches
[[fault]]
name = "wlast_reset"
build = "make eco-src && patch -d build/eco/src -p1 < tests/faults/wlast_reset.patch"
command = "make check-xprop SPEED_GRADE=78.75 LAYOUT_DIR=build/eco"
says = "m_axi_wlast is unknown"

# The trunk report extracts the changed block at ff first, as the frozen
# block's fault does
[[fault]]
name = "resistive_trunk"
build = "make trunk-report SPEED_GRADE=78.75 LAYOUT_DIR=build/eco TRUNK_CORNERS=fast CHECKS_DIR=build/fault_checks SIGNOFF_PARASITICS=build/fault_none && python3 tests/faults/resistive_trunk.py"
command = "make trunk-report SPEED_GRADE=78.75 LAYOUT_DIR=build/eco TRUNK_CORNERS=fast SIGNOFF_PARASITICS=build/fault_parasitics"
says = "targets missed"
needs = ["build/eco/final.def", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]

# One clock leaf taken round a detour in the changed block: the comparison
# with the frozen layout names the late register
[[fault]]
name = "clock_leaf_detour"
build = "python3 tests/faults/clock_leaf_detour.py build/eco/final.def"
command = "make trunk-compare SPEED_GRADE=78.75 LAYOUT_DIR=build/eco TRUNK_CORNERS=slow"
says = "differ by more than 15 ps"
needs = ["build/eco/final.def", "build/flow/final.def", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]

# A poly shape in the changed block's GDS: the layer XOR names the layer
[[fault]]
name = "gds_poly_shape"
build = "python3 tests/faults/gds_poly_shape.py build/eco/final.gds"
command = "make check-gds-xor SPEED_GRADE=78.75 LAYOUT_DIR=build/eco"
says = "GDS XOR FAIL: poly.drawing"
needs = ["build/eco/final.gds", "build/flow/final.gds", "build/eco/final.def", "build/eco/changed_net_cells.txt"]

# One new net routed past its derived antenna length: the ECO's finish stops
# before it writes the database
[[fault]]
name = "eco_net_past_derived_length"
build = "python3 tests/faults/eco_long_net.py build/eco/routed_changed.def"
command = "make -o build/eco/routed_changed.def -o build/eco/patched.odb build/eco/final.odb SPEED_GRADE=78.75"
says = "past its derived"
needs = ["build/eco/routed_changed.def", "build/eco/patched.odb", "build/eco/changed_nets.txt", "build/flow/lib/sky130_fd_sc_hd.lef", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]

[[fault]]
name = "regional_gates_always_on"
build = "python3 tests/faults/gates_always_on.py build/eco/final.v"
command = "make check-power SPEED_GRADE=78.75 LAYOUT_DIR=build/eco"
says = "POWER FAIL"
needs = ["build/eco/final.v", "build/eco/final.def", "build/eco/final_slow.spef", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]
release = true

# A clear that wins over an error of its own cycle, planted in the RTL patch:
# the unit testbench stops on the write master's assertion, and the bench
# fails on it too
[[fault]]
name = "flag_clear_wins_unit"
patch = "eco/faults/flag_clear_wins.patch"
build = "make eco-src"
command = "make eco-unit"
says = "clear_error_rule"

[[fault]]
name = "flag_clear_wins_bench"
patch = "eco/faults/flag_clear_wins.patch"
build = "make eco-src"
fails = "bench"
