# Slack, clock arrival, free sites and net names around the status counters of a routed layout, at one corner

set kit $::env(KIT)
set corner $::env(MEASURE_CORNER)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
set check [dict get {ss setup ff hold} $corner]

# Design
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)
read_def $::env(MEASURE_DEF)

# The SDC's port budgets count from the mean clock arrival, so the
# parasitics go in before it and again after it
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MEASURE_SPEF)

set out [open $::env(MEASURE_OUT) w]
proc emit {args} {
    puts $::out [join $args]
}
proc ns {value} {
    format %.3f [expr {$value * 1e9}]
}
set period [format %.3f [get_property [get_clocks clk_core] period]]
emit "Grade $::env(SPEED_GRADE) MHz (clk_core $period ns), corner [file rootname [dict get $libraries $corner]], mode func, $check"
emit "Layout $::env(MEASURE_DEF)"
emit "Parasitics $::env(MEASURE_SPEF)"

# A driver with loads but no parasitics means that the SPEF is not this
# layout's, so the session stops
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [$pin net]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "driver $name has loads and no parasitics"
    }
}

# Registers by RTL name. The synthesized name adds a suffix after '$' to
# the register's name, which is dropped before the match.
set register_names {}
foreach cell [all_registers -cells] {
    lappend register_names [regsub {\$.*$} [get_full_name $cell] {}] $cell
}
proc registers {args} {
    set found {}
    foreach pattern $args {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched 0
        foreach {name cell} $::register_names {
            if {[string match $glob $name]} {
                lappend found [list $name $cell]
                incr matched
            }
        }
        if {!$matched} {
            error "no register matches $pattern"
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
proc cell_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no pin $name"
}
proc pins_of {cells name} {
    set pins {}
    foreach cell $cells {
        lappend pins [cell_pin $cell $name]
    }
    return $pins
}

# Cell groups
set groups [dict create \
    access_valid [registers u_config_registers.access_valid] \
    access_request [registers u_config_registers.access_write {u_config_registers.access_address[*]}] \
    pulses [registers u_chunk_parser.drop_pulse u_chunk_parser.tag_error_pulse] \
    drop_count [registers {u_config_registers.drop_count[*]}] \
    tag_error_count [registers {u_config_registers.tag_error_count[*]}] \
    words [registers {u_ring_node.u_response_fifo.g_entry[*].entry_data[*]}] \
    word_bit_0 [registers {u_ring_node.u_response_fifo.g_entry[*].entry_data[0]}] \
    word_bit_1 [registers {u_ring_node.u_response_fifo.g_entry[*].entry_data[1]}]]
proc clock_gates {pattern} {
    set cells [get_cells -quiet -filter "ref_name =~ *dlclkp*" $pattern]
    if {![llength $cells]} {
        error "no clock gate matches $pattern"
    }
    return $cells
}
dict set groups drop_gate [clock_gates u_config_registers.u_drop_gate.u_cell]
dict set groups tag_gate [clock_gates u_config_registers.u_tag_gate.u_cell]
set gates [concat [dict get $groups drop_gate] [dict get $groups tag_gate]]
set access [concat [dict get $groups access_valid] [dict get $groups access_request]]
set counters [concat [dict get $groups drop_count] [dict get $groups tag_error_count]]

# Paths that the change touches: name, launching cells, capturing pins. The
# captured request reaches neither the counters nor their gates before the
# change, so the write decode into the decoder registers' own gates stands
# in for the new clear decode.
set path_groups [list \
    access-counters $access [pins_of $counters D] \
    access-gates $access [pins_of $gates GATE] \
    access-words $access [pins_of [dict get $groups words] D] \
    access-write-gates $access [pins_of [clock_gates u_config_registers.g_decoder*.u_cell] GATE] \
    pulses-counters [dict get $groups pulses] [pins_of $counters D] \
    pulses-gates [dict get $groups pulses] [pins_of $gates GATE] \
    counters-counters $counters [pins_of $counters D] \
    counters-words $counters [pins_of [dict get $groups words] D]]

# Slack by path group, worst first, one path for each endpoint
set path_count 5
set delay [dict get {setup max hold min} $check]
set arrival [dict get {setup arrival_max_rise hold arrival_min_rise} $check]
proc clock_arrival {cell {arrival ""}} {
    if {$arrival eq ""} {
        set arrival $::arrival
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {![llength $clock_pin]} {
        set clock_pin [cell_pin $cell CLK]
    }
    format %.3f [get_property [lindex $clock_pin 0] $arrival]
}
proc short_name {pin} {
    regsub -all {\$[^/]*} [get_full_name $pin] {}
}
emit ""
emit "Slack ($check, $path_count worst endpoints of each group, ns). Launch is the clock arrival at the launching"
emit "register, capture the capturing clock's delay as the check takes it, late for hold and early for setup."
emit [format "%-18s %8s %8s %8s  %-48s %s" group slack launch capture start end]
set worst_paths {}
foreach {name from to} $path_groups {
    set ends [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count $path_count -endpoint_path_count 1]
    set ends [lsort -command {apply {{first second} {expr {[$first slack] < [$second slack] ? -1 : 1}}}} $ends]
    if {![llength $ends]} {
        emit [format "%-18s %8s" $name none]
        continue
    }
    foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
        set start [$path_end startpoint]
        set launch [clock_arrival [get_cells -of_objects $start]]
        emit [format "%-18s %8s %8s %8s  %-48s %s" $name [ns [$path_end slack]] $launch [ns [$path_end target_clk_delay]] \
            [short_name $start] [short_name [$path_end endpoint]]]
    }
    lappend worst_paths $name [lindex $ends 0]
}

# Worst path of each group, point by point
foreach {name path_end} $worst_paths {
    emit ""
    emit "Worst $name path: [ns [$path_end slack]] ns ([$path_end check_role], group [$path_end path_group_name])"
    set previous ""
    foreach point [$path_end points] {
        set pin [$point pin]
        set master [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
        set step [expr {$previous eq "" ? 0.0 : [$point arrival] - $previous}]
        emit [format "  %8s %8s  %-56s %s %s" [ns $step] [ns [$point arrival]] [short_name $pin] [$point edge] [regsub {^sky130_fd_sc_hd__} $master {}]]
        set previous [$point arrival]
    }
}

# Clock arrival over each group's clock pins. The counters and the FIFO
# words hang from leaf gates, and the captured request and the pulses from
# the ungated tree or their own gates.
emit ""
emit "Clock arrival at the clock pins, early and late with the derates (ns)"
emit [format "%-18s %6s %8s %8s %8s %8s" group pins {early lo} {early hi} {late lo} {late hi}]
dict for {name cells} $groups {
    set row {}
    foreach arrival {arrival_min_rise arrival_max_rise} {
        set arrivals [lsort -real [lmap cell $cells {clock_arrival $cell $arrival}]]
        lappend row [lindex $arrivals 0] [lindex $arrivals end]
    }
    emit [format "%-18s %6d %8s %8s %8s %8s" $name [llength $cells] {*}$row]
}

emit end
close $out

# Names and free sites depend on neither grade nor corner, so one session
# of the set writes them
if {![info exists ::env(MEASURE_LAYOUT_OUT)]} {
    exit
}
set out [open $::env(MEASURE_LAYOUT_OUT) w]
emit "Layout $::env(MEASURE_DEF)"

# Buffer walk. Buffers, delay cells and inverters pass a net on, any other
# cell is logic. Timing repair leaves inverter pairs in place of buffers, so
# inverters are followed too and counted apart. Antenna diodes are loads
# that do nothing.
proc is_buffer {cell} {
    regexp {__(buf|bufbuf|clkbuf)_[0-9]+$|__(dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} [get_property $cell ref_name]
}
proc is_inverter {cell} {
    regexp {__(inv|clkinv|clkinvlp)_[0-9]+$} [get_property $cell ref_name]
}
proc is_repeater {cell} {
    expr {[is_buffer $cell] || [is_inverter $cell]}
}
proc master_of {cell} {
    regsub {^sky130_fd_sc_hd__} [get_property $cell ref_name] {}
}
proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        error "[get_full_name $pin] is not connected"
    }
    return $net
}
proc driver_of {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "net [get_full_name $net] has [llength $driver] drivers"
    }
    return $driver
}
proc loads_of {net} {
    get_pins -quiet -of_objects $net -filter "direction == input"
}
proc pin_text {pin} {
    return "[short_name $pin] ([master_of [get_cells -of_objects $pin]])"
}
# Loads at the ends of a repeater tree, as pin and the repeaters passed
proc tree_loads {net {path {}}} {
    set found {}
    foreach pin [loads_of $net] {
        set cell [get_cells -of_objects $pin]
        if {[is_repeater $cell]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend found {*}[tree_loads [net_of $output] [concat $path [list $cell]]]
        } else {
            lappend found [list $pin $path]
        }
    }
    return $found
}

# Names as the netlist has them, one example of each group
emit ""
emit "Names (first register of each group: instance, Q net, D net)"
dict for {name cells} $groups {
    set cell [lindex $cells 0]
    set output [expr {[string match *_gate $name] ? "GCLK" : "Q"}]
    set input [expr {[string match *_gate $name] ? "GATE" : "D"}]
    emit "  $name: [get_full_name $cell] ([get_property $cell ref_name]), $output net [get_full_name [net_of [cell_pin $cell $output]]], $input net [get_full_name [net_of [cell_pin $cell $input]]]"
}
set renamed 0
foreach cell [concat $access $counters [dict get $groups pulses] [dict get $groups words]] {
    if {[get_full_name [net_of [cell_pin $cell Q]]] ne [regsub {\$.*$} [get_full_name $cell] {}]} {
        incr renamed
    }
}
emit "  registers whose Q net does not carry the register's name: $renamed"

# Response FIFO bits 0 and 1: each entry's D net back through repeaters to
# the first logic driver, and what else that driver feeds
set root_drivers {}
foreach bit {0 1} {
    emit ""
    emit "Response FIFO bit $bit, D net of each entry back to its first logic driver"
    set roots {}
    set words_here [dict get $groups word_bit_$bit]
    foreach cell $words_here {
        set net [net_of [cell_pin $cell D]]
        set chain [get_full_name $net]
        set first_buffer ""
        set inversions 0
        while {1} {
            set driver [driver_of $net]
            set driver_cell [get_cells -of_objects $driver]
            if {$first_buffer eq "" && ![is_buffer $driver_cell]} {
                set first_buffer $driver
            }
            if {![is_repeater $driver_cell]} break
            incr inversions [is_inverter $driver_cell]
            set net [net_of [get_pins -of_objects $driver_cell -filter "direction == input"]]
            append chain " < [master_of $driver_cell] < [get_full_name $net]"
        }
        lappend roots [get_full_name $net]
        dict lappend root_drivers $bit $driver_cell
        emit "  [short_name $cell]: $chain"
        emit "    first driver past buffers and delay cells [pin_text $first_buffer], first logic driver [pin_text $driver], $inversions inversions"
    }
    set roots [lsort -unique $roots]
    emit "  root nets: [llength $roots] ([join $roots {, }])"
    foreach root $roots {
        set net [get_nets $root]
        set direct [loads_of $net]
        set ends [tree_loads $net]
        set outside {}
        foreach load $ends {
            set cell [get_cells -of_objects [lindex $load 0]]
            if {$cell ni $words_here && ![string match *__diode_* [get_property $cell ref_name]]} {
                lappend outside [pin_text [lindex $load 0]]
            }
        }
        emit "  $root: [llength $direct] loads on the net, [llength $ends] at the ends of its repeater tree, [llength $outside] outside the FIFO bit"
        foreach text $outside {
            emit "    outside: $text"
        }
    }
}

# Captured address bits 1 and 2: every load of the Q net, and the scan
# inputs among them directly or through repeaters
foreach bit {1 2} {
    set cell [registers "u_config_registers.access_address\[$bit\]"]
    set net [net_of [cell_pin $cell Q]]
    set direct [loads_of $net]
    emit ""
    emit "Q net [get_full_name $net]: [llength $direct] loads"
    foreach load [tree_loads $net] {
        lassign $load pin path
        set kind [expr {[get_property $pin lib_pin_name] eq "SCD" ? "scan" : "logic"}]
        if {[string match *__diode_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set kind diode
        }
        set via [expr {[llength $path] ? "through [join [lmap repeater $path {format "%s (%s)" [get_full_name $repeater] [master_of $repeater]}] {, }]" : "direct"}]
        emit "  $kind [pin_text $pin] $via"
    }
}

# Free sites around each group. A site is free where only filler and decap
# cells cover it; taps, diodes and every other cell hold theirs. Soft
# placement blockages are not taken out.
set block [ord::get_db_block]
set units [$block getDefUnits]
set radii {10 20 40}
set reach [expr {[lindex $radii end] * $units}]
set layout_groups [dict create \
    drop_count [dict get $groups drop_count] \
    tag_error_count [dict get $groups tag_error_count] \
    drop_gate [dict get $groups drop_gate] \
    tag_gate [dict get $groups tag_gate] \
    access $access \
    word_bit_0 [dict get $groups word_bit_0] \
    word_bit_1 [dict get $groups word_bit_1]]
proc d_drivers {cells} {
    set drivers {}
    foreach cell $cells {
        lappend drivers [get_cells -of_objects [driver_of [net_of [cell_pin $cell D]]]]
    }
    lsort -unique $drivers
}
foreach name {drop_count tag_error_count} {
    dict set layout_groups ${name}_d_drivers [d_drivers [dict get $groups $name]]
}
foreach name {drop_gate tag_gate} {
    dict set layout_groups ${name}_enable_driver [get_cells -of_objects [driver_of [net_of [cell_pin [dict get $groups $name] GATE]]]]
}
foreach bit {0 1} {
    dict set layout_groups word_bit_${bit}_d_driver [d_drivers [dict get $groups word_bit_$bit]]
    dict set layout_groups word_bit_${bit}_logic_driver [lsort -unique [dict get $root_drivers $bit]]
}

set centres {}
emit ""
emit "Cell groups (um): bounding box and centroid of the cell centres"
emit [format "%-28s %5s %30s %18s" group cells box centroid]
dict for {name cells} $layout_groups {
    set x_sum 0.0
    set y_sum 0.0
    set box {}
    foreach cell $cells {
        set bounds [[$block findInst [get_full_name $cell]] getBBox]
        set x [expr {([$bounds xMin] + [$bounds xMax]) / 2.0}]
        set y [expr {([$bounds yMin] + [$bounds yMax]) / 2.0}]
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        if {![llength $box]} {
            set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
                [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
        }
    }
    set centre [list [expr {$x_sum / [llength $cells]}] [expr {$y_sum / [llength $cells]}]]
    dict set centres $name $centre
    emit [format "%-28s %5d %30s %18s" $name [llength $cells] \
        "([join [lmap value [lrange $box 0 1] {format %.1f [expr {$value / double($units)}]}] {, }]) ([join [lmap value [lrange $box 2 3] {format %.1f [expr {$value / double($units)}]}] {, }])" \
        "([join [lmap value $centre {format %.1f [expr {$value / double($units)}]}] {, }])"]
}

# Sites held by any cell other than filler and decap, and sites that no cell
# covers at all (none in a filled layout)
set windows {}
dict for {name centre} $centres {
    lassign $centre x y
    lappend windows [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
}
proc in_windows {x0 y0 x1 y1} {
    foreach {left bottom right top} $::windows {
        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
            return 1
        }
    }
    return 0
}
set rows {}
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[in_windows [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
        lassign [$row getOrigin] row_x row_y
        lappend rows [list $row_x $row_y [$row getSpacing] [$row getSiteCount] [expr {[$bounds yMax] - [$bounds yMin]}]]
    }
}
proc mark {array_name x0 y0 x1 y1} {
    upvar $array_name sites
    foreach row $::rows {
        lassign $row row_x row_y spacing count height
        if {$y1 <= $row_y || $y0 >= $row_y + $height} continue
        set first [expr {max(0, ($x0 - $row_x) / $spacing)}]
        set last [expr {min($count - 1, ($x1 - $row_x - 1) / $spacing)}]
        for {set site $first} {$site <= $last} {incr site} {
            set sites($row_y,$site) 1
        }
    }
}
array set held {}
array set covered {}
foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    set x0 [$bounds xMin]
    set y0 [$bounds yMin]
    set x1 [$bounds xMax]
    set y1 [$bounds yMax]
    if {![in_windows $x0 $y0 $x1 $y1]} continue
    mark covered $x0 $y0 $x1 $y1
    if {![regexp {__(fill|decap)_[0-9]+$} [[$inst getMaster] getName]]} {
        mark held $x0 $y0 $x1 $y1
    }
}

set site_width [format %.2f [expr {[lindex $rows 0 2] / double($units)}]]
emit ""
emit "Free sites ($site_width um each) within a distance of each centroid, and sites with no cell"
emit [format "%-28s %8s %8s %8s %8s" group {*}[lmap radius $radii {format "%d um" $radius}] empty]
dict for {name centre} $centres {
    lassign $centre x y
    set free [lrepeat [llength $radii] 0]
    set empty 0
    foreach row $rows {
        lassign $row row_x row_y spacing count height
        set centre_y [expr {$row_y + $height / 2.0}]
        if {abs($centre_y - $y) > $reach} continue
        set first [expr {max(0, int(($x - $reach - $row_x) / $spacing))}]
        set last [expr {min($count - 1, int(($x + $reach - $row_x) / $spacing))}]
        for {set site $first} {$site <= $last} {incr site} {
            set distance [expr {hypot($row_x + ($site + 0.5) * $spacing - $x, $centre_y - $y)}]
            if {$distance > $reach || [info exists held($row_y,$site)]} continue
            if {![info exists covered($row_y,$site)]} {
                incr empty
            }
            for {set index 0} {$index < [llength $radii]} {incr index} {
                if {$distance <= [lindex $radii $index] * $units} {
                    lset free $index [expr {[lindex $free $index] + 1}]
                }
            }
        }
    }
    emit [format "%-28s %8d %8d %8d %8d" $name {*}$free $empty]
}

emit end
close $out
