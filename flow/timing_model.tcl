# Timing model of the routed block in functional mode at one corner. Only
# that corner is loaded, since with several the fast model takes the slow
# delays. The constraints have no driving cells, which would count into
# every arc.

source flow/views_setup.tcl
set corner $::env(VIEW_CORNER)
read_view_libraries $corner
read_db $layout_dir/final.odb

set ::clock_tree_built 1
read_sdc $views_dir/model_func.sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/$::env(TOP)_$corner.spef

set library $::env(TOP)_func_$corner
set path $views_dir/$library.lib
write_timing_model -library_name $library $path.raw

# Area of the die rather than of the placed cells, and the leakage of the
# whole block, which the written model leaves out
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
with_output_to_variable power {report_power -format json -digits 6}
if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-0-9.e+]+)} $power -> leakage]} {
    error "no total leakage in the power report"
}
set leakage [format %.3f [expr {$leakage * 1e9}]]

# The reset pins' budget ignores clock latency, but an arc written with the
# tree propagated is taken against the clock port, so it comes out early by
# the insertion delay. These pins get their arcs from a second model with
# ideal clocks, which gives the delay to the first flop plus its setup.
# An ideal clock has no transition, though, and the setup time of a reset
# synchronizer's first flop follows the slew at its clock pin (rst_cfg_n's
# arc came out 13 ps short at tt). Each clock keeps, as its ideal
# transition, the slowest slew at the clock pins of the flops that the
# reset pins reach.
set reset_ports [get_ports {rst_core_n rst_rx_n rst_mem_n rst_cfg_n}]
set clock_slews {}
foreach reset_path [find_timing_paths -from $reset_ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $reset_path endpoint]]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        foreach clock [get_property $clock_pin clocks] {
            set name [get_full_name $clock]
            set slew [get_property $clock_pin slew_max]
            if {![dict exists $clock_slews $name] || $slew > [dict get $clock_slews $name]} {
                dict set clock_slews $name $slew
            }
        }
    }
}
unset_propagated_clock [all_clocks]
dict for {name slew} $clock_slews {
    set_clock_transition $slew [get_clocks $name]
}
set ideal_path $views_dir/${library}_ideal.lib
write_timing_model -library_name $library $ideal_path
set handle [open $ideal_path]
set ideal [read $handle]
close $handle
file delete $ideal_path

proc group_range {text header} {
    set start [string first $header $text]
    if {$start < 0} {
        error "no $header in the timing model"
    }
    set depth 0
    for {set index [expr {$start + [string length $header] - 1}]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" {incr depth}
            "\}" {
                if {[incr depth -1] == 0} {
                    return [list $start $index]
                }
            }
        }
    }
    error "$header is not closed in the timing model"
}

# The model is edited from the raw file, so that a failed edit leaves no
# model for make to take as built
set handle [open $path.raw]
set text [read $handle]
close $handle
file delete $path.raw
if {![regsub {(\n\s*cell \("[^"]+"\) \{\n(\s*))area : [-0-9.e+]+;} $text "\\1area : $area;\n\\2cell_leakage_power : $leakage;" text]} {
    error "no cell area in $path"
}

# The two models number their tables apart, so the reset pins take theirs
# along under new names (reset_template_N), placed ahead of the cell
set used {}
foreach port {rst_core_n rst_rx_n rst_mem_n rst_cfg_n} {
    set header "pin(\"$port\") \{"
    set pin [string range $ideal {*}[group_range $ideal $header]]
    foreach template [regexp -all -inline {template_[0-9]+} $pin] {
        dict set used $template 1
    }
    set text [string replace $text {*}[group_range $text $header] [string map {(template_ (reset_template_} $pin]]
}
set tables ""
foreach template [dict keys $used] {
    set table [string range $ideal {*}[group_range $ideal "lu_table_template($template) \{"]]
    append tables "  [string map [list ($template) (reset_$template)] $table]\n"
}
if {![regexp -indices {\n\s*cell \("[^"]+"\) \{} $text cell]} {
    error "no cell in $path"
}
set at [expr {[lindex $cell 0] + 1}]
set text "[string range $text 0 $at-1]$tables[string range $text $at end]"

set handle [open $path w]
puts -nonewline $handle $text
close $handle
mark_generated $path flow/timing_model.tcl /* */
