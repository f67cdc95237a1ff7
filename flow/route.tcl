# Detailed route, fill, supplies and the antenna check

set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1

# Antennas that the detailed routes broke, with the margin of the first repair
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1

# Repair on extracted wires, with the kit's rules and cut resistances:
# setup, hold, slew and capacitance, routed and extracted again in each
# round, with antennas repaired on the new routes, and the nets of scan_en
# and scan_mode buffered though case analysis holds them
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] \
    -design_args [list -case_ports -slew_margin $::env(SLEW_MARGIN)]

# A second antenna check: the routed DEF goes through OpenROAD's own check,
# on the cell view without the diode's gate area (flow/cell_lef.py), and a
# diode is put beside every gate that it names, for up to three rounds.
set ::env(ANTENNA_DEF) $flow_dir/route_antenna.def
set ::env(ANTENNA_REPORT) $flow_dir/route_antenna.rpt
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set guards 0
for {set round 1} {$round <= 3} {incr round} {
    write_def $::env(ANTENNA_DEF)
    exec openroad -no_splash -exit flow/antenna_check.tcl > $flow_dir/route_antenna.log 2>@1
    set pins {}
    set pin_nets {}
    set pin {}
    set check [open $::env(ANTENNA_REPORT)]
    foreach line [split [read $check] \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} {
            set net [$block findNet $net_name]
        } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
            set pin [list $inst_name $pin_name]
        } elseif {[string match *VIOLATED* $line] && [llength $pin] && $pin ni $pins} {
            lappend pins $pin
            lappend pin_nets $net
        }
    }
    close $check
    puts "Antennas: round $round, [llength $pins] gates named"
    if {![llength $pins]} break
    foreach pin $pins net $pin_nets {
        lassign $pin inst_name pin_name
        set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
        set diode [odb::dbInst_create $block $diode_master antenna_guard_$guards]
        [$diode findITerm DIODE] connect $net
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        incr guards
    }
    detailed_placement
    detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1
}

# Fill the rows, tie every supply pin, and check the antennas once more
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $flow_dir/route_antennas.rpt]
set wiring_faults [check_wiring]

detailed_route -check_only -output_drc $flow_dir/route_check.rpt
set markers 0
set check [open $flow_dir/route_check.rpt]
foreach line [split [read $check] \n] {
    if {[string match "violation type*" [string trim $line]]} {
        incr markers
    }
}
close $check

set report [open $flow_dir/route_checks.txt w]
puts $report "router_violations $markers"
puts $report "antenna_violations $antenna_count"
puts $report "wiring_faults $wiring_faults"
close $report

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
write_verilog $flow_dir/route.v
