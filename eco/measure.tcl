# Loads, slews and slack around the release 1.4 change on one routed
# layout, at one corner and grade: the nets that the change taps or adds,
# the paths through them and the pins that it moves

set kit $::env(KIT)
set corner $::env(MEASURE_CORNER)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)
read_def $::env(MEASURE_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MEASURE_SPEF)

set out [open $::env(MEASURE_OUT) w]
puts $out "# grade $::env(SPEED_GRADE) corner $corner layout $::env(MEASURE_DEF) parasitics $::env(MEASURE_SPEF)"
set delay [expr {$corner eq "ss" ? "max" : "min"}]

proc worst_slack {args} {
    set paths [find_timing_paths -path_delay $::delay {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Nets and moved pins from the plan. A net of the change that this layout
# lacks is left out and said so.
set nets {}
set moved {}
set handle [open $::env(ECO_DIR)/plan.txt]
while {[gets $handle line] >= 0} {
    set words [split $line]
    switch -- [lindex $words 0] {
        literal { lappend nets [lindex $words 2] }
        use { lappend nets eco_[lindex $words 4] }
        move { lappend moved "[lindex $words 1]/[lindex $words 2]" }
    }
}
close $handle

foreach name [lsort -unique $nets] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $out "net $name absent"
        continue
    }
    set pins [get_pins -of_objects $net]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set slew 0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    with_output_to_variable report {report_net -digits 4 $name}
    if {![regexp {Total capacitance: ([0-9.]+)} $report -> capacitance]} {
        error "measure: no capacitance for $name"
    }
    puts $out "net $name loads [expr {[llength $pins] - 1}] capacitance_pf $capacitance slew_ns [format %.3f $slew] through_slack_ns [worst_slack -through $driver]"
}
foreach name [lsort -unique $moved] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "measure: no pin $name"
    }
    puts $out "pin $name net [get_full_name [get_nets -of_objects $pin]] slack_ns [worst_slack -to $pin]"
}
puts $out end
close $out
