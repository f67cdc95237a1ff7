# Sign-off configuration of the flat dscd block at the 78.75 MHz speed grade, compact outline
# Written by scripts/outline_configs.py from signoff/dscd.toml: edit that file
include = ["signoff/dscd_compact.limits.toml", "signoff/dscd_compact_shared.toml"]
design = "design_compact.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "78.75" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "78.75" }

# The constraints of both modes at this grade, each equal to the one that
# make OUTLINE=compact views has just built
[[rebuilt]]
committed = "views/compact/dscd_*_78.75.sdc"
built = "build/compact/views/dscd_*_78.75.sdc"

# Each view check catches a damaged view
[[fault]]
name = "lef_pins_buried"
build = "python3 tests/faults/damage_view.py buried-pins build/compact/views"
command = "make OUTLINE=compact check-views SPEED_GRADE=78.75"
says = "lies under an obstruction"
needs = ["build/compact/flow/final.def", "build/compact/views/dscd.v", "build/compact/views/dscd_pg.v", "build/compact/views/dscd_ss.spef", "build/compact/views/dscd_tt.spef", "build/compact/views/dscd_ff.spef", "build/compact/views/dscd_func_ss.lib", "build/compact/views/dscd_func_tt.lib", "build/compact/views/dscd_func_ff.lib"]

[[fault]]
name = "netlist_port_missing"
build = "python3 tests/faults/damage_view.py missing-port build/compact/views"
command = "make OUTLINE=compact check-views SPEED_GRADE=78.75"
says = "scan_in missing"
needs = ["build/compact/flow/final.def", "build/compact/views/dscd.v", "build/compact/views/dscd_pg.v", "build/compact/views/dscd_ss.spef", "build/compact/views/dscd_tt.spef", "build/compact/views/dscd_ff.spef", "build/compact/views/dscd_func_ss.lib", "build/compact/views/dscd_func_tt.lib", "build/compact/views/dscd_func_ff.lib"]

[[fault]]
name = "model_fast_as_slow"
build = "python3 tests/faults/damage_view.py fast-as-slow build/compact/views"
command = "make OUTLINE=compact check-views SPEED_GRADE=78.75"
says = "FAIL ff"
needs = ["build/compact/flow/final.def", "build/compact/views/dscd.v", "build/compact/views/dscd_pg.v", "build/compact/views/dscd_ss.spef", "build/compact/views/dscd_tt.spef", "build/compact/views/dscd_ff.spef", "build/compact/views/dscd_func_ss.lib", "build/compact/views/dscd_func_tt.lib", "build/compact/views/dscd_func_ff.lib"]

[[fault]]
patch = "tests/faults/wlast_reset.patch"
command = "make OUTLINE=compact check-xprop SPEED_GRADE=78.75"
says = "m_axi_wlast is unknown"


# The trunk report is judged at ff alone, where it extracts in half the time
# of both corners. Sign-off's own parasitics are not in the fault's copy, so
# the fault extracts the layout through the report first and changes that.
[[fault]]
name = "resistive_trunk"
build = "make OUTLINE=compact trunk-report SPEED_GRADE=78.75 TRUNK_CORNERS=fast CHECKS_DIR=build/fault_checks SIGNOFF_PARASITICS=build/fault_none && python3 tests/faults/resistive_trunk.py"
command = "make OUTLINE=compact trunk-report SPEED_GRADE=78.75 TRUNK_CORNERS=fast SIGNOFF_PARASITICS=build/fault_parasitics"
says = "targets missed"
needs = ["build/compact/flow/final.def", "build/compact/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/compact/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]

# The netlist simulation is built anew for the changed netlist (about 15
# minutes) before both runs. With the gates always on, the bench's idle run
# fails on its own gate-edge check before the ratio is computed.
[[fault]]
name = "regional_gates_always_on"
build = "python3 tests/faults/gates_always_on.py build/compact/flow/final.v"
command = "make OUTLINE=compact check-power SPEED_GRADE=78.75"
says = "POWER FAIL"
needs = ["build/compact/flow/final.v", "build/compact/flow/final.def", "build/compact/flow/final_slow.spef", "build/compact/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]
release = true
