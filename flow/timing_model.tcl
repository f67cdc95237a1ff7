# Timing model of the routed block in functional mode at one corner. Only
# that corner is loaded, since with several the fast model takes the slow
# delays. The constraints have no driving cells, which would count into
# every arc.

source flow/views_setup.tcl
set corner $::env(VIEW_CORNER)
read_view_libraries $corner
read_db $flow_dir/final.odb

set ::clock_tree_built 1
read_sdc $views_dir/model_func.sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/$::env(TOP)_$corner.spef

set library $::env(TOP)_func_$corner
set path $views_dir/$library.lib
write_timing_model -library_name $library $path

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

set handle [open $path]
set text [read $handle]
close $handle
if {![regsub {(\n\s*cell \("[^"]+"\) \{\n(\s*))area : [-0-9.e+]+;} $text "\\1area : $area;\n\\2cell_leakage_power : $leakage;" text]} {
    error "no cell area in $path"
}
set handle [open $path w]
puts -nonewline $handle $text
close $handle
mark_generated $path flow/timing_model.tcl /* */
