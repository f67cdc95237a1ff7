# Spare cells for metal-only changes: gate groups with a tie cell over the legal area, and flops on leaf nets of each clock

proc spare_master {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
        error "Spares: no cell $name"
    }
    return $master
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc tie_net {name tie pin} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$tie findITerm $pin] connect $net
    return $net
}

# Lower left corner, in database units, of a row's site nearest a point
proc site_place {x y} {
    set block [ord::get_db_block]
    set best {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set bbox [$row getBBox]
        set distance [expr {abs($row_y - $y) + max(0, [$bbox xMin] - $x, $x - [$bbox xMax])}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row [lindex $best 1]
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set bbox [$row getBBox]
    set x [expr {max([$bbox xMin], min($x, [$bbox xMax] - 10 * $site))}]
    list [expr {$row_x + round(double($x - $row_x) / $site) * $site}] $row_y [$row getOrient]
}

proc put_at {inst x y} {
    lassign [site_place $x $y] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Gate groups, after global placement and repair: each group's cells go on
# two rows at its planned place, ahead of legalization. Supplies are joined
# before dont_touch is set, since the supply connection skips a dont_touch
# cell.
proc add_spare_groups {plan_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    exec python3 flow/spare_plan.py $::env(FLOW_DIR)/floorplan.def $::env(SRAM_LEF) $::env(SPARE_GROUPS) \
        $::env(MACRO_EDGE_CHANNEL) $plan_file >@ stdout
    set marked {}
    set groups 0
    set widest 0.0
    foreach line [split [string trim [exec grep -v {^#} $plan_file]] "\n"] {
        lassign $line group column row x y
        set tie [odb::dbInst_create $block [spare_master conb_1] ${group}_conb_1_0]
        set low [tie_net ${group}_tie_lo $tie LO]
        set cells {}
        set used {}
        foreach name $::env(SPARE_GATES) {
            set index [expr {[dict exists $used $name] ? [dict get $used $name] : 0}]
            dict set used $name [expr {$index + 1}]
            set inst [odb::dbInst_create $block [spare_master $name] ${group}_${name}_$index]
            foreach iterm [signal_inputs $inst] {
                $iterm connect $low
            }
            lappend cells $inst
        }
        lappend cells $tie

        # two rows, each filled from the left with a site between cells
        set site [[[lindex [$block getRows] 0] getSite] getWidth]
        set lines [list {} {}]
        set widths [list 0 0]
        foreach inst $cells {
            set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
            lset lines $side [concat [lindex $lines $side] $inst]
            lset widths $side [expr {[lindex $widths $side] + [[$inst getMaster] getWidth] + 2 * $site}]
        }
        set width [tcl::mathfunc::max {*}$widths]
        set widest [expr {max($widest, double($width) / $dbu)}]
        foreach side {0 1} {
            set place_x [expr {round($x * $dbu) - $width / 2}]
            set place_y [expr {round($y * $dbu) - $row_height / 2 + $side * $row_height}]
            foreach inst [lindex $lines $side] {
                put_at $inst [expr {$place_x + $site}] $place_y
                incr place_x [expr {[[$inst getMaster] getWidth] + 2 * $site}]
            }
        }
        lappend marked {*}$cells
        incr groups
    }
    if {$widest > $::env(SPARE_GROUP_WIDTH)} {
        error [format "Spares: a group is %.1f um wide, over SPARE_GROUP_WIDTH" $widest]
    }
    global_connect
    set_dont_touch [get_cells [lmap inst $marked { $inst getName }]]
    puts [format "Spares: %d groups of %d cells, %.1f um wide at most" $groups [llength $cells] $widest]
    return $marked
}

proc fix_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# The list of dont_touch cells, from the database, since DEF has no place
# for it
proc write_dont_touch {path} {
    set out [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            puts $out [$inst getName]
        }
    }
    close $out
}

# Leaf buffers below a tap: buffers whose output net has registers, with
# the count of registers below the tap
proc leaf_buffers {tap} {
    set leaves {}
    set registers 0
    set nets [list $tap]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set has_registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *dlclkp* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {__(clk)?(dly)?buf} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[regexp {__\w*df\w*_\d+$|__dlx} $master]} {
                set has_registers 1
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$has_registers && $driver ne "NULL" && [regexp {__(clk)?buf} [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [$driver getInst]
        }
    }
    list $leaves $registers
}

# Spare flops after the tree: to each clk_core region in proportion to its
# registers, at least SPARE_REGION_FLOPS each, and SPARE_CLOCK_FLOPS to each
# other clock. Each one sits beside a leaf buffer spread over its region,
# on that buffer's net, with its data tied low and its reset tied inactive.
proc add_spare_flops {taps report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set regions {}
    dict for {tap clock} $taps {
        if {![regexp {^clock_(?:tap|gates)_(.+)_\d+_\d+_out$} [$tap getName] -> region]} continue
        lassign [leaf_buffers $tap] leaves registers
        if {![dict exists $regions $region]} {
            dict set regions $region [list $clock {} 0]
        }
        lassign [dict get $regions $region] clock known count
        dict set regions $region [list $clock [concat $known $leaves] [expr {$count + $registers}]]
    }
    set core_registers 0
    set other_clocks 0
    dict for {region entry} $regions {
        lassign $entry clock leaves registers
        if {$clock eq "clk_core"} {
            incr core_registers $registers
        } else {
            incr other_clocks
        }
    }
    set core_flops [expr {$::env(SPARE_FLOPS) - $other_clocks * $::env(SPARE_CLOCK_FLOPS)}]

    set out [open $report w]
    set ties {}
    dict for {region entry} $regions {
        lassign $entry clock leaves registers
        if {$clock eq "clk_core"} {
            set wanted [expr {max($::env(SPARE_REGION_FLOPS), round(double($core_flops) * $registers / $core_registers))}]
        } else {
            set wanted $::env(SPARE_CLOCK_FLOPS)
        }
        if {[llength $leaves] < $wanted} {
            error "Spares: region $region has [llength $leaves] leaf buffers for $wanted flops"
        }

        # leaf buffers spread by farthest point, from the one nearest the
        # middle of the region's leaves
        set places [lmap leaf $leaves { $leaf getLocation }]
        set middle_x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places])}]
        set middle_y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places])}]
        set reach {}
        foreach place $places {
            lappend reach [expr {hypot([lindex $place 0] - $middle_x, [lindex $place 1] - $middle_y)}]
        }
        set next [lindex [lsort -real -indices $reach] 0]
        set reach [lrepeat [llength $places] 1e30]
        set chosen {}
        while {[llength $chosen] < $wanted} {
            lappend chosen $next
            lassign [lindex $places $next] chosen_x chosen_y
            set best -1.0
            for {set index 0} {$index < [llength $places]} {incr index} {
                lassign [lindex $places $index] x y
                lset reach $index [expr {min([lindex $reach $index], hypot($x - $chosen_x, $y - $chosen_y))}]
                if {$index ni $chosen && [lindex $reach $index] > $best} {
                    set best [lindex $reach $index]
                    set next $index
                }
            }
        }

        set index 0
        foreach choice $chosen {
            set leaf [lindex $leaves $choice]
            set name spare_flop_${region}_$index
            set flop [odb::dbInst_create $block [spare_master dfrtp_1] $name]
            set tie [odb::dbInst_create $block [spare_master conb_1] ${name}_tie]
            [$flop findITerm D] connect [tie_net ${name}_lo $tie LO]
            [$flop findITerm RESET_B] connect [tie_net ${name}_hi $tie HI]
            set leaf_net [[$leaf findITerm X] getNet]
            [$flop findITerm CLK] connect $leaf_net
            lassign [$leaf getLocation] x y
            put_at $flop [expr {$x + 4 * $dbu}] $y
            put_at $tie [expr {$x + 4 * $dbu}] [expr {$y + 3 * $dbu}]
            lappend ties $tie
            puts $out "$name $region $clock [$leaf getName] [$leaf_net getName]"
            incr index
        }
    }
    close $out
    global_connect
    set_dont_touch [get_cells [lmap inst $ties { $inst getName }]]
}

# Each spare flop within SPARE_FLOP_REACH of its leaf buffer once legal
proc check_spare_flops {report} {
    set block [ord::get_db_block]
    set far {}
    set worst 0.0
    foreach line [split [string trim [read [set in [open $report]]]] "\n"] {
        lassign $line name region clock leaf
        set box [[$block findInst $name] getBBox]
        set leaf_box [[$block findInst $leaf] getBBox]
        set distance [microns [expr {hypot(([$box xMin] + [$box xMax] - [$leaf_box xMin] - [$leaf_box xMax]) / 2.0, \
                                            ([$box yMin] + [$box yMax] - [$leaf_box yMin] - [$leaf_box yMax]) / 2.0)}]]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $::env(SPARE_FLOP_REACH)} {
            lappend far [format "%s %.1f um" $name $distance]
        }
    }
    close $in
    puts [format "Spares: farthest spare flop %.1f um from its leaf buffer" $worst]
    if {[llength $far]} {
        error "Spares: flops too far from their leaf buffers: $far"
    }
}
