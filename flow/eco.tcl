# Repair of the routed block on its own extraction at both corners, routed again where it changed
#
# The stage's name is eco, or that of a later round (flow/eco2.tcl sets
# ::eco_stage before it sources this script); it starts from STAGE_INPUT and
# writes STAGE.odb, STAGE.def, STAGE.v and STAGE_changes.txt.
if {![info exists ::eco_stage]} {
    set ::eco_stage eco
}

set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set held_ports [get_ports {scan_en scan_mode scan_in[*]}]

# Extraction as in finish.tcl: the kit's max rules for the slow corner, the
# min rules for the fast one, and the kit's cut resistances
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc extract_corners {} {
    foreach {corner side} {slow max fast min} {
        extract_parasitics -ext_model_file $::rules.$side.calibre
        write_spef $::flow_dir/${::eco_stage}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/${::eco_stage}_$corner.spef
    }
}

# Spare flops farther than SPARE_FLOP_REACH from the buffer that clocks
# them, centre to centre. The tree stage puts each beside its leaf buffer,
# but the legalizer after the stage's repairs may push the buffer away in a
# crowded strip. Each is a list of the flop, its buffer and the distance.
proc far_spare_flops {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_flop_[a-z]\w*?_\d+$} [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set buffer NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL"} continue
        set flop_box [$inst getBBox]
        set buffer_box [$buffer getBBox]
        set distance [expr {hypot(([$flop_box xMin] + [$flop_box xMax] - [$buffer_box xMin] - [$buffer_box xMax]) / 2.0,
                                  ([$flop_box yMin] + [$flop_box yMax] - [$buffer_box yMin] - [$buffer_box yMax]) / 2.0) / $dbu}]
        if {$distance > $::env(SPARE_FLOP_REACH)} {
            lappend far [list $inst $buffer $distance]
        }
    }
    return $far
}

# Worst slack and ends under the flow's margins at each corner, and the
# electrical limits with the scan ports' case analysis lifted, since
# sign-off holds the nets that it makes constant to them as well
proc misses {} {
    set figures {}
    foreach corner {slow fast} {
        foreach {delay check margin} [list max setup $::env(SETUP_SLACK_MARGIN) min hold $::env(HOLD_SLACK_MARGIN)] {
            set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
            set ends [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
            dict set figures ${check}_slack_$corner [format %.3f [get_property $worst slack]]
            dict set figures ${check}_ends_$corner [llength $ends]
        }
    }
    unset_case_analysis $::held_ports
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    dict set figures fanout_violations [sta::max_fanout_violation_count]
    dict set figures spare_flops_far [llength [far_spare_flops]]
    set_case_analysis 0 $::held_ports
    return $figures
}

proc needs_repair {figures} {
    expr {[dict get $figures setup_ends_slow] + [dict get $figures setup_ends_fast] + [dict get $figures hold_ends_slow]
          + [dict get $figures hold_ends_fast] + [dict get $figures slew_violations] + [dict get $figures capacitance_violations]
          + [dict get $figures fanout_violations] + [dict get $figures spare_flops_far] > 0}
}

extract_corners
set before_figures [misses]
puts "ECO: before repair $before_figures"

# The report: figures before and after, then every cell and net that differs from the routed database
proc write_report {before after status} {
    set report [open $::flow_dir/${::eco_stage}_changes.txt w]
    puts $report "status $status"
    dict for {key value} $before {
        puts $report [format "%-24s %10s %10s" $key $value [dict get $after $key]]
    }
    puts $report [exec python3 flow/eco_changes.py $::flow_dir/$::env(STAGE_INPUT).def $::flow_dir/$::eco_stage.def --fill {*}$::env(FILL_CELLS) \
        --lef $::env(CELL_LEF) $::env(SRAM_LEF)]
    close $report
}

# Nothing to repair: the routed database goes on as it is. The copies take
# the time of now, because make compares it with the stamp's.
if {![needs_repair $before_figures]} {
    foreach suffix {odb def v} {
        file copy -force $flow_dir/$::env(STAGE_INPUT).$suffix $flow_dir/$::eco_stage.$suffix
        file mtime $flow_dir/$::eco_stage.$suffix [clock seconds]
    }
    write_report $before_figures $before_figures unchanged
    puts "ECO: nothing to repair"
    exit
}

# Places, masters and pins of every cell and net, against which the cells
# to legalize and the nets to route again are found
remove_fillers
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
set cells_before [cell_state]
set nets_before [net_state]

global_route -start_incremental

# Slew, capacitance and fanout, the scan nets included
unset_dont_touch [get_cells scan_enable_tree_*]
unset_case_analysis $held_ports

# Sign-off's extraction read a memory output's 100 um wire at 28.15 fF
# against 22 fF here, over the memory's 27.56 fF limit, so capacitance is
# repaired with a margin as well
set cap_margin 30
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $cap_margin
set_case_analysis 0 $held_ports

# Inputs under case analysis get no buffer at placement, and a chain that
# the tree stage stitched again can start at a flop beside its scan_in pin.
# An input whose net still reaches anything but a buffer, inverter or delay
# cell gets a buffer beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads {}
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::env(DIODE_CELL)} continue
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads -location $place \
        -buffer_name port_buffer_[incr port_buffers] -net_name port_buffer_[set port_buffers]_out
}
puts "Port buffers added: $port_buffers"
set_dont_touch [get_cells scan_enable_tree_*]

# A clock driver of the largest size that still misses the slew limit gets
# a twin beside it, which takes over the farther half of its loads. The
# twin's net keeps the trunk's rule, and is routed with the other changes.
proc split_clock_driver {inst net} {
    set block [ord::get_db_block]
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} {
        return 0
    }
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] [[$iterm getInst] getName] $iterm]
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set loads [lsort -real -decreasing -index 0 [lsort -index 1 $loads]]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set twin_net [odb::dbNet_create $block [$net getName]_split]
    $twin_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $twin_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm X] connect $twin_net
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch false
    foreach load [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
        set iterm [lindex $load 2]
        set load_inst [$iterm getInst]
        set held [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch false
        $iterm disconnect
        $iterm connect $twin_net
        $load_inst setDoNotTouch $held
    }
    $net setDoNotTouch $net_held
    $twin_net setDoNotTouch $net_held
    $twin setLocation $x $y
    $twin setOrient [$inst getOrient]
    $twin setPlacementStatus PLACED
    $twin setDoNotTouch true
    return 1
}

# Clock tree sizing. Repair leaves the tree alone, so a clock driver whose
# loads see more than the slew limit less the margin takes the next larger
# cell of its kind, for up to four rounds, and one of the largest size is
# split.
set slew_limit [expr {[sta::max_slew_check_limit] * (1 - $::env(SLEW_MARGIN) / 100.0)}]
set clock_sized {}
set clock_split {}
for {set round 1} {$round <= 4} {incr round} {
    set sized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $slew_limit} continue
        set inst [$driver getInst]
        if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} continue
        set larger_found 0
        foreach larger {2 4 8 12 16} {
            set master [[ord::get_db] findMaster $family$larger]
            if {$larger > $size && $master ne "NULL"} {
                puts [format "ECO: clock driver %s from %s to %s, slew %.3f ns" [$inst getName] [[$inst getMaster] getName] [$master getName] $worst]
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch false
                $inst swapMaster $master
                $inst setDoNotTouch $held
                lappend clock_sized [$inst getName]
                incr sized
                set larger_found 1
                break
            }
        }
        if {!$larger_found && [$inst getName] ni $clock_split && [split_clock_driver $inst $net]} {
            puts [format "ECO: clock driver %s split, slew %.3f ns" [$inst getName] $worst]
            lappend clock_split [$inst getName]
            lappend clock_sized [$inst getName]
        }
    }
    if {!$sized} break
}

# A split moves the arrival of every tap behind the driver, so those taps
# are padded again, to the latest sink of their clock among the taps that
# the split left alone. Wires come from the extraction. The nets that a
# split or a pad changes are estimated by the timer, so tap_estimate has
# nothing to do.
proc pad_behind_split {split_cells} {
    set behind_split {}
    set clock_latency {}
    dict for {tap clock} [find_taps] {
        set feed $tap
        set behind 0
        while {![llength [$feed getBTerms]]} {
            set driver [[$feed getFirstOutput] getInst]
            if {[$driver getName] in $split_cells} {
                set behind 1
            }
            set feed [[$driver findITerm [expr {[string match *dlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
        }
        set latest_here [latest [clock_sinks $tap]]
        if {$behind} {
            dict set behind_split $tap [list $clock $latest_here]
        } elseif {![dict exists $clock_latency $clock] || $latest_here > [dict get $clock_latency $clock]} {
            dict set clock_latency $clock $latest_here
        }
    }

    set clock_cells {clock_trunk_* clock_driver_* clock_tap_* clock_macro_* clock_gates_*}
    unset_dont_touch [get_cells $clock_cells]
    foreach round {1 2 3} {
        dict for {tap entry} $behind_split {
            pad_tap $tap [dict get $clock_latency [lindex $entry 0]]
        }
    }
    set_dont_touch [get_cells $clock_cells]
    dict for {tap entry} $behind_split {
        lassign $entry clock latest_here
        puts [format "ECO: tap %s padded to %.3f ns, from %.3f to %.3f ns, %d delay cells, %s" [$tap getName] \
            [dict get $clock_latency $clock] $latest_here [latest [clock_sinks $tap]] [pads_of $tap] \
            [[[[$tap getFirstOutput] getInst] getMaster] getName]]
    }
}

if {[llength $clock_split]} {
    source flow/taps.tcl
    set tap_estimate {}
    set split_cells [concat $clock_split [lmap name $clock_split { string cat $name _split }]]
    pad_behind_split $split_cells
}

# Setup, then hold, to the flow's margins. Hold repair buffers only the
# ends under the margin, since the ends that meet it need nothing.
source tools/repair_options.tcl
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_repair_options

# New and resized cells are legalized among cells that stay where they
# are. The wires of every net whose pins changed or moved are then taken
# off, and those nets routed again.
proc route_changes {cells_before nets_before} {
    set block [ord::get_db_block]
    array set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]
            || [info exists ::moved_by_eco($name)]} {
            set changed($name) 1
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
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
    detailed_route -output_drc $::flow_dir/${::eco_stage}_drc.rpt -verbose 1
}
# Spare flops out of reach of their clock buffer move beside it, with their
# tie cell, where the tree stage first put them; the legalizer then finds
# them free sites and their nets are routed again
foreach entry [far_spare_flops] {
    lassign $entry flop buffer distance
    set dbu [$block getDbUnitsPerMicron]
    lassign [$buffer getLocation] x y
    set tie [$block findInst [$flop getName]_tie]
    foreach {inst dy} [list $flop 0 $tie 3] {
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 4 * $dbu}] [expr {$y + $dy * $dbu}]
        set ::moved_by_eco([$inst getName]) 1
    }
    puts [format "ECO: spare flop %s moved beside its clock buffer %s, %.1f um away" [$flop getName] [$buffer getName] $distance]
}
route_changes $cells_before $nets_before

# The first padding saw the split nets by estimate. Now that they are
# routed, the taps behind them are padded once more on their extraction.
if {[llength $clock_split]} {
    extract_corners
    set cells_before [cell_state]
    set nets_before [net_state]
    global_route -start_incremental
    pad_behind_split $split_cells
    route_changes $cells_before $nets_before
}

# Antennas on the new routes, repaired and routed again until none is left
for {set round 1} {$round <= 3} {incr round} {
    set antenna_count [check_antennas]
    puts "ECO: antenna round $round, $antenna_count nets"
    if {!$antenna_count} break
    repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $flow_dir/${::eco_stage}_drc.rpt -verbose 1
}

# OpenROAD's own check of the routed DEF, on the cell view without the
# diode's gate area, with a diode beside every gate that it names, as the
# route stage does
set ::env(ANTENNA_DEF) $flow_dir/${::eco_stage}_antenna.def
set ::env(ANTENNA_REPORT) $flow_dir/${::eco_stage}_antenna.rpt
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set guards 0
for {set round 1} {$round <= 3} {incr round} {
    write_def $::env(ANTENNA_DEF)
    exec openroad -no_splash -exit flow/antenna_check.tcl > $flow_dir/${::eco_stage}_antenna.log 2>@1
    set pins {}
    set pin {}
    set check [open $::env(ANTENNA_REPORT)]
    foreach line [split [read $check] \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} {
            set net [$block findNet $net_name]
        } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
            set pin [list $inst_name $pin_name $net]
        } elseif {[string match *VIOLATED* $line] && [llength $pin] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $check
    puts "ECO: OpenROAD antenna check round $round, [llength $pins] gates named"
    if {![llength $pins]} break
    foreach pin $pins {
        lassign $pin inst_name pin_name net
        set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
        while {[$block findInst eco_antenna_guard_$guards] ne "NULL"} {
            incr guards
        }
        set diode [odb::dbInst_create $block $diode_master eco_antenna_guard_$guards]
        [$diode findITerm DIODE] connect $net
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
    }
    detailed_placement
    detailed_route -output_drc $flow_dir/${::eco_stage}_drc.rpt -verbose 1
}

# Fill, supplies and the checks of the route stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $flow_dir/${::eco_stage}_antennas.rpt]
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $flow_dir/${::eco_stage}_check.rpt
set markers 0
set check [open $flow_dir/${::eco_stage}_check.rpt]
foreach line [split [read $check] \n] {
    if {[string match "violation type*" [string trim $line]]} {
        incr markers
    }
}
close $check

extract_corners
set after_figures [misses]
dict set after_figures clock_drivers_sized [llength [lsort -unique $clock_sized]]
dict set before_figures clock_drivers_sized 0
foreach {key value} [list router_violations $markers antenna_violations $antenna_count wiring_faults $wiring_faults] {
    dict set before_figures $key -
    dict set after_figures $key $value
}
puts "ECO: after repair $after_figures"

# A layout with faults is reported but not written as the stage's result
write_def $flow_dir/$::eco_stage.def
write_report $before_figures $after_figures [expr {[needs_repair $after_figures] ? "repaired, misses left" : "repaired"}]
if {$markers || $antenna_count || $wiring_faults} {
    error "ECO: $markers router violations, $antenna_count antenna violations, $wiring_faults wiring faults"
}
write_verilog $flow_dir/$::eco_stage.v
write_db $flow_dir/$::eco_stage.odb
