# Placement, repair and the checks that stop the flow

source flow/setup.tcl
set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2, so it gets a site of room each side
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Global placement with a high target density, so that each unit stays
# compact beside its macros instead of spreading over the empty core
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
write_db $flow_dir/global.odb
write_def $flow_dir/global.def

# Port buffers, then slew, load and fanout repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports
repair_tie_fanout -separation 2 $::env(TIE_CELL)/LO
repair_tie_fanout -separation 2 $::env(TIE_CELL)/HI

# Spare groups
source flow/spares.tcl
add_spare_groups $flow_dir/spare_plan.txt

# Legal placement
detailed_placement
fix_spares
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Timing at ss with ideal clocks: each clock's worst setup and hold, and the
# worst path of each one-cycle loop of the decoders
set report [open $flow_dir/place_timing.txt w]
foreach clock_name {clk_core clk_rx clk_mem clk_cfg} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_group $clock_name -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $report "$clock_name [expr {$delay eq "max" ? "setup" : "hold"}] $slack"
    }
}
puts $report "tns [format %.3f [total_negative_slack -max]]"
close $report
report_checks -path_delay max -group_path_count 3 -format end
report_tns
report_worst_slack -max
report_worst_slack -min
foreach loop {LOOP_RECONSTRUCTION LOOP_RATE_CONTROL} {
    set launch [get_pins -quiet $::env($loop)/CLK]
    set capture [get_pins -quiet $::env($loop)/D]
    if {[llength $launch] && [llength $capture]} {
        puts "Loop $loop"
        report_checks -path_delay max -from $launch -to $capture -fields {fanout cap slew}
    }
}
set gate_enables [get_pins -quiet u_clock_control.*u_gate_*.u_cell/GATE]
if {[llength $gate_enables]} {
    puts "Regional gate enables"
    report_checks -path_delay max -to $gate_enables -group_path_count 4 -format end
}
report_design_area

# Gates of the flow: every endpoint constrained, macros legal, supplies joined
check_setup -verbose
with_output_to_variable setup_text { check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
if {[string length [string trim $setup_text]]} {
    puts $setup_text
    error "Placement: check_setup is not clean"
}
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "Placement: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "Placement: macro $name leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "Placement: macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $macro_boxes {
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "Placement: macro $name overlaps $other"
        }
    }
    lappend macro_boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "Placement: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VPWR
check_power_grid -net VGND

write_dont_touch $flow_dir/place_dont_touch.txt
write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
