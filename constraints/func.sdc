# Functional mode: the four clocks at their own periods

source constraints/grade.sdc

# clk_core, main clock from the chip clock generator, at the speed grade's period
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_rx, with the input stream
create_clock -name clk_rx -period 20.0 [get_ports clk_rx]
set_clock_uncertainty -setup 0.600 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.050 [get_clocks clk_rx]

# clk_mem, with the write master
create_clock -name clk_mem -period 16.0 [get_ports clk_mem]
set_clock_uncertainty -setup 0.480 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.050 [get_clocks clk_mem]

# clk_cfg, register ring
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 1.200 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# AXI4-Stream input, timed against the clk_rx pin
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast s_axis_tid[*] s_axis_tuser[*]}]
set_input_delay -clock clk_rx -max 9.0 $stream_inputs
set_input_delay -clock clk_rx -min 0.0 $stream_inputs
set_output_delay -clock clk_rx -max 9.0 [get_ports s_axis_tready]
set_output_delay -clock clk_rx -min 0.0 [get_ports s_axis_tready]

# AXI4 write master, timed against the clk_mem pin
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set_input_delay -clock clk_mem -max 8.8 $axi_inputs
set_input_delay -clock clk_mem -min 0.0 $axi_inputs
set_output_delay -clock clk_mem -max 8.0 $axi_outputs
set_output_delay -clock clk_mem -min 0.0 $axi_outputs

# Register ring, against the mean clk_cfg arrival
set ring_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports are idle in this mode. scan_in is held low, and scan_out gets a
# nominal budget on its chain's clock only so that the last flop's path
# counts as timed.
set_case_analysis 0 [get_ports {scan_in[*]}]
for {set chain 0} {$chain < 8} {incr chain} {
    set chain_out [get_ports "scan_out\[$chain\]"]
    set chain_clock [at_mean_arrival [lindex $scan_chain_clocks $chain]]
    set_output_delay {*}$chain_clock -max 2.0 $chain_out
    set_output_delay {*}$chain_clock -min 0.0 $chain_out
}

# Reset pins, each on its own domain's clock so that the synchronizer first
# stages count as timed
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_rx 0.0 [get_ports rst_rx_n]
set_input_delay -clock clk_mem 0.0 [get_ports rst_mem_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
# Reset pins are asynchronous to every clock and reach first stages in each
# domain. The edge must arrive within 10 ns, under one clk_core period at
# either grade, so that every flag asserts within one edge of the count that
# the reset lengths allow for.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_mem_n rst_cfg_n}]
# No hold check on an asynchronous pin; the bound above stays
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_mem_n rst_cfg_n}]
