# Release 1.4 metal-only ECO on the routed release 1.3 block: the netlist
# change by the plan of eco/plan.py, on spare cells alone

set ::clock_tree_built 1
source flow/setup.tcl
source flow/spares.tcl
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set_propagated_clock [all_clocks]

set check_dont_touch 1
source eco/apply_plan.tcl

# Every used spare keeps its unused inputs on its tie net, and every new
# net has one driver and a load
foreach entry $used {
    set inst [find_inst [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "ECO: [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
foreach name [lsort -unique $new_nets] {
    set net [find_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} {
        error "ECO: net $name has $drivers drivers and $loads loads"
    }
}

# Lists of the change
set out [open $eco_dir/used_spares.txt w]
puts $out "# Spare cells used by the release 1.4 ECO: cell, master, group, function and every signal pin's net"
foreach entry $used {
    lassign $entry name master group function
    set inst [find_inst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
    puts $out "$name sky130_fd_sc_hd__$master $group $function [join $pins]"
}
close $out

set changed_nets [lsort -unique $changed_nets]
set out [open $eco_dir/changed_nets.txt w]
puts $out [join $changed_nets \n]
close $out

# Cells whose pins moved to other nets, and every cell on a changed net
set out [open $eco_dir/reconnected_cells.txt w]
puts $out [join [lsort -unique $reconnected] \n]
close $out
set on_changed {}
foreach name $changed_nets {
    foreach iterm [[find_net $name] getITerms] {
        lappend on_changed [[$iterm getInst] getName]
    }
}
set out [open $eco_dir/changed_net_cells.txt w]
puts $out [join [lsort -unique $on_changed] \n]
close $out

write_dont_touch $eco_dir/final_dont_touch.txt
write_db $eco_dir/patched.odb
write_def $eco_dir/patched.def
puts "ECO netlist: [llength $used] spare cells used, [llength $changed_nets] nets changed, [llength [lsort -unique $new_nets]] new"
