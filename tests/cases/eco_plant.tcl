# Planted misses on a copy of the routed block, for a test of flow/eco.tcl.
# The cells of the worst setup path are made smaller, the hold buffers of
# the nearest hold paths are taken out, the drivers of the largest signal
# nets become buf_1, and the clock buffer with the most loads clkbuf_1.
# Run with FLOW_DIR set to a scratch folder that holds a copy of route.odb.

set ::clock_tree_built 1
source flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach {corner side} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$side.calibre
    write_spef $flow_dir/plant_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/plant_$corner.spef
}

proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_property $point pin] instance]]]
        if {$inst ne "NULL" && $inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}

# A smaller cell of the same kind, never wider, so that the place stays legal
set planted {}
proc plant {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$master getName] eq [[$inst getMaster] getName]} return
    if {[$master getWidth] > [[$inst getMaster] getWidth]} return
    puts "Plant: [$inst getName] [[$inst getMaster] getName] to $master_name"
    $inst swapMaster $master
    lappend ::planted $inst
}

# Setup: the worst path at the slow corner
set worst [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
foreach inst [path_cells $worst] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(sky130_fd_sc_hd__(?:[a-z0-9]+))_(\d+)$} $name -> family size] && ![string match *df* $family] && $size > 1} {
        plant $inst ${family}_1
    }
}

# Hold: the hold buffers on the five nearest hold paths at the fast corner
# that have any are taken out, their loads joined to their inputs
set hold_cells {}
set paths 0
foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 500 -endpoint_path_count 1] {
    set cells [lsearch -all -inline -glob [lmap inst [path_cells $path] { $inst getName }] hold*]
    if {![llength $cells]} continue
    lappend hold_cells {*}$cells
    if {[incr paths] == 5} break
}
set touched_nets {}
foreach name [lsort -unique $hold_cells] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    puts "Plant: $name [[$inst getMaster] getName] taken out"
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend touched_nets $input
}

# Slew: the three signal nets with the most loads behind a buf_8 or buf_16
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__buf_(8|16)$} [[[$driver getInst] getMaster] getName]]} continue
    lappend candidates [list [llength [$net getITerms]] [$driver getInst]]
}
foreach candidate [lrange [lsort -integer -decreasing -index 0 $candidates] 0 2] {
    plant [lindex $candidate 1] sky130_fd_sc_hd__buf_1
}

# Clock slew: the clock buffer with the most loads becomes clkbuf_1
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_(4|8|16)$} [[[$driver getInst] getMaster] getName]]} continue
    lappend candidates [list [llength [$net getITerms]] [$driver getInst]]
}
plant [lindex [lsort -integer -decreasing -index 0 $candidates] 0 1] sky130_fd_sc_hd__clkbuf_1

# The planted cells' nets routed again
remove_fillers
global_route -start_incremental
foreach inst $planted {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched_nets $net
        }
    }
}
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/plant_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
puts "Plant: [llength $planted] cells made smaller, [llength [lsort -unique $hold_cells]] hold buffers taken out"

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
write_verilog $flow_dir/route.v
