# Scan chains stitched by location and the scan_en tree, for the scan stage and again after the final placement

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Clock domain of a flop: its clock net traced back through buffers and
# clock gates to a clock port
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "Scan: clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "Scan: clock net [$net getName] is driven by $master"
        }
    }
}

# A first stage of a synchronizer samples a port or a flop of another
# domain, through any buffers that repair put in between
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[regexp {__(clk)?(buf|bufbuf|inv|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        set clock_pin [$source findITerm CLK]
        return [expr {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [clock_root [$clock_pin getNet]] ne $domain}]
    }
    return 0
}

# Flops as {x y inst} in rows of 10 um, each row sorted the other way from
# the one before
proc serpentine {flops descending} {
    set band [expr {round(10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set order [lsort -integer -index 1 {*}[expr {$descending ? "-decreasing" : ""}] $flops]
    set result {}
    set row {}
    set current ""
    set flip 0
    foreach flop $order {
        set key [expr {[lindex $flop 1] / $band}]
        if {$key ne $current && [llength $row]} {
            lappend result {*}[lsort -integer -index 0 {*}[expr {$flip ? "-decreasing" : ""}] $row]
            set row {}
            set flip [expr {!$flip}]
        }
        set current $key
        lappend row $flop
    }
    lappend result {*}[lsort -integer -index 0 {*}[expr {$flip ? "-decreasing" : ""}] $row]
    return $result
}

# Chains of a domain take strips of equal count from west to east. Each strip
# runs north along its west half and back south along its east half, row band
# by row band, so that the chain starts and ends at the south edge. The
# chains are written to the report, one a line.
proc stitch_chains {scan_flops report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set domain_flops {}
    foreach inst $scan_flops {
        set domain [clock_root [[$inst findITerm CLK] getNet]]
        lassign [$inst getLocation] x y
        dict lappend domain_flops $domain [list $x $y $inst]
    }

    set chain_report [open $report w]
    set chain_domains $::env(SCAN_CHAINS)
    dict for {domain flops} $domain_flops {
        set chains [lsearch -all $chain_domains $domain]
        if {![llength $chains]} {
            error "Scan: no chain planned for domain $domain"
        }
        set flops [lsort -integer -index 0 $flops]
        set count [llength $flops]
        set share [expr {double($count) / [llength $chains]}]
        for {set index 0} {$index < [llength $chains]} {incr index} {
            set chain [lindex $chains $index]
            set strip [lrange $flops [expr {round($index * $share)}] [expr {round(($index + 1) * $share) - 1}]]
            set half [expr {[llength $strip] / 2}]
            set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 0] [serpentine [lrange $strip $half end] 1]]
            set order [lmap flop $order { lindex $flop 2 }]

            # The last flop drives scan_out, which a first stage must not do:
            # the nearest other flop from the end takes its place
            for {set last [expr {[llength $order] - 1}]} {$last > 0 && [first_stage [lindex $order $last] $domain]} {incr last -1} {}
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

            set previous [port_net "scan_in\[$chain\]"]
            foreach inst $order {
                set scan_data [$inst findITerm SCD]
                $scan_data disconnect
                $scan_data connect $previous
                set output [$inst findITerm Q]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
                    $output connect $previous
                }
            }

            # scan_out leaves its tie cell, or the buffers and inverters that
            # an earlier stitch and repair left, for the chain's last flop:
            # cells that drove it alone go, back to the first net with other
            # loads
            set out_port [$block findBTerm "scan_out\[$chain\]"]
            set net [$out_port getNet]
            $out_port disconnect
            while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
                set driver [[lindex [$net getITerms] 0] getInst]
                if {![regexp {__((clk)?(buf|inv)_\d+|conb_1)$} [[$driver getMaster] getName]]} break
                set feed NULL
                set shared 0
                foreach iterm [$driver getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                        set shared 1
                    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        set feed [$iterm getNet]
                    }
                }
                if {$shared} break
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                set net $feed
            }
            set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
            $out_port connect $out_net
            set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm X] connect $out_net
            lassign [[lindex $order end] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts $chain_report "$chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
        }
    }
    close $chain_report
}

# scan_en tree: pins are split by location until a group fits one buffer,
# then the buffers are grouped the same way, in smaller groups, up to the
# port
proc split_groups {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 0 }]
    set ys [lmap pin $pins { lindex $pin 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]]
}

proc build_scan_enable_tree {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set leaves {}
    foreach iterm [$scan_enable getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend leaves [list $x $y $iterm]
    }
    set level 0
    set limit $::env(SCAN_ENABLE_FANOUT)
    while {[llength $leaves] > $limit} {
        set buffer_master [$db findMaster [expr {$level ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]]
        set next {}
        set group_index 0
        foreach group [split_groups $leaves $limit] {
            set name "scan_enable_tree_${level}_$group_index"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set net [odb::dbNet_create $block ${name}_out]
            set sum_x 0
            set sum_y 0
            foreach leaf $group {
                lassign $leaf x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $scan_enable
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr group_index
        }
        set leaves $next
        incr level

        # Buffers above the leaves are spread over the die, so each takes
        # fewer of them
        set limit $::env(SCAN_ENABLE_BRANCH)
    }
    global_connect
    puts "Scan: scan_en tree of $level levels"
}

# Undo the scan_en tree, with every buffer and inverter pair that repair
# put behind the port, so that the tree can be built again where the pins
# now stand. Pins behind an odd count of inverters keep one inverter.
proc remove_scan_enable_tree {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set nets [list [list $scan_enable 0]]
    set cells {}
    set inner {}
    set leaves {0 {} 1 {}}
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net parity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv)_\d+$} $master -> clock kind]} {
                lappend cells $inst
                set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend nets [list $output [expr {$kind eq "inv" ? !$parity : $parity}]]
                    lappend inner $output
                }
            } else {
                dict lappend leaves $parity $iterm
            }
        }
    }
    foreach iterm [dict get $leaves 0] {
        $iterm disconnect
        $iterm connect $scan_enable
    }
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach net $inner {
        odb::dbNet_destroy $net
    }
    if {[llength [dict get $leaves 1]]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4] scan_enable_inverter]
        set inverted [odb::dbNet_create $block scan_enable_inverted]
        [$inverter findITerm A] connect $scan_enable
        [$inverter findITerm Y] connect $inverted
        foreach iterm [dict get $leaves 1] {
            $iterm disconnect
            $iterm connect $inverted
        }
        lassign [[[lindex [dict get $leaves 1] 0] getInst] getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
    }
    puts "Scan: [llength $cells] cells of the scan_en tree removed, [llength [dict get $leaves 0]] pins and [llength [dict get $leaves 1]] inverted ones found"
}
