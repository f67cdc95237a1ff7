# Release 1.2 ECO on the routed release 1.1 block: read-to-clear status counters

set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set_propagated_clock [all_clocks]
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set held_ports [get_ports {scan_en scan_mode scan_in[*]}]

# Extraction as in the flow's ECO and finish stages
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc extract_corners {} {
    foreach {corner side} {slow max fast min} {
        extract_parasitics -ext_model_file $::rules.$side.calibre
        write_spef $::eco_dir/final_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::eco_dir/final_$corner.spef
    }
}

# Objects by RTL name. A register is found by its output net, which keeps
# the register's name; a clock gate by its instance.
proc register_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no register $name"
    }
    return $net
}
proc register_cell {name} {
    set driver [[register_net $name] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
        error "ECO: $name is not driven by a flip-flop"
    }
    return [$driver getInst]
}
proc cell_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Buffers and inverters pass a value on; any other cell ends a trace
proc passes_on {inst} {
    regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[a-z0-9]*_} [[$inst getMaster] getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The scan pins that a load reaches through buffers and inverters, and the
# functional pins, as two counts
proc load_kinds {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return {1 0}
    }
    if {![passes_on $inst]} {
        return {0 1}
    }
    set scan 0
    set functional 0
    foreach load [[output_net $inst] getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [load_kinds $load] load_scan load_functional
        incr scan $load_scan
        incr functional $load_functional
    }
    return [list $scan $functional]
}

# The first logic driver behind a pin, through buffers and inverters, and
# the load of that driver's net on the way to the pin
proc logic_root {iterm} {
    set net [$iterm getNet]
    set via $iterm
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "ECO: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![passes_on $inst] || [regexp {__(inv|clkinv)} [[$inst getMaster] getName]]} {
            return [list $net $via]
        }
        set via [cell_pin $inst A]
        set net [$via getNet]
    }
}

# Cells and nets of the change
set cells_added {}
proc add_cell {name master_name connections} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$master_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [cell_pin $inst $pin] connect $net
    }
    lappend ::cells_added $inst
    return $inst
}
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# A pin taken off its net and driven by a new cell instead, whose other
# inputs are given
proc drive_pin {iterm name master_name pins} {
    set old_net [$iterm getNet]
    set new_net [add_net ${name}_out]
    set connections {}
    foreach {pin net} $pins {
        lappend connections $pin [expr {$net eq "OLD" ? $old_net : $net}]
    }
    $iterm disconnect
    $iterm connect $new_net
    set inst [add_cell $name $master_name [concat $connections [list [output_pin $master_name] $new_net]]]
    anchor $inst [$iterm getInst]
    return $new_net
}

# A cell that takes over a pin starts beside that pin's cell; the others
# start between the cells that they connect to
set anchors {}
proc anchor {inst beside} {
    dict set ::anchors $inst [$beside getLocation]
}
proc output_pin {master_name} {
    expr {[regexp {^(nor|nand|o21bai|inv)} $master_name] ? "Y" : "X"}
}

# Places, masters and pins before the change, and the clock wires
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
proc net_state {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return $nets
}
proc clock_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Slew, capacitance and fanout misses, with the scan ports' case analysis
# lifted, since sign-off holds the nets that it makes constant to them too
proc electrical_misses {} {
    unset_case_analysis $::held_ports
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 $::held_ports
    return $count
}

extract_corners
set electrical_before [electrical_misses]
set cells_before [cell_state]
set nets_before [net_state]
set clock_names [clock_nets]
set old_insts [$block getInsts]

# Captured request and the counters
set access_valid [register_net u_config_registers.access_valid]
set access_write [register_net u_config_registers.access_write]
for {set bit 0} {$bit < 8} {incr bit} {
    set address($bit) [register_net u_config_registers.access_address\[$bit\]]
}
set counters {drop u_config_registers.drop_count u_chunk_parser.drop_pulse u_config_registers.u_drop_gate.u_cell
              tag u_config_registers.tag_error_count u_chunk_parser.tag_error_pulse u_config_registers.u_tag_gate.u_cell}
set prefix u_config_registers.eco

# Address decode, two gates deep: 0x05 clears and reads as 0x03, and 0x01
# gives the version. Each decode is the NOR of a term that any upper address
# bit sets and one that the low bits set unless they match.
# The low address bits feed both decodes, and their registers are small, so
# each gets a buffer of its own beside the register
for {set bit 0} {$bit < 4} {incr bit} {
    set copy [add_net ${prefix}_address_$bit]
    anchor [add_cell ${prefix}_address_${bit}_buffer buf_2 [list A $address($bit) X $copy]] [[$address($bit) getFirstOutput] getInst]
    set low_address($bit) $copy
}
set upper_any [add_net ${prefix}_upper_any]
add_cell ${prefix}_upper_any_gate or4_2 [list A $address(7) B $address(6) C $address(5) D $address(4) X $upper_any]
set not_five [add_net ${prefix}_not_five]
add_cell ${prefix}_not_five_gate nand4bb_4 [list A_N $low_address(3) B_N $low_address(1) C $low_address(2) D $low_address(0) Y $not_five]
set not_one [add_net ${prefix}_not_one]
add_cell ${prefix}_not_one_gate or4b_2 [list A $low_address(3) B $low_address(2) C $low_address(1) D_N $low_address(0) X $not_one]
set read_clear [add_net ${prefix}_read_clear]
set read_clear_decoded [add_net ${prefix}_read_clear_decoded]
set read_clear_gate [add_cell ${prefix}_read_clear_gate nor4b_2 [list A $upper_any B $not_five C $access_write D_N $access_valid Y $read_clear_decoded]]
set read_clear_buffer [add_cell ${prefix}_read_clear_buffer buf_6 [list A $read_clear_decoded X $read_clear]]

# The read mux and the write decode see 0x05 as 0x03 (bit 1 set, bit 2
# clear). Scan paths keep the register's own output, so a load that reaches
# a scan pin stays, and one that reaches both kinds stops the ECO.
proc move_loads {net moved new_net} {
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $new_net
    }
}
set decode_cells [lmap inst $cells_added { $inst getName }]
foreach {bit master data_pin} {1 o21bai_2 B1_N 2 o21a_2 B1} {
    set moved {}
    foreach iterm [$address($bit) getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $decode_cells} continue
        lassign [load_kinds $iterm] scan functional
        if {$scan && $functional} {
            error "ECO: [[$iterm getInst] getName] passes access_address\[$bit\] to scan and functional pins"
        }
        if {$functional} {
            lappend moved $iterm
        }
    }
    if {![llength $moved]} {
        error "ECO: access_address\[$bit\] has no functional load"
    }
    set mapped [add_net ${prefix}_read_address_$bit]
    move_loads $address($bit) $moved $mapped
    set gate [add_cell ${prefix}_read_address_${bit}_gate $master [list A1 $upper_any A2 $not_five $data_pin $address($bit) [output_pin $master] $mapped]]
    anchor $gate [[$address($bit) getFirstOutput] getInst]
    puts "ECO: access_address\[$bit\] remapped on [llength $moved] loads"
}

# Version 2 at 0x01: bit 0 cleared and bit 1 set on the read data into every
# word of the response FIFO
foreach {bit master data_pin} {0 o21a_4 B1 1 o21bai_4 B1_N} {
    set vias {}
    set root NULL
    for {set entry 0} {$entry < 4} {incr entry} {
        set word u_ring_node.u_response_fifo.g_entry\[$entry\].entry_data\[$bit\]
        lassign [logic_root [cell_pin [register_cell $word] D]] net via
        if {$root ne "NULL" && $net ne $root} {
            error "ECO: the response FIFO words of bit $bit have different drivers"
        }
        set root $net
        if {$via ni $vias} {
            lappend vias $via
        }
    }
    set versioned [add_net ${prefix}_version_$bit]
    move_loads $root $vias $versioned
    set gate [add_cell ${prefix}_version_${bit}_gate $master [list A1 $upper_any A2 $not_one $data_pin $root [output_pin $master] $versioned]]
    anchor $gate [[$root getFirstOutput] getInst]
    puts "ECO: read data bit $bit taken from [$root getName] for [llength $vias] loads"
}

# Counters: the gate opens for an error or the clear, and the clear loads
# zero, or one where an error comes in the same cycle
# The pulse is taken where its net, or a buffer or inverter behind it, runs
# nearest to the counter, so that the register's own wire does not grow. An
# inverted copy gets an inverter of its own.
proc nearest_copy {net x y} {
    set best [list $net 0]
    set best_distance inf
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} continue
            lassign [$inst getLocation] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $entry
            }
            if {[passes_on $inst]} {
                set flips [regexp {__(inv|clkinv)} [[$inst getMaster] getName]]
                lappend nets [list [output_net $inst] [expr {$inverted ^ $flips}]]
            }
        }
    }
    return $best
}

foreach {name register pulse_register gate_name} $counters {
    set first_bit [register_cell $register\[0\]]
    lassign [nearest_copy [register_net $pulse_register] {*}[$first_bit getLocation]] pulse inverted
    puts "ECO: $pulse_register taken from [$pulse getName][expr {$inverted ? ", inverted" : ""}]"
    if {$inverted} {
        set copy [add_net ${prefix}_${name}_pulse]
        anchor [add_cell ${prefix}_${name}_pulse_gate inv_2 [list A $pulse Y $copy]] $first_bit
        set pulse $copy
    }
    set clear [add_net ${prefix}_${name}_clear]
    add_cell ${prefix}_${name}_clear_buffer buf_4 [list A $read_clear X $clear]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "ECO: no clock gate $gate_name"
    }
    drive_pin [cell_pin $gate GATE] ${prefix}_${name}_enable or2_1 [list A OLD B $clear]
    for {set bit 0} {$bit < 16} {incr bit} {
        set flop [register_cell $register\[$bit\]]
        if {$bit == 0} {
            drive_pin [cell_pin $flop D] ${prefix}_${name}_next_$bit mux2_1 [list A0 OLD A1 $pulse S $clear]
        } else {
            drive_pin [cell_pin $flop D] ${prefix}_${name}_next_$bit and2b_1 [list A_N $clear B OLD]
        }
    }
}
puts "ECO: [llength $cells_added] cells added by hand"

# Every new cell starts at the middle of the placed cells that it connects
# to, the new ones included once they have a place
set placed {}
dict for {inst location} $anchors {
    $inst setLocation {*}$location
    lappend placed $inst
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells_added {
        if {[dict exists $anchors $inst]} continue
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ([lsearch -exact $cells_added $other_inst] >= 0 && $other_inst ni $placed)} continue
                lassign [$other_inst getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            if {$inst ni $placed} {
                lappend placed $inst
            }
        }
    }
}
# The decode gate's output is weak, so the clear's buffer sits beside it
$read_clear_buffer setLocation {*}[$read_clear_gate getLocation]
if {[llength $placed] != [llength $cells_added]} {
    error "ECO: [expr {[llength $cells_added] - [llength $placed]}] new cells have no placed neighbour"
}
foreach inst $cells_added {
    $inst setPlacementStatus PLACED
}

# Filler goes from around each new cell, so that the new cells find free
# sites beside their loads. Every cell of the release 1.1 layout is locked
# while they are legalized.
set fill_masters $::env(FILL_CELLS)
set window_x 30000
set window_y 13600
set windows {}
foreach inst $cells_added {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
}
set fillers_removed 0
foreach inst $old_insts {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
            odb::dbInst_destroy $inst
            incr fillers_removed
            break
        }
    }
}
puts "ECO: $fillers_removed filler cells removed"
set cells_before [cell_state]
foreach inst $cells_added {
    dict unset cells_before [$inst getName]
}

# Legalize what is not locked, take the wires off every net whose pins
# changed or moved, and route those nets again
set farthest_move {0 none}
proc route_changes {cells_before nets_before} {
    set block [ord::get_db_block]
    array set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            set changed($name) 1
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set starts {}
    foreach name [array names changed] {
        dict set starts $name [[$block findInst $name] getLocation]
    }
    detailed_placement
    dict for {name start} $starts {
        lassign $start x y
        lassign [[$block findInst $name] getLocation] legal_x legal_y
        set distance [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / 1000.0}]
        if {$distance > [lindex $::farthest_move 0]} {
            set ::farthest_move [list $distance $name]
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]} {
            lassign [dict get $cells_before $name] master location orient status
            $inst setPlacementStatus $status
            if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
                set changed($name) 1
            }
        }
    }
    puts "ECO: [array size changed] cells added, resized or moved"

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[info exists changed([[$iterm getInst] getName])]} {
                    set touched 1
                    break
                }
            }
        }
        if {!$touched} continue
        incr rerouted
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::eco_dir/route_drc.rpt -verbose 1
}

global_route -start_incremental
route_changes $cells_before $nets_before

# The new paths on their own extraction at both corners
set endpoints {}
foreach {name register pulse_register gate_name} $counters {
    lappend endpoints [[$block findInst $gate_name] getName]/GATE
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend endpoints [[register_cell $register\[$bit\]] getName]/D
    }
}
for {set entry 0} {$entry < 4} {incr entry} {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend endpoints [[register_cell u_ring_node.u_response_fifo.g_entry\[$entry\].entry_data\[$bit\]] getName]/D
    }
}
proc endpoint_slack {} {
    set figures {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set worst ""
            foreach pin $::endpoints {
                set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner -group_path_count 1]
                if {![llength $paths]} continue
                set slack [get_property [lindex $paths 0] slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_path [lindex $paths 0]
                }
            }
            dict set figures [expr {$delay eq "max" ? "setup" : "hold"}]_$corner [format %.3f $worst]
            if {($delay eq "max" && $corner eq "slow") || ($delay eq "min" && $corner eq "fast")} {
                report_checks -path_delay $delay -corner $corner -to [get_property $worst_path endpoint] -fields {fanout cap slew} -digits 3
            }
        }
    }
    return $figures
}

extract_corners
set routed_figures [endpoint_slack]
puts "ECO: new paths after the first route $routed_figures"

# Hold to the flow's margin on the new paths alone: an end under it gets a
# delay cell ahead of its pin, for up to three rounds. Setup has no repair
# here, since the new logic is two gates deep, and a miss stops the ECO.
proc hold_misses {} {
    set misses {}
    foreach pin $::endpoints {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast -group_path_count 1]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < $::env(HOLD_SLACK_MARGIN)} {
            lappend misses $pin
        }
    }
    return $misses
}
set hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
    set misses [hold_misses]
    puts "ECO: hold round $round, [llength $misses] ends under the margin"
    if {![llength $misses]} break
    set cells_before [cell_state]
    set nets_before [net_state]
    global_route -start_incremental
    foreach pin $misses {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set iterm [cell_pin [$block findInst $inst_name] $pin_name]
        drive_pin $iterm ${prefix}_hold_$hold_cells dlygate4sd3_1 {A OLD}
        set pad [lindex $cells_added end]
        $pad setLocation {*}[[$iterm getInst] getLocation]
        $pad setPlacementStatus PLACED
        incr hold_cells
    }
    route_changes $cells_before $nets_before
    extract_corners
}
if {[llength [hold_misses]]} {
    error "ECO: hold still missed on the new paths"
}
set setup_figures [endpoint_slack]
if {[dict get $setup_figures setup_slow] < $::env(SETUP_SLACK_MARGIN)} {
    error "ECO: setup missed on the new paths, $setup_figures"
}

# Antennas on the new routes, repaired and routed again until none is left
for {set round 1} {$round <= 3} {incr round} {
    set antenna_count [check_antennas]
    puts "ECO: antenna round $round, $antenna_count nets"
    if {!$antenna_count} break
    repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
}

# Fill back, supplies, and the checks of the route stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $eco_dir/antennas.rpt]
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $eco_dir/check.rpt
set markers 0
set check [open $eco_dir/check.rpt]
foreach line [split [read $check] \n] {
    if {[string match "violation type*" [string trim $line]]} {
        incr markers
    }
}
close $check

extract_corners
set final_figures [endpoint_slack]
puts "ECO: new paths at the end $final_figures"
set report [open $eco_dir/timing.txt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
        puts $report "$corner [expr {$delay eq "max" ? "setup" : "hold"}] all [format %.3f [get_property [lindex $paths 0] slack]]"
    }
}
dict for {key value} $final_figures {
    puts $report "[lindex [split $key _] 1] [lindex [split $key _] 0] new $value"
}
close $report
set electrical_after [electrical_misses]
unset_case_analysis $held_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 $held_ports

# The layout with faults is reported but not written as the result
write_def $eco_dir/final.def
set report [open $eco_dir/changes.txt w]
puts $report "hand-mapped cells [llength $cells_added]"
puts $report "filler cells removed around them $fillers_removed"
puts $report "farthest move in legalization [lindex $farthest_move 0] um, [lindex $farthest_move 1]"
puts $report "new paths after the first route $routed_figures"
puts $report "new paths at the end $final_figures"
puts $report "router violations $markers, antenna violations $antenna_count, wiring faults $wiring_faults"
puts $report "slew, capacitance and fanout misses $electrical_before before, $electrical_after after"
set changes [exec python3 flow/eco_changes.py $flow_dir/final.def $eco_dir/final.def --fill {*}$::env(FILL_CELLS) \
    --lef $::env(CELL_LEF) $::env(SRAM_LEF)]
set clock_nets_changed {}
foreach line [split $changes \n] {
    if {[regexp {^net (rerouted|removed) (\S+)} $line -> how name] && $name in $clock_names} {
        lappend clock_nets_changed $name
    }
}
puts $report "clock nets whose wires changed [llength $clock_nets_changed] $clock_nets_changed"
puts $report $changes
close $report
puts "ECO: [llength $clock_nets_changed] clock nets changed"
if {$markers || $antenna_count || $wiring_faults || $electrical_after > $electrical_before} {
    error "ECO: $markers router violations, $antenna_count antenna violations, $wiring_faults wiring faults,\
        $electrical_after electrical misses against $electrical_before before"
}
write_verilog $eco_dir/final.v
write_db $eco_dir/final.odb
foreach corner {slow fast} {
    file mtime $eco_dir/final_$corner.spef [clock seconds]
}
