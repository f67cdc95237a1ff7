# Sign-off settings that both speed grades of dscd share
include = ["signoff/dscd_common.toml"]

[files]
synth = "build/synth/dscd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Hand-off views that serve both grades, each equal to the one that make
# views has just built
[[rebuilt]]
committed = "views/dscd.lef"
built = "build/views/dscd.lef"

[[rebuilt]]
committed = "views/dscd_func_*.lib"
built = "build/views/dscd_func_*.lib"

# Faults of the project's own checks that do not depend on the grade, each
# planted in the copy's files or its built layout and caught by its check's
# own message. They run at make's own grade. The placed database
# is never remade for the check (make -o).
[[fault]]
name = "turned_rate_buffer"
build = "python3 tests/faults/turned_macro.py build/flow/place.def"
command = "make check-floorplan -o build/flow/place.odb"
says = "u_rate_buffer.u_macro is R180, planned R0"
needs = ["build/flow/place.def", "build/flow/floorplan.def"]

[[fault]]
name = "met5_signal_wire"
build = "python3 tests/faults/met5_wire.py"
command = "make check-floorplan-final"
says = "1 signal wires on met5"
needs = ["build/flow/final.def", "build/flow/floorplan.def"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py"
command = "make check-scan"
says = "SCAN FAIL"
needs = ["build/flow/final.v"]

# A read-to-clear that wins over an error of its own cycle: the register
# file's unit testbench stops on its assertion, and the bench's sums of the
# counts read fall short
[[fault]]
name = "clear_wins_unit"
patch = "tests/faults/clear_wins.patch"
command = "make unit-config"
says = "clear_drop_rule"

[[fault]]
name = "clear_wins_bench"
patch = "tests/faults/clear_wins.patch"
fails = "bench"
