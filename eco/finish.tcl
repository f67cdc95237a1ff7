# The ECO block: the patched database with the changed nets' new wiring,
# derived wire lengths, antennas, slew, load and fanout, extracted timing at
# both corners, and the final views. Any new violation stops the session
# before it writes a result.

set ::clock_tree_built 1
source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The changed nets' wires from the routing session
source eco/import_wiring.tcl
set handle [open $eco_dir/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
set names {}
foreach name $changed {
    dict set names $name 1
}
set entries [read_net_entries $eco_dir/routed_changed.def $names]
foreach name $changed {
    if {![dict exists $entries $name]} {
        error "ECO: the routed DEF lacks $name"
    }
    import_wiring [$block findNet $name] [dict get $entries $name]
}

set failures {}
proc stop_on_failures {} {
    if {[llength $::failures]} {
        foreach failure $::failures {
            puts "ECO FAIL: $failure"
        }
        error "ECO: [llength $::failures] new violations, nothing written"
    }
}

# Derived run lengths: a changed net's wire on each of met1 to met4 stays
# within the antenna side-area ratio, with its driver's diffusion joined,
# times the gate area of its receiving pins
proc side_ratio {layer diffusion} {
    set points $::side_ratios($layer)
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$diffusion <= $x1} {
            return [expr {$x1 == $x0 ? $y0 : $y0 + ($y1 - $y0) * ($diffusion - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $points end]
}
set handle [open $::env(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {ANTENNADIFFSIDEAREARATIO PWL \((.*)\) ;} $line -> curve]} {
        set side_ratios($layer) [regexp -all -inline {[0-9.]+} $curve]
    }
}
close $handle
foreach layer {met1 met2 met3 met4} {
    if {![info exists side_ratios($layer)]} {
        error "ECO: no side-area antenna ratio of $layer in the technology LEF"
    }
}
proc pin_area {iterm kind} {
    set mterm [$iterm getMTerm]
    set total 0.0
    if {$kind eq "gate" && [$mterm hasDefaultAntennaModel]} {
        foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
            set total [expr {$total + [lindex $pair 0]}]
        }
    }
    if {$kind eq "diffusion"} {
        foreach pair [$mterm getDiffArea] {
            set total [expr {$total + [lindex $pair 0]}]
        }
    }
    return $total
}
set report [open $eco_dir/eco_nets.txt w]
puts $report "# Changed nets of the release 1.4 ECO: wire length by layer (um) against the derived limit"
foreach name $changed {
    set net [$block findNet $name]
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set diffusion [expr {$diffusion + [pin_area $iterm diffusion]}]
        } else {
            set gate [expr {$gate + [pin_area $iterm gate]}]
        }
    }
    set lengths {met1 0 met2 0 met3 0 met4 0}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {![dict exists $lengths $layer]} {
                lappend ::failures "$name has wire on $layer"
                continue
            }
            set length [expr {max([$shape getDX], [$shape getDY]) / 1000.0}]
            dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        }
        odb::delete_dbShape $shape
        odb::delete_dbWireShapeItr $shapes
    }
    set line "$name gate [format %.3f $gate] diffusion [format %.3f $diffusion]"
    foreach layer {met1 met2 met3 met4} {
        set side [expr {2 * [lindex [[$tech findLayer $layer] getThickness] 1] / 1000.0}]
        set limit [expr {$gate > 0 ? [side_ratio $layer $diffusion] * $gate / $side : 0}]
        set length [dict get $lengths $layer]
        append line " $layer [format %.1f $length]/[format %.0f $limit]"
        if {$gate > 0 && $length > $limit} {
            lappend failures "$name: [format %.1f $length] um on $layer, past its derived [format %.0f $limit] um"
        }
    }
    puts $report $line
}
close $report

# Antennas of the routed block
set antennas [check_antennas -report_file $eco_dir/eco_antenna.rpt]
if {$antennas != 0} {
    lappend failures "$antennas antenna violations"
}
stop_on_failures

# Extraction as in the flow's finish stage
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}
foreach {corner side} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$side.calibre
    write_spef $eco_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/final_$corner.spef
}

# Slew, load and fanout: the frozen block has no violator, in functional
# mode or with the scan ports free
foreach held {1 0} {
    set held_ports [get_ports {scan_en scan_mode scan_in[*]}]
    if {!$held} {
        unset_case_analysis $held_ports
    }
    foreach check {max_slew max_capacitance max_fanout} {
        set count [sta::max_[string map {max_ ""} $check]_violation_count]
        if {$count != 0} {
            lappend failures "$count $check violations[expr {$held ? "" : " with the scan ports free"}]"
        }
    }
    if {!$held} {
        set_case_analysis 0 $held_ports
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report [open $eco_dir/final_timing.txt w]
foreach corner $::env(CORNERS) {
    foreach clock_name {clk_core clk_rx clk_mem clk_cfg} {
        foreach delay {max min} {
            set paths [find_timing_paths -path_group $clock_name -path_delay $delay -group_path_count 1 -corner $corner]
            set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
            puts $report "$corner $clock_name [expr {$delay eq "max" ? "setup" : "hold"}] $slack"
        }
    }
    puts $report "$corner tns [format %.3f [total_negative_slack -corner $corner -max]]"
}
close $report


stop_on_failures

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
puts "ECO: no new violation; final database written"
