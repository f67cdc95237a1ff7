# Worst setup and hold slack at each port of the block at one corner, either
# flat with its parasitics or as its timing model inside a wrapper

set kit $::env(KIT)
set corner $::env(SLACK_CORNER)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60.lib tt sky130_fd_sc_hd__tt_025C_1v80.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)
if {$::env(SLACK_SIDE) eq "model"} {
    read_liberty $::env(SLACK_MODEL)
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)

# The specification's port budgets. With no clock tree declared, a budget at
# the mean clock arrival is taken at the clock port instead, on both sides,
# since a model has no registers to average.
read_sdc constraints/func.sdc
puts "clk_core period [format %.3f [get_property [get_clocks clk_core] period]]"
set_propagated_clock [all_clocks]

if {$::env(SLACK_SIDE) eq "block"} {
    read_spef $::env(SLACK_SPEF)
}

# The reset pins' set_max_delay also ends paths at pins that case analysis
# cuts off, such as the unselected input of a reset bypass mux. Those ends
# check nothing, and a model has no such arcs, so only ends at a register,
# a macro or a port count.
proc worst_slack {direction port delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_property $end endpoint]
        if {[get_property $end endpoint_clock] eq "" && ![get_property $endpoint is_port]} continue
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "none" : [format %.4f $worst]}
}

set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set out [open $::env(SLACK_OUT) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    puts $out "$name $direction [worst_slack $direction $port max] [worst_slack $direction $port min]"
}
close $out
