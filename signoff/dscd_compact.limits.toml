# Degu-DSCD sign-off limits of the compact outline at the 78.75 MHz grade,
# from the specification: the same block and targets as the standard
# outline, in a smaller die

kind = "block"
kit = "sky130hd"

# planned size is about 36,000 cells; the bar is twice that
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# static IR drop assumes 8 mW for each active SRAM
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.698
uncertainty_ns = [0.05, 0.381]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 20 MHz on every domain
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# stream input, sourced with clk_rx by the network receiver
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# AXI4 write master, clk_mem sourced by the DRAM controller across the die
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 8.8]
output_ns = [0.0, 8.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# clock pins
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# every other port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads of every other port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# sustained decode rate of the workload run
[[goal]]
figure = "bench_mpixel_s"
min = 241.5

# compact outline, fixed from the RTL-freeze figures that fixed the
# standard outline: a 1.4:1 rectangle at 60% starting utilization, die
# 2,778.40 x 1,982.88 um
[[goal]]
figure = "die_area_um2"
min = 5509100
max = 5509400
