# Technology, libraries and the design of one stage

set kit $::env(KIT)
set flow_dir $::env(FLOW_DIR)

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(SRAM_LEF)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)

# A stage starts from the netlist or from the database of the stage before
if {$::env(STAGE_INPUT) eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_db $flow_dir/$::env(STAGE_INPUT).odb
}

read_sdc constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Wire values from the technology LEF, signals on met2 and clocks on met4
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
