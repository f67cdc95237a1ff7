# Power of one activity window on the layout at the typical corner

set kit $::env(KIT)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(SRAM_LEF)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc
puts "clk_core period [format %.3f [get_property [get_clocks clk_core] period]]"
if {$::env(POWER_STAGE) eq "routed"} {
    set_propagated_clock [all_clocks]
}

# Extracted parasitics once the layout is routed, else the placement estimate
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met4
    estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
