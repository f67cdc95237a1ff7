# Detailed route, fill, supplies and the antenna check

set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1

# Repair on extracted wires, with the kit's rules and cut resistances:
# setup and hold, routed and extracted again in each round
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)]

# Fill the rows, tie every supply pin, and check the antennas once more
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $flow_dir/route_antennas.rpt]
set wiring_faults [check_wiring]

set report [open $flow_dir/route_checks.txt w]
puts $report "router_violations [detailed_route -check_only]"
puts $report "antenna_violations $antenna_count"
puts $report "wiring_faults $wiring_faults"
close $report

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
write_verilog $flow_dir/route.v
