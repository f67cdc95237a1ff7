# Constraints of one mode as the routed block reads them, every helper
# resolved. The three corners are loaded, so that a budget taken at the mean
# clock arrival names the register nearest that mean at all of them.

source flow/views_setup.tcl
read_view_libraries {ss tt ff}
read_db $layout_dir/final.odb

set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {ss tt ff} {
    read_spef -corner $corner $views_dir/$::env(TOP)_$corner.spef
}

set path $views_dir/$::env(TOP)_$mode.sdc
write_sdc $path
mark_generated $path flow/sdc_view.tcl #
