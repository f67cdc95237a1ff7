# Sign-off settings that both speed grades of dscd share, compact outline
# Written by scripts/outline_configs.py from signoff/dscd_shared.toml: edit that file
include = ["signoff/dscd_compact_common.toml"]

# The write master's error pulse: one clk_mem cycle (16 ns) is longer than a
# clk_core period at either grade plus the synchronizer's capture window, so
# at least one clk_core edge samples it when it is steady; consecutive errors
# keep the level high for their whole run
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_write_master.error_seen"]
reason = "one-cycle error pulse of clk_mem, wider than a clk_core period at both grades"

[files]
synth = "build/synth/dscd.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

# Hand-off views that serve both grades, each equal to the one that make
# views has just built
[[rebuilt]]
committed = "views/compact/dscd.lef"
built = "build/compact/views/dscd.lef"

[[rebuilt]]
committed = "views/compact/dscd_func_*.lib"
built = "build/compact/views/dscd_func_*.lib"

# Faults of the project's own checks that do not depend on the grade, each
# planted in the copy's files or its built layout and caught by its check's
# own message. They run at make's own grade. The placed database
# is never remade for the check (make OUTLINE=compact -o).
[[fault]]
name = "turned_rate_buffer"
build = "python3 tests/faults/turned_macro.py build/compact/flow/place.def"
command = "make OUTLINE=compact check-floorplan -o build/compact/flow/place.odb"
says = "u_rate_buffer.u_macro is R180, planned R0"
needs = ["build/compact/flow/place.def", "build/compact/flow/floorplan.def"]

# One pin moved by a track from its place in the pin plan
[[fault]]
name = "pin_moved"
build = "python3 tests/faults/pin_moved.py build/compact/flow/place.def"
command = "make OUTLINE=compact check-floorplan -o build/compact/flow/place.odb"
says = "pin scan_in[0] is met2"
needs = ["build/compact/flow/place.def", "build/compact/flow/floorplan.def"]

[[fault]]
name = "met5_signal_wire"
build = "python3 tests/faults/met5_wire.py build/compact/flow/final.def"
command = "make OUTLINE=compact check-floorplan-final"
says = "1 signal wires on met5"
needs = ["build/compact/flow/final.def", "build/compact/flow/floorplan.def"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py build/compact/flow/final.v"
command = "make OUTLINE=compact check-scan"
says = "SCAN FAIL"
needs = ["build/compact/flow/final.v"]

# A read-to-clear that wins over an error of its own cycle: the register
# file's unit testbench stops on its assertion, and the bench's sums of the
# counts read fall short
[[fault]]
name = "clear_wins_unit"
patch = "tests/faults/clear_wins.patch"
command = "make OUTLINE=compact unit-config"
says = "clear_drop_rule"

[[fault]]
name = "clear_wins_bench"
patch = "tests/faults/clear_wins.patch"
fails = "bench"

# The AXI error flag's clear that wins over an error of its own cycle: the
# write master's unit testbench stops on its assertion, and the bench fails
# on it too. No port of the block can aim an error at the clearing cycle, so
# the unit testbench drives it directly.
[[fault]]
name = "flag_clear_wins_unit"
patch = "tests/faults/flag_clear_wins.patch"
command = "make OUTLINE=compact unit-write-master"
says = "clear_error_rule"

[[fault]]
name = "flag_clear_wins_bench"
patch = "tests/faults/flag_clear_wins.patch"
fails = "bench"

# Block prediction whose group-back select is inverted at distances below
# 3: groups 1 to 3 of a line read the wrong validity bit, so a vector that
# reaches before the line's start reads stale pixels and one that reaches
# the group just decoded reads the midpoint. The widths case codes groups 0
# to 3 of every line in BP with every vector, and the bench's frame-buffer
# check fails on it.
[[fault]]
name = "bp_line_start_bench"
patch = "tests/faults/bp_line_start.patch"
fails = "bench"

# Spare cells of the routed block. Each fault damages the copy's final DEF or
# the dont_touch list beside it, and the floorplan check must name the miss.
[[fault]]
name = "spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/compact/flow/final.def"
command = "make OUTLINE=compact check-floorplan-final"
says = "legal-area points are more than"
needs = ["build/compact/flow/final.def", "build/compact/flow/floorplan.def", "build/compact/flow/final_dont_touch.txt", "build/compact/flow/spare_plan.txt", "build/compact/flow/spare_flops.txt", "build/compact/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

[[fault]]
name = "spare_dont_touch_dropped"
build = "python3 tests/faults/spare_dont_touch_dropped.py build/compact/flow/final_dont_touch.txt"
command = "make OUTLINE=compact check-floorplan-final"
says = "is not dont_touch"
needs = ["build/compact/flow/final.def", "build/compact/flow/floorplan.def", "build/compact/flow/final_dont_touch.txt", "build/compact/flow/spare_plan.txt", "build/compact/flow/spare_flops.txt", "build/compact/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

[[fault]]
name = "spare_input_untied"
build = "python3 tests/faults/spare_input_untied.py build/compact/flow/final.def"
command = "make OUTLINE=compact check-floorplan-final"
says = "input A of spare cell"
needs = ["build/compact/flow/final.def", "build/compact/flow/floorplan.def", "build/compact/flow/final_dont_touch.txt", "build/compact/flow/spare_plan.txt", "build/compact/flow/spare_flops.txt", "build/compact/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

[[fault]]
name = "spare_flop_wrong_net"
build = "python3 tests/faults/spare_flop_wrong_net.py build/compact/flow/final.def"
command = "make OUTLINE=compact check-floorplan-final"
says = "spare flop spare_flop_decoder0_0 of region decoder0 is clocked from"
needs = ["build/compact/flow/final.def", "build/compact/flow/floorplan.def", "build/compact/flow/final_dont_touch.txt", "build/compact/flow/spare_plan.txt", "build/compact/flow/spare_flops.txt", "build/compact/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]
