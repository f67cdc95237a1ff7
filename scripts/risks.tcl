# Timing of the known risks, clock insertion, port slack and pins of the routed block at one corner

set kit $::env(KIT)
set corner $::env(RISKS_CORNER)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60.lib tt sky130_fd_sc_hd__tt_025C_1v80.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
set sram sky130_sram_2kbyte_1rw1r_32x512_8

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef
read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_def $::env(RISKS_DEF)

# The SDC's port budgets count from the mean clock arrival, so the
# parasitics go in first. A load that the SDC sets after them is only timed
# right once they are read again.
read_spef $::env(RISKS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "clk_core period [format %.3f [get_property [get_clocks clk_core] period]]"
set_propagated_clock [all_clocks]
read_spef $::env(RISKS_SPEF)

set block [ord::get_db_block]
set out [open $::env(RISKS_OUT) w]
proc emit {args} {
    puts $::out [join $args \t]
}
proc ns {value} {
    format %.3f $value
}
# Worst path over every path group
proc worst {delay args} {
    set found ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
            set found $path
        }
    }
    return $found
}
proc launch_clock {pin} {
    if {[get_property $pin is_port]} {
        return -
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
        return -
    }
    ns [get_property $clock_pin arrival_max_rise]
}
proc path_line {kind name path} {
    if {$path eq ""} {
        emit $kind $name none
        return
    }
    set start [get_property $path startpoint]
    emit $kind $name [ns [get_property $path slack]] [get_full_name $start] \
        [get_full_name [get_property $path endpoint]] [launch_clock $start]
}
emit corner $corner

# Registers below a clock gate: the tree is followed through buffers,
# delay cells and leaf gates down to the clock pins that it ends on
proc gated_cells {gate} {
    set cells {}
    set queue [get_nets -of_objects [get_pins $gate/GCLK]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match *__diode* $master]} continue
            if {[regexp {__(clk)?(buf|bufbuf|dly|inv|dlclkp|sdlclkp)} $master]} {
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    lappend queue {*}[get_nets -quiet -of_objects $output]
                }
            } else {
                lappend cells $cell
            }
        }
    }
    return $cells
}

# Regional gate enables, from any register and from the gate's own region.
# The launching register's clock arrives late against the gate's own clock
# pin, and the enable path loses that difference.
foreach inst [get_cells -filter "ref_name =~ *dlclkp*" u_clock_control.*u_gate_*] {
    set gate [get_full_name $inst]
    set enable [get_pins $gate/GATE]
    emit gate_clock $gate [ns [get_property [get_pins $gate/CLK] arrival_min_rise]]
    path_line gate_enable $gate [worst max -to $enable]
    path_line gate_enable_region $gate [worst max -from [gated_cells $gate] -to $enable]
}

# Decoder loops. The loop stage is every clk_core path into the
# reconstruction lanes and the colour history (resets aside), the closed
# loop runs from them back to them, and the history select from the history
# into the lanes.
foreach index {0 1} {
    set decoder "g_decoder\\\[$index\\\].u_slice_decoder"
    set lanes [get_cells $decoder.u_recon_*]
    set history [get_cells $decoder.u_color_history.*]
    set loop [concat $lanes $history]
    path_line loop_stage $index [worst max -path_group clk_core -to $loop]
    path_line reconstruction_loop $index [worst max -from $loop -to $loop]
    path_line history_select $index [worst max -from $history -to $lanes]
}

# Line-store reads: launched at the macro's falling edge, captured at the
# next rising edge in the register beside it
foreach inst [get_cells -filter "ref_name == $sram" *u_line_store_*] {
    set macro [get_full_name $inst]
    path_line line_store_read $macro [worst max -from $inst]
    path_line line_store_address $macro [worst max -to [get_pins $macro/addr1*]]
}

# Port budgets, setup and hold
set port_groups {
    s_axis_inputs {in {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast s_axis_tid[*] s_axis_tuser[*]}}
    s_axis_tready {out {s_axis_tready}}
    m_axi_inputs {in {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}}
    m_axi_outputs {out {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}}
    ring_inputs {in {ring_in_valid ring_in_data[*]}}
    ring_outputs {out {ring_out_valid ring_out_data[*]}}
    resets {in {rst_core_n rst_rx_n rst_mem_n rst_cfg_n}}
}
dict for {group entry} $port_groups {
    lassign $entry direction names
    set ports [get_ports $names]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    path_line port_setup $group [worst max $side $ports]
    path_line port_hold $group [worst min $side $ports]
}

# Clock insertion over every register and memory clock pin, and the mean
# arrival at the registers, to which the port budgets count
foreach clock {clk_core clk_rx clk_mem clk_cfg} {
    set earliest ""
    set latest ""
    set sum 0.0
    set registers 0
    set sinks 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
        incr sinks
        if {![get_property [$pin instance] is_macro]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr registers
        }
    }
    emit insertion $clock $sinks [ns $earliest] [ns [expr {$sum / $registers}]] [ns $latest]
}

# Block pins: layer and place of each
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            emit pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$die xMax] [$die yMax]
        }
    }
}
emit end
close $out
