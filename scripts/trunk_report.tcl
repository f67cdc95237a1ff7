# Clock network of the routed block at one corner, for the trunk report

set kit $::env(KIT)
set corner $::env(TRUNK_CORNER)
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
set rules {slow max fast min}

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(SRAM_LEF)
read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)
read_def $::env(TRUNK_DEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "clk_core period [format %.3f [get_property [get_clocks clk_core] period]]"
set_propagated_clock [all_clocks]

# Parasitics: sign-off's SPEF of this corner when given, else the kit's
# rules for it, with the kit's resistance for each cut
if {$::env(TRUNK_SPEF) ne ""} {
    read_spef $::env(TRUNK_SPEF)
} else {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    write_spef $::env(TRUNK_OUT).spef
    read_spef $::env(TRUNK_OUT).spef
}

# Every pin of each tree, from its port through buffers and clock gates to
# the register and memory clock pins: kind, clock, pin, parent, late and
# early arrival of the rising edge
set block [ord::get_db_block]
set out [open $::env(TRUNK_OUT) w]
proc arrivals {name} {
    set pin [get_pins $name]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}
foreach clock {clk_core clk_rx clk_mem clk_cfg} {
    set port [sta::get_port_pin [get_ports $clock]]
    set late [get_property $port arrival_max_rise]
    set early [get_property $port arrival_min_rise]
    puts $out "port $clock $clock - $late $early"
    set queue [list [list [[$block findBTerm $clock] getNet] $clock]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parent
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set loaded 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
                    set loaded 1
                }
            }
            if {[string match *__diode* $master]} {
                continue
            } elseif {[string match *dlclkp* $master]} {
                puts $out "gate_clock $clock $name/CLK $parent [join [arrivals $name/CLK]]"
                puts $out "gate $clock $name/GCLK $name/CLK [join [arrivals $name/GCLK]]"
                lappend queue [list [[$inst findITerm GCLK] getNet] $name/GCLK]
            } elseif {[regexp {__(clk)?(buf|bufbuf|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|invlp)_\d+$} $master] && !$loaded} {
                # Antenna repair hangs cells with an open output on some nets, as load only
                continue
            } elseif {[regexp {__(clk)?(buf|bufbuf|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]} {
                puts $out "buffer $clock $name/X $parent [join [arrivals $name/X]]"
                lappend queue [list [[$inst findITerm X] getNet] $name/X]
            } elseif {[regexp {__(clk)?inv} $master]} {
                error "trunk report: inverter $name in the tree of $clock"
            } else {
                set pin $name/[[$iterm getMTerm] getName]
                puts $out "sink $clock $pin $parent [join [arrivals $pin]]"
            }
        }
    }
}
close $out
