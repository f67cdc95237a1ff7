# Taps of the clock trunks: their sinks, and the padding that brings each to the latest of its clock

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Clock sinks below a net, through buffers and clock gates, as timer pins
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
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
            } elseif {![regexp {__(diode|inv)} $master]} {
                lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc latest {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { late_arrival $pin }]
}

# The taps that the trunk script left, each with the clock of its pin. A
# net inside a trunk feeds the next buffer of it and is no tap.
proc find_taps {} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^clock_(tap|macro|gates)_.*_out$} [$net getName]]} continue
        set inner 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [regexp {^clock_(tap|macro|gates)_} [[$iterm getInst] getName]]} {
                set inner 1
            }
        }
        if {$inner} continue
        set feed $net
        while {![llength [$feed getBTerms]]} {
            set driver [[$feed getFirstOutput] getInst]
            set input [$driver findITerm [expr {[string match *dlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
            set feed [$input getNet]
        }
        dict set taps $net [[lindex [$feed getBTerms] 0] getName]
    }
    return $taps
}

# Padding. Delay cells go in front of a tap's driver while the latest
# register below it is early against the target; a cell that overshoots is
# taken out and a smaller one tried. The driver's size, then that of the
# last pad, trim what is left. Wires are estimated by tap_estimate.
proc remove_pad {driver} {
    set input [$driver findITerm A]
    set pad [[[$input getNet] getFirstOutput] getInst]
    set feed [[$pad findITerm A] getNet]
    set pad_net [$input getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
}

proc pads_of {tap} {
    set count 0
    set pin [[[$tap getFirstOutput] getInst] findITerm A]
    while {[set feed [[$pin getNet] getFirstOutput]] ne "NULL" && [string match *_pad* [[$feed getInst] getName]]} {
        incr count
        set pin [[$feed getInst] findITerm A]
    }
    return $count
}

# A tap back as the trunk script built it: no pads, and a driver of the
# trunk's own cell
proc strip_pads {tap} {
    set driver [[$tap getFirstOutput] getInst]
    while {[pads_of $tap]} {
        remove_pad $driver
    }
    $driver swapMaster [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
}

proc pad_tap {tap target} {
    set sinks [clock_sinks $tap]
    set driver [[$tap getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set place [list [microns $x] [microns $y]]
    set tolerance $::env(CLOCK_PAD_TOLERANCE)

    # a tap that the other taps' pads have made late gives back its pads
    while {[pads_of $tap] && [latest $sinks] > $target + $tolerance} {
        remove_pad $driver
        {*}$::tap_estimate
    }
    foreach master $::env(CLOCK_PAD_CELLS) {
        while {$target - [latest $sinks] > $tolerance} {
            insert_buffer -buffer_cell $master -load_pins [get_pins "[$driver getName]/A"] -location $place \
                -buffer_name [$driver getName]_pad -net_name [$driver getName]_pad_out
            {*}$::tap_estimate
            if {[latest $sinks] > $target} {
                remove_pad $driver
                {*}$::tap_estimate
                break
            }
        }
    }
    trim $driver $::env(CLOCK_TAP_DRIVERS) $target $sinks
    set feed [[[$driver findITerm A] getNet] getFirstOutput]
    if {$feed ne "NULL" && [string match *_pad* [[$feed getInst] getName]]} {
        trim [$feed getInst] $::env(CLOCK_PAD_TRIM) $target $sinks
    }
}

# The cell of one instance, from a list, that brings the latest sink closest
# to the target without passing it, and keeps the slew at the sinks within
# CLOCK_SINK_SLEW. Passing the target would make this tap the latest of its
# clock, and every other tap would be padded after it.
proc trim {inst masters target sinks} {
    set best {}
    foreach master [concat [[$inst getMaster] getName] $masters] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        {*}$::tap_estimate
        set late [latest $sinks]
        set slew [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin slew_max }]]
        set score [expr {$late > $target ? 1000.0 + $late : $target - $late}]
        if {$slew > $::env(CLOCK_SINK_SLEW)} {
            set score [expr {2000.0 + $slew}]
        }
        if {![llength $best] || $score < [lindex $best 0]} {
            set best [list $score $master]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    {*}$::tap_estimate
}

# Every tap of a clock is padded to the latest of them before padding, a
# memory's tap to macro_allowance ns less. Three rounds, since a pad changes
# the load on the trunk that feeds the others. The report has a line for
# each tap.
proc balance_taps {taps report} {
    set tap_latency {}
    set clock_latency {}
    dict for {tap clock} $taps {
        set latest_here [latest [clock_sinks $tap]]
        dict set tap_latency $tap $latest_here
        if {![dict exists $clock_latency $clock] || $latest_here > [dict get $clock_latency $clock]} {
            dict set clock_latency $clock $latest_here
        }
    }
    foreach round {1 2 3} {
        dict for {tap clock} $taps {
            set target [dict get $clock_latency $clock]
            if {[string match clock_macro_* [$tap getName]]} {
                set target [expr {$target - $::macro_allowance}]
            }
            pad_tap $tap $target
        }
    }
    set out [open $report w]
    dict for {tap clock} $taps {
        set sinks [clock_sinks $tap]
        puts $out [format "%-8s %-32s %5d sinks, latest %.3f ns, %d delay cells, %s, now %.3f" $clock [$tap getName] \
            [llength $sinks] [dict get $tap_latency $tap] [pads_of $tap] [[[[$tap getFirstOutput] getInst] getMaster] getName] [latest $sinks]]
    }
    close $out
}
