# Technology, libraries and the design of one stage

set kit $::env(KIT)
set flow_dir $::env(FLOW_DIR)

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Corners. Through placement only the slow one is timed; from the clock
# tree on, CORNERS adds the fast one for hold. The memory has one view,
# which serves both.
set corner_libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/[dict get $corner_libraries $corner]
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
} else {
    read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $corner_libraries slow]
    read_liberty $::env(SRAM_LIB)
}

# A stage starts from the netlist or from the database of the stage before
if {$::env(STAGE_INPUT) eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_db $flow_dir/$::env(STAGE_INPUT).odb
}

read_sdc constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(CORNERS)]} {
    set_dont_use $::env(TREE_DONT_USE)
}

# Wire values from the technology LEF, signals on met2 and clocks on met4.
# From the tree on, estimates follow the kit's extraction rules instead,
# because the LEF's values read the routed decoder loops 1.5 ns short.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
if {[info exists ::env(EXTRACTION_RULES)]} {
    set_extraction_rules_file $::env(EXTRACTION_RULES)
}
