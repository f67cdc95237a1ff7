# Scan flops, chains stitched by location, and the scan_en tree

source flow/setup.tcl
source flow/stitch.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Scan twin of each flop kind, of the same drive
set twins {dfxtp sdfxtp dfxbp sdfxbp dfrtp sdfrtp dfrtn sdfrtn dfrbp sdfrbp dfstp sdfstp dfsbp sdfsbp
           dfbbp sdfbbp dfbbn sdfbbn edfxtp sedfxtp edfxbp sedfxbp}

set scan_enable [port_net scan_en]

# Swap. The new cell keeps the name and every connection of the old one, so
# that registers still pair with the RTL.
set scan_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} [[$inst getMaster] getName] -> kind drive]} continue
    if {![dict exists $twins $kind]} continue
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $kind]_$drive]
    if {$twin eq "NULL"} {
        error "Scan: no twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    lappend scan_flops $inst
}
global_connect
puts "Scan: [llength $scan_flops] flops swapped"

# First global placement, for locations only
global_placement -density $::env(PLACE_DENSITY)

# Chains and the scan_en tree by the places of this first placement
stitch_chains $scan_flops $flow_dir/scan_chains.txt
build_scan_enable_tree

write_db $flow_dir/scan.odb
write_def $flow_dir/scan.def
