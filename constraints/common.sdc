# Electrical settings, derates, scan chain plan and crossing bounds of both modes

# Clock of each scan chain, in the order of the scan_in and scan_out bits.
# Chains never mix domains.
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_rx clk_mem clk_cfg}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_rx clk_mem clk_cfg}]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axi_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has a typical view only, so it gets twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew limit for every net. The memory's address and mask pins carry 0.04 ns
# in its view, which no driver meets at ss, so they are held to this limit.
set_max_transition 0.75 [current_design]

# Stream crossing, clk_rx to clk_core and back. Gray pointers and the beat
# storage behind them must arrive within one clk_core period so that a
# pointer never skews past the next core edge. The bound is clk_core's
# functional period at the speed grade, in shift mode too.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# Hold has no meaning between asynchronous clocks; the maximum delay above stays
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Burst crossing, clk_core to clk_mem and the completion count back, bounded
# like the stream crossing by the faster clock
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]
# Asynchronous clocks, so no hold check; the bound above stays
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]

# Ring crossing, clk_cfg to clk_core and back, bounded by the faster clock
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Asynchronous clocks, so no hold check; the bound above stays
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
