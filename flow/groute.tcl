# Global route, repair on its wires, and antenna repair

set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Capacity kept back on each layer, so that detailed routing finds room
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $flow_dir/groute_congestion.rpt -verbose

# Antenna repair where a net's metal exceeds its ratio, with a margin:
# jumpers to a higher layer, repeaters in long runs, and diodes. It goes in
# ahead of the padding, which sees the load it hangs on clock nets.
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)

# Taps padded afresh on the global routes, which go round the macros where
# the placement's estimate goes straight over them
source flow/taps.tcl
set taps [find_taps]
set clock_cells [get_cells {clock_trunk_* clock_driver_* clock_tap_* clock_macro_* clock_gates_*}]
unset_dont_touch $clock_cells
global_route -start_incremental
dict for {tap clock} $taps {
    strip_pads $tap
}
set tap_estimate {estimate_parasitics -global_routing}
{*}$tap_estimate

# The last wire into a memory's clock pin winds round the macro's pins and
# obstructions, and the routed arrival there came out 0.09 to 0.14 ns later
# than on the global route (registers' taps 0.04 ns), so memories are padded
# short by the difference
set macro_allowance $::env(CLOCK_MACRO_ALLOWANCE)
balance_taps $taps $flow_dir/groute_taps.txt

# The tree stops here when its latest clk_core sink is later than release
# 1.1's at this stage by more than the allowance, since that layout came
# out at 3.463 ns at sign-off from 3.380 ns here
set latest_core 0.0
dict for {tap clock} $taps {
    if {$clock eq "clk_core"} {
        set latest_core [expr {max($latest_core, [latest [clock_sinks $tap]])}]
    }
}
set latest_bar [expr {$::env(CLOCK_LATEST_REFERENCE) + $::env(CLOCK_LATEST_ALLOWANCE)}]
puts [format "Clock tree: latest clk_core sink %.3f ns at global route, bar %.3f ns" $latest_core $latest_bar]
if {$latest_core > $latest_bar} {
    error [format "Clock tree: latest clk_core sink %.3f ns is later than %.3f ns" $latest_core $latest_bar]
}
set_dont_touch [get_cells {clock_trunk_* clock_driver_* clock_tap_* clock_macro_* clock_gates_*}]
detailed_placement
global_route -end_incremental

# Setup and hold on the routes' wires; the nets that repair touched are
# routed again
estimate_parasitics -global_routing
global_route -start_incremental

# Case analysis holds the scan ports in both modes, so timing sees no
# transition on scan_en, scan_mode, scan_in and the scan-enable tree, and
# repair would leave them alone. Sign-off holds them to the slew limit all
# the same, so repair_design runs with the case analysis lifted, and with a
# margin for the detailed routes.
set held_ports [get_ports {scan_en scan_mode scan_in[*]}]
unset_dont_touch [get_cells scan_enable_tree_*]
unset_case_analysis $held_ports
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 $held_ports
set_dont_touch [get_cells scan_enable_tree_*]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing

set report [open $flow_dir/groute_timing.txt w]
foreach corner $::env(CORNERS) {
    foreach clock_name {clk_core clk_rx clk_mem clk_cfg} {
        foreach delay {max min} {
            set paths [find_timing_paths -path_group $clock_name -path_delay $delay -group_path_count 1 -corner $corner]
            set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
            puts $report "$corner $clock_name [expr {$delay eq "max" ? "setup" : "hold"}] $slack"
        }
    }
}
puts $report "tns [format %.3f [total_negative_slack -max]]"
close $report
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $flow_dir/groute.odb
write_def $flow_dir/groute.def
