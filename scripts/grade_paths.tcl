# Setup paths of a routed layout at one speed grade, in mode func on sign-off's
# parasitics, hold at the fast corner, or chosen paths again with pin loads alone

set kit $::env(KIT)
set corner $::env(GRADE_CORNER)
set check $::env(GRADE_CHECK)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60.lib tt sky130_fd_sc_hd__tt_025C_1v80.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Design
read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef
if {[info exists ::env(GRADE_DEF)]} {
    read_def $::env(GRADE_DEF)
} else {
    read_verilog $::env(GRADE_NETLIST)
    link_design $::env(TOP)
}

# The SDC's port budgets count from the mean clock arrival, so the
# parasitics go in first. A load that the SDC sets after them is only timed
# right once they are read again. Without them every net carries its pins'
# load alone.
set ::clock_tree_built 1
if {$check eq "bare"} {
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
} else {
    read_spef $::env(GRADE_SPEF)
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(GRADE_SPEF)
}

set out [open $::env(GRADE_OUT) w]
proc emit {args} {
    puts $::out [join $args \t]
}
proc ns {value} {
    format %.3f [expr {$value * 1e9}]
}
emit grade $::env(SPEED_GRADE) [ns [[get_clocks clk_core] period]] $corner $check

# Drivers without parasitics. Unused outputs (a full adder's spare carry,
# an input port that drives nothing) have none and are harmless, while a
# driver with loads means that the SPEF is not this layout's.
if {$check ne "bare"} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [$pin net]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "unannotated driver $name not found"
        }
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unannotated
        }
    }
    emit unannotated $unannotated
}

# One record for a path: slack, check, group, start and end pins, the clock
# arrival at the launching and the capturing pin, reconvergence credit,
# cells in the data path and how many of them only buffer, the data delay
# split into cells and wires, the adder cells and their delay, clock to
# output and the setup time. Consecutive points on one instance are a cell
# arc, on two instances a wire.
proc launch_clock {path_end} {
    set start [$path_end startpoint]
    if {[get_property $start is_port] || [$path_end path_group_name] eq "path delay"} {
        return {}
    }
    set arrival [[lindex [$path_end points] 0] arrival]
    foreach edge [get_timing_edges -to $start] {
        if {![string match "*Clk to Q*" [$edge role]]} continue
        set clock_pin [$edge from_pin]
        lassign [[$path_end source_clk] waveform] rise fall
        set late_rise [expr {[get_property $clock_pin arrival_max_rise] * 1e-9}]
        set late_fall [expr {[get_property $clock_pin arrival_max_fall] * 1e-9}]
        # A memory launches read data on the falling edge: take the latest
        # clock arrival that still comes before the data
        if {$late_fall <= $arrival && $late_fall > $late_rise} {
            return [list $late_fall [expr {$late_fall - $fall}]]
        }
        return [list $late_rise [expr {$late_rise - $rise}]]
    }
    return {}
}
proc path_record {kind key path_end} {
    if {$path_end eq ""} {
        emit path $kind $key none
        return
    }
    set launch [launch_clock $path_end]
    set points [$path_end points]
    set cells 0.0
    set wires 0.0
    set depth 0
    set buffers 0
    set adders 0
    set adder_delay 0.0
    set previous ""
    set pins {}
    foreach point $points {
        set pin [$point pin]
        lappend pins "[get_full_name $pin] [$point edge]"
        set instance [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
        if {$previous ne ""} {
            lassign $previous previous_instance previous_arrival
            set delay [expr {[$point arrival] - $previous_arrival}]
            if {$instance ne "" && $instance eq $previous_instance} {
                set cells [expr {$cells + $delay}]
                incr depth
                set master [get_property [get_cells $instance] ref_name]
                if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} {
                    incr buffers
                }
                if {[regexp {__(fa|ha)_} $master]} {
                    incr adders
                    set adder_delay [expr {$adder_delay + $delay}]
                }
            } else {
                set wires [expr {$wires + $delay}]
            }
        }
        set previous [list $instance [$point arrival]]
    }
    set group [$path_end path_group_name]
    set capture -
    set clock_to_output -
    if {[llength $launch]} {
        lassign $launch clock_arrival latency
        set clock_to_output [expr {[[lindex $points 0] arrival] - $clock_arrival}]
        set cells [expr {$cells + $clock_to_output}]
        set clock_to_output [ns $clock_to_output]
        set capture [ns [$path_end target_clk_delay]]
        set launch [ns $latency]
    } else {
        set launch -
    }
    emit path $kind $key [ns [$path_end slack]] [$path_end check_role] [regsub -all { } $group -] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] \
        $launch $capture [ns [$path_end crpr]] $depth $buffers [ns $cells] [ns $wires] \
        $adders [ns $adder_delay] $clock_to_output [ns [$path_end margin]]
    emit pins $kind $key {*}$pins
}
proc worst {args} {
    set found ""
    foreach path_end [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$found eq "" || [$path_end slack] < [$found slack]} {
            set found $path_end
        }
    }
    return $found
}

# Hold at the fast corner: worst, total and count only
if {$check eq "hold"} {
    set failing [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set path_end [worst -path_delay min]
    emit hold [ns [$path_end slack]] [ns [sta::total_negative_slack_cmd min]] [llength $failing] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]
    emit end
    close $out
    exit
}

# Chosen paths again, pin by pin and edge by edge, for the share of their
# data delay that the wires add
if {$check eq "bare"} {
    set requests [open $::env(GRADE_PATHS)]
    while {[gets $requests line] >= 0} {
        set pins [lassign [split $line \t] kind key]
        lassign [lindex $pins 0] start
        lassign [lindex $pins end] end end_edge
        set from [get_ports -quiet $start]
        if {![llength $from]} {
            set from [get_cells -of_objects [get_pins $start]]
        }
        set through {}
        foreach point [lrange $pins 1 end-1] {
            lassign $point pin edge
            lappend through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins $pin]
        }
        set to [get_ports -quiet $end]
        if {![llength $to]} {
            set to [get_pins $end]
        }
        set to_edge [expr {$end_edge eq "^" ? "-rise_to" : "-fall_to"}]
        path_record $kind $key [worst -path_delay max -from $from {*}$through $to_edge $to]
    }
    close $requests
    emit end
    close $out
    exit
}

# Whole block, and each clock's own group
emit total [ns [sta::worst_slack_cmd max]] [ns [sta::total_negative_slack_cmd max]]
foreach clock {clk_core clk_rx clk_mem clk_cfg} {
    path_record group $clock [worst -path_delay max -path_group $clock]
}
path_record group all [worst -path_delay max]

# Every failing endpoint, its worst path only
set index 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    path_record failing [incr index] $path_end
}

# Decoder loops. Resets aside, the worst path into each loop's registers
# and the worst that starts there too, each decoder apart.
set registers [all_registers -cells]
set decoders {}
foreach {loop pattern} [list reconstruction $::env(LOOP_RECONSTRUCTION) rate_control $::env(LOOP_RATE_CONTROL) history *u_color_history*] {
    foreach cell $registers {
        set name [get_full_name $cell]
        if {[string match $pattern $name] && [regexp {^g_decoder\[(\d+)\]\.} $name -> decoder]} {
            lappend loop_cells($decoder,$loop) $cell
            if {$decoder ni $decoders} {
                lappend decoders $decoder
            }
        }
    }
}
set decoders [lsort -integer $decoders]
if {![llength $decoders]} {
    error "no loop registers"
}
foreach decoder $decoders {
    foreach loop {reconstruction rate_control} {
        if {![info exists loop_cells($decoder,$loop)]} {
            error "no $loop registers in decoder $decoder"
        }
        set cells $loop_cells($decoder,$loop)
        path_record loop $decoder/$loop/into [worst -path_delay max -path_group clk_core -to $cells]
        path_record loop $decoder/$loop/closed [worst -path_delay max -path_group clk_core -from $cells -to $cells]
    }
}

# Clock arrival over each decoder core's lane and history registers, with
# the tap that each one hangs from. The walk goes up the tree through
# buffers and leaf gates to a net that the trunk script named as a tap.
proc tap_of {pin} {
    global tap_cache
    set net [get_nets -of_objects $pin]
    set seen {}
    while {1} {
        set name [get_full_name $net]
        if {[info exists tap_cache($name)]} {
            set tap $tap_cache($name)
            break
        }
        lappend seen $name
        if {[regexp {^clock_(tap|macro|gates)_.*_out$} $name]} {
            set tap $name
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            set tap none
            break
        }
        set feed ""
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                set feed $input
            }
        }
        if {$feed eq ""} {
            set tap none
            break
        }
        set net [get_nets -of_objects $feed]
    }
    foreach name $seen {
        set tap_cache($name) $tap
    }
    return $tap
}
foreach decoder $decoders {
    set taps {}
    foreach loop {reconstruction history} {
        foreach cell $loop_cells($decoder,$loop) {
            set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
            set late [get_property $clock_pin arrival_max_rise]
            dict lappend taps [tap_of $clock_pin] $late
        }
    }
    dict for {tap arrivals} $taps {
        set arrivals [lsort -real $arrivals]
        emit tap $decoder $tap [llength $arrivals] [format %.3f [lindex $arrivals 0]] [format %.3f [lindex $arrivals end]]
    }
}

# Regional gate enables, from any register
foreach cell [get_cells -filter "ref_name =~ *dlclkp*" u_clock_control.*u_gate_*] {
    set gate [get_full_name $cell]
    path_record gate $gate [worst -path_delay max -to [get_pins $gate/GATE]]
}

emit end
close $out
