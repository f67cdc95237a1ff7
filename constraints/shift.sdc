# Scan shift: every clock at 20 MHz with scan_en and scan_mode high

source constraints/grade.sdc

# Shift clocks
foreach clock_name {clk_core clk_rx clk_mem clk_cfg} {
    create_clock -name $clock_name -period 50.0 [get_ports $clock_name]
    set_clock_uncertainty -setup 1.5 [get_clocks $clock_name]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]
}

# Scan enable and the reset bypass stay on through the shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds every reset pin inactive while it shifts, so in this mode
# the pins are constants. A reset is applied only between shifts, and the
# functional mode times the pins' paths. Their budgets below still stand.
set_case_analysis 1 [get_ports {rst_core_n rst_rx_n rst_mem_n rst_cfg_n}]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# Chain ports, on each chain's clock
for {set chain 0} {$chain < 8} {incr chain} {
    set chain_clock [at_mean_arrival [lindex $scan_chain_clocks $chain]]
    set_input_delay {*}$chain_clock -max 20.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max 20.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Stream interface
set rx_clock [at_mean_arrival clk_rx]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast s_axis_tid[*] s_axis_tuser[*] rst_rx_n}]
set_input_delay {*}$rx_clock -max 20.0 $stream_inputs
set_input_delay {*}$rx_clock -min 0.0 $stream_inputs
set_output_delay {*}$rx_clock -max 20.0 [get_ports s_axis_tready]
set_output_delay {*}$rx_clock -min 0.0 [get_ports s_axis_tready]

# AXI4 write master
set mem_clock [at_mean_arrival clk_mem]
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*] rst_mem_n}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set_input_delay {*}$mem_clock -max 20.0 $axi_inputs
set_input_delay {*}$mem_clock -min 0.0 $axi_inputs
set_output_delay {*}$mem_clock -max 20.0 $axi_outputs
set_output_delay {*}$mem_clock -min 0.0 $axi_outputs

# Register ring
set ring_clock [at_mean_arrival clk_cfg]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] rst_cfg_n}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Budget of the core reset pin against its clock
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 20.0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
