# Cells sized by hand on the routed block: instance and new master

# On sign-off's extraction, clk_core skew at ss came to 0.605 ns against
# 0.6, between the AXI beat FIFO's leaf trees (latest, 3.451 ns) and four
# taps that global route left 0.2 ns early, since no delay cell fitted the
# gap without passing the target. A smaller driver brings their registers
# 0.05 to 0.16 ns later, and skew to 0.527 ns on those parasitics.
set eco_sizes {
    clock_tap_ungated_0_1 sky130_fd_sc_hd__clkbuf_8
    clock_tap_decoder0_0_1 sky130_fd_sc_hd__clkbuf_8
    clock_tap_decoder0_1_1 sky130_fd_sc_hd__clkbuf_8
    clock_tap_output_0_1 sky130_fd_sc_hd__clkbuf_8
}
