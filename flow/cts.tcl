# Clock trunk of clk_core, leaf trees below its taps, the other clocks' trees and the repair behind them

source flow/setup.tcl
source flow/stitch.tcl
source flow/taps.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that break the rules beside their neighbours take a twin of the
# same size, and conb_1 keeps a site clear on each side
foreach {from to} $::env(TREE_SWAP) {
    set twin [$db findMaster $to]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $from} {
            $inst swapMaster $twin
        }
    }
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Scan chains and the scan_en tree again, by the places of the final
# placement, since those of the first placement left links of 2 mm
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
# Placement's rebuffering can hang functional loads on a chain's old
# scan_out buffer, which the stitch then keeps, and its name would clash
# with the new buffer's
foreach inst [$block getInsts] {
    if {![regexp {^scan_out_buffer_\d+$} [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 2} {
        $inst rename [$inst getName]_kept
    }
}
stitch_chains $scan_flops $flow_dir/scan_chains.txt
remove_scan_enable_tree
build_scan_enable_tree

# scan_en is held by case analysis in both modes, so repair takes its nets
# for constants and would fold the tree's buffers away
set_dont_touch [get_cells scan_enable_tree_*]

# Mean place of a list of instances, in um
proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [microns [expr {$sum_x / [llength $insts]}]] [microns [expr {$sum_y / [llength $insts]}]]
}

# A place for a trunk cell: a point that falls on a macro or its halo is
# moved to the nearest side of it
proc clear_of_macros {x y} {
    set block [ord::get_db_block]
    set halo [expr {$::env(MACRO_HALO) + 2.0}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[microns [$box xMin]] - $halo}]
        set y0 [expr {[microns [$box yMin]] - $halo}]
        set x1 [expr {[microns [$box xMax]] + $halo}]
        set y1 [expr {[microns [$box yMax]] + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
    }
    list $x $y
}

# One clock buffer at a place in um, fed by a net; returns its output net.
# A net never takes the name of an instance, which a SPEF reader would take
# for a pin of it.
proc add_buffer {name master input_net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# A trunk from one point to another, north or south first and then east or
# west, with buffers spaced evenly at most CLOCK_TRUNK_STEP apart and the
# last one at the far end. Returns the net behind the last buffer.
proc run_trunk {name input_net from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / $count}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 >= $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        set net [add_buffer ${name}_$index $::env(CLOCK_TRUNK_BUFFER) $net $x $y]
    }
    puts [format "Trunk %s: %.0f um, %d buffers, from %.0f %.0f to %.0f %.0f" $name $length $count $x0 $y0 $x1 $y1]
    return $net
}


proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc port_place {port} {
    set box [$port getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads as {x y iterm}, halved by place across the longer side of their box
# until no part holds more than limit
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}

proc load_centroid {loads} {
    centroid [lmap load $loads { [lindex $load 2] getInst }]
}

# Trunks leave a source through drivers beside it. Each driver carries at
# most CLOCK_DRIVER_FANOUT trunks and CLOCK_DRIVER_WIRE um of their first
# wires, so that no one cell sees the wire of all. Returns the net of a
# driver with room for a trunk to the given place.
set drivers {}
proc driver_for {name source_net source_place to} {
    set length [expr {abs([lindex $to 0] - [lindex $source_place 0]) + abs([lindex $to 1] - [lindex $source_place 1])}]
    set length [expr {min($length, $::env(CLOCK_TRUNK_STEP))}]
    if {[dict exists $::drivers $name]} {
        lassign [dict get $::drivers $name] index net count wire
        set full [expr {$count >= $::env(CLOCK_DRIVER_FANOUT) || ($count && $wire + $length > $::env(CLOCK_DRIVER_WIRE))}]
    } else {
        set index -1
        set full 1
    }
    if {$full} {
        incr index
        set net [add_buffer clock_driver_${name}_$index $::env(CLOCK_DRIVER_BUFFER) $source_net {*}$source_place]
        set count 0
        set wire 0.0
    }
    dict set ::drivers $name [list $index $net [incr count] [expr {$wire + $length}]]
    return $net
}

# A group of loads below one source. Its plain loads are split by place into
# parts of at most CLOCK_TAP_SINKS, and each part gets a trunk from a driver
# to its centroid, whose last buffer drives the part's tap net. Leaf clock
# gates wait on the source until the trees behind them are known.
set taps {}
set macro_taps {}
set groups {}
proc build_group {clock name source_net source_place loads {tap_sinks 0}} {
    if {!$tap_sinks} {
        set tap_sinks $::env(CLOCK_TAP_SINKS)
    }
    set gates {}
    set macro_pins {}
    set plain {}
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[string match *dlclkp* [$master getName]]} {
            lappend gates $iterm
        } elseif {[$master isBlock]} {
            lappend macro_pins $iterm
        } else {
            lassign [[$iterm getInst] getLocation] x y
            lappend plain [list $x $y $iterm]
        }
    }
    move_loads $gates $source_net
    set index 0
    foreach part [split_loads $plain $tap_sinks] {
        set centre [load_centroid $part]
        set driver_net [driver_for $name $source_net $source_place $centre]
        set tap [run_trunk clock_tap_${name}_$index $driver_net $source_place $centre]
        move_loads [lmap load $part { lindex $load 2 }] $tap
        dict set ::taps $tap $clock
        incr index
    }

    # A memory's clock pin sits in the channel at its face, where the route
    # to it can wind round the macro. Each pin gets a tap of its own beside
    # it, so that the wire that the padding cannot foresee stays short.
    set index 0
    foreach iterm $macro_pins {
        lassign [[$iterm getBBox] ll] x0 y0
        lassign [[$iterm getBBox] ur] x1 y1
        set place [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
        set driver_net [driver_for $name $source_net $source_place $place]
        set tap [run_trunk clock_macro_${name}_$index $driver_net $source_place $place]
        move_loads [list $iterm] $tap
        dict set ::taps $tap $clock
        dict set ::macro_taps $tap 1
        incr index
    }
    dict set ::groups $name [list $clock $source_net $source_place $gates]
}

# clk_core: the port, the four regional gates in their cluster, and the
# ungated loads of the port
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_control\..*u_gate_(\w+)\.u_cell$} [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 4} {
    error "Clock tree: found [llength $gates] regional gates"
}
set cluster [centroid $gates]
set ungated_loads {}
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    if {[$iterm getInst] ni $gates} {
        lappend ungated_loads $iterm
    }
}

# Root trunk: a buffer at the pin drives the wire north through the clock
# gap to the cluster. The ungated branch leaves it there through one
# buffer, so that the root net carries little more than the four gates.
set root_net [run_trunk clock_trunk_core $port_net [port_place $port] [port_place $port]]
foreach gate $gates {
    [$gate findITerm CLK] connect $root_net
}
set ungated_net [run_trunk clock_trunk_ungated $root_net $cluster $cluster]
build_group clk_core ungated $ungated_net $cluster $ungated_loads $::env(CLOCK_UNGATED_TAP_SINKS)

# Each regional gate drives its own planned tree over its region
foreach gate $gates {
    regexp {u_gate_(\w+)\.u_cell$} [$gate getName] -> region
    if {[regexp {g_decoder_gate\\?\[(\d+)\\?\]} [$gate getName] -> index]} {
        set region decoder$index
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
    foreach iterm $loads {
        $iterm disconnect
    }
    lassign [$gate getLocation] x y
    build_group clk_core $region $gated_net [list [microns $x] [microns $y]] $loads
}

# The other clocks: planned trees from their pins
foreach clock {clk_rx clk_mem clk_cfg} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set loads [$port_net getITerms]
    foreach iterm $loads {
        $iterm disconnect
    }
    build_group $clock [string range $clock 4 end] $port_net [port_place $port] $loads
}
detailed_placement

# Leaf trees below every tap and every leaf clock gate. Trunk nets, which
# reach no register, are kept to met3 and met4 for their low resistance,
# at twice the width and spacing. CLOCK_RULE_REACH root keeps that rule to
# the ports, the root trunk and the regional gates' outputs.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
create_ndr -name clock_trunk -width *2 -spacing *2
set rule_reach [expr {[info exists ::env(CLOCK_RULE_REACH)] ? $::env(CLOCK_RULE_REACH) : "tree"}]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] && [$net getSigType] eq "CLOCK"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    } elseif {$driver ne "NULL" && [regexp {^clock_(trunk|driver|tap|macro|gates)_|u_clock_control\..*u_gate_\w+\.u_cell$} [[$driver getInst] getName]]} {
        if {$rule_reach eq "root" && ![regexp {^clock_trunk_|u_clock_control\..*u_gate_\w+\.u_cell$} [[$driver getInst] getName]]} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
set leaf_gates [concat {*}[lmap {name group} $groups { lindex $group 3 }]]
set tree_nets [lmap net [dict keys $taps] { expr {[dict exists $macro_taps $net] ? [continue] : [$net getName]} }]
foreach iterm $leaf_gates {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
# A leaf gate that the placer pulled away from its registers goes to their
# middle, so that the tree below it stays shallow. Beat FIFO gates 540 um
# from their entries got five levels and 0.3 ns more insertion.
set gate_reach 50.0
set moved_gates 0
foreach iterm $leaf_gates {
    set inst [$iterm getInst]
    set registers [lmap sink [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$sink isInputSignal] ? [$sink getInst] : [continue]} }]
    lassign [centroid $registers] x y
    lassign [$inst getLocation] gate_x gate_y
    if {hypot([microns $gate_x] - $x, [microns $gate_y] - $y) > $gate_reach} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr moved_gates
    }
}
puts "Clock tree: $moved_gates leaf gates moved to their registers"
detailed_placement
clock_tree_synthesis -clk_nets $tree_nets -max_skew $::env(CLOCK_MAX_SKEW) -no_inverters -apply_ndr [expr {$rule_reach eq "tree" ? "full" : "none"}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf gates go on taps of their own, binned by the delay of the tree behind
# them, so that each bin can be padded for itself
foreach {name group} $groups {
    lassign $group clock source_net source_place group_gates
    set delays {}
    foreach iterm $group_gates {
        set inst [$iterm getInst]
        set behind [expr {[latest [clock_sinks [[$inst findITerm GCLK] getNet]]] - [late_arrival [get_pins "[$inst getName]/CLK"]]}]
        lappend delays [list $behind $iterm]
    }
    set bins {}
    set bin {}
    foreach entry [lsort -real -index 0 $delays] {
        lassign $entry behind iterm
        if {[llength $bin] && $behind - $first > $::env(CLOCK_GATE_BIN)} {
            lappend bins $bin
            set bin {}
        }
        if {![llength $bin]} {
            set first $behind
        }
        lappend bin $iterm
    }
    if {[llength $bin]} {
        lappend bins $bin
    }
    set index 0
    foreach bin $bins {
        set centre [centroid [lmap iterm $bin { $iterm getInst }]]
        set driver_net [driver_for $name $source_net $source_place $centre]
        set tap [run_trunk clock_gates_${name}_$index $driver_net $source_place $centre]
        move_loads $bin $tap
        dict set taps $tap $clock
        incr index
    }
}
detailed_placement

# Spare flops on leaf nets, ahead of the padding that counts them
source flow/spares.tcl
add_spare_flops $taps $flow_dir/spare_flops.txt
detailed_placement
check_spare_flops $flow_dir/spare_flops.txt
fix_spares
estimate_parasitics -placement

# Padding, on wires estimated from the placement
set tap_estimate {estimate_parasitics -placement}
set macro_allowance 0.0
balance_taps $taps $flow_dir/clock_taps.txt

# The trunk, taps and pads stay as planned through the repairs
set_dont_touch [get_cells {clock_trunk_* clock_driver_* clock_tap_* clock_macro_* clock_gates_*}]
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup at the slow corner, then hold at both with a margin
# Case analysis holds scan_en and scan_mode in both modes, and repair would
# leave their nets alone as constants. Sign-off holds them to the slew
# limit all the same, so repair sees them as plain nets.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Worst slack of each clock at each corner, and the clock arrivals
set report [open $flow_dir/cts_timing.txt w]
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
foreach gate $gates {
    puts $report "gate [$gate getName] [format %.3f [late_arrival [get_pins "[$gate getName]/CLK"]]]"
}
foreach clock {clk_core clk_rx clk_mem clk_cfg} {
    set late {}
    set early {}
    dict for {tap tap_clock} $taps {
        if {$tap_clock ne $clock} continue
        foreach pin [clock_sinks $tap] {
            lappend late [late_arrival $pin]
            lappend early [get_property $pin arrival_min_rise]
        }
    }
    puts $report [format "latency %s late %.3f to %.3f early %.3f to %.3f" $clock \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
close $report
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_design_area

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
write_verilog $flow_dir/cts.v
