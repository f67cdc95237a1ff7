# Routing of the ECO's changed nets alone, on the frozen block's DEF. Every
# other net is held as special wiring, so that the router cannot move it to
# make way; the netlist change is made inside an incremental session, so that
# the changed nets keep what is left of their wires; and only the changed
# nets' wiring goes back into the patched DEF.

set kit $::env(KIT)
set eco_dir $::env(ECO_DIR)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/final.def
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set changed {}
set handle [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    if {[$block findNet $name] eq "NULL" && ![string match eco_* $name]} {
        error "ECO route: no net $name"
    }
    dict set changed $name 1
}
close $handle

# Held nets: each wire shape becomes a special box of the same net
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::delete_dbShape $shape
        odb::delete_dbWireShapeItr $shapes
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    hold_net $net
    incr held
}
puts "ECO route: $held nets held, [dict size $changed] to route"

set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_route -congestion_iterations 20
global_route -start_incremental
set check_dont_touch 0
source eco/apply_plan.tcl

global_route -end_incremental

detailed_route -bridge_antennas -no_timing -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $eco_dir/route_drc.rpt -verbose 1

if {[llength [$block getInsts]] != $cells_before} {
    error "ECO route: the router changed the cell count"
}
# The held nets' copies are dropped before the DEF is written, since only
# the changed nets' wiring goes back
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $eco_dir/routed_changed.def
