# Cells sized by hand on the routed block: instance and new master
#
# The driver split of decoder 1's macro trunk makes its three memory taps
# about 0.1 ns early on sign-off's extraction, and they become the earliest
# clk_core sinks. Their last delay cells are taken one step slower.
set eco_sizes {
    clock_macro_decoder1_3_1_pad30182 sky130_fd_sc_hd__clkdlybuf4s18_2
    clock_macro_decoder1_4_1_pad30186 sky130_fd_sc_hd__clkdlybuf4s18_1
    clock_macro_decoder1_5_1_pad30190 sky130_fd_sc_hd__clkdlybuf4s18_2
}
