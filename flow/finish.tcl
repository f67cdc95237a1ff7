# Extracted timing of the routed block at both corners, and its final views

set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The kit's extraction rules and cut resistances: the max set for the slow
# corner, the min set for the fast one, each written to its own SPEF and
# read back
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach {corner side} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$side.calibre
    write_spef $flow_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}

set report [open $flow_dir/final_timing.txt w]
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
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The same limits with the scan ports' case analysis lifted, since sign-off
# holds the nets that it makes constant to them as well
set held_ports [get_ports {scan_en scan_mode scan_in[*]}]
unset_case_analysis $held_ports
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 $held_ports
report_design_area

# Spare cells keep their supplies, and their dont_touch list goes out
source flow/spares.tcl
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "Finish: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
write_dont_touch $flow_dir/final_dont_touch.txt

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
