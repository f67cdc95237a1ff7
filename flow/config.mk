# Layout settings of dscd, by stage of the flow

# Libraries
export TOP = dscd
export PDK_ROOT ?= /opt/pdk
export KIT = $(PDK_ROOT)/sky130A/libs.ref
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TIE_CELL = sky130_fd_sc_hd__conb_1
export SITE = unithd

# Floorplan: outline, utilization and the channels around the macros (um)
export UTILIZATION = 46
export ASPECT = 1.4
export CORE_MARGIN = 10
# Core outline frozen at RTL freeze (46% of the synthesized cells, taps and
# macros then); die 3,179.98 x 2,273.92 um
export FROZEN_CORE_WIDTH = 3159.74
export FROZEN_CORE_HEIGHT = 2252.16
export TAP_DISTANCE = 14
export MACRO_EDGE_CHANNEL = 30
export MACRO_CHANNEL = 40
export MACRO_HALO = 5
export MIN_ROW_WIDTH = 14
export PARSER_STRIP = 180
export OUTPUT_STRIP = 200
export GATE_CLUSTER_WIDTH = 60
export GATE_CLUSTER_HEIGHT = 30
# the regional gates' cluster: gap (north of the clock gap) or middle
export GATE_CLUSTER_PLACE = middle
export SIGNAL_LAYERS = met1-met4

# Power grid: met1 rails, met4 and met5 straps (um)
export RAIL_WIDTH = 0.48
export MET4_WIDTH = 1.6
export MET4_PITCH = 120
export MET5_WIDTH = 3.2
export MET5_PITCH = 120

# Scan: chains by clock domain, in the order of scan_in and scan_out bits
export SCAN_CHAINS = clk_core clk_core clk_core clk_core clk_core clk_rx clk_mem clk_cfg
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BRANCH = 6

# Placement, and the registers of the decoders' one-cycle loops for its report
export PLACE_DENSITY = 0.60
export PLACE_SEED = 7
export LOOP_RECONSTRUCTION = *u_recon_*
export LOOP_RATE_CONTROL = *u_rate_control*

# Spare cells: gate groups with a tie cell spread over the legal area
# outside the macros' channels, and spare flops on leaf nets of every
# clock's tree, added after the tree (um)
export SPARE_GROUPS = 55
export SPARE_GATES = nand2_2 nand2_2 nor2_2 nor2_2 and2_2 or2_2 inv_2 inv_2 mux2_2 xor2_2 a21oi_2 o21ai_2 buf_4
export SPARE_GROUP_WIDTH = 35
export SPARE_FLOPS = 110
export SPARE_REGION_FLOPS = 8
export SPARE_CLOCK_FLOPS = 4
export SPARE_FLOP_REACH = 30

# Clock tree: trunks of buffers at most CLOCK_TRUNK_STEP um apart, at most
# CLOCK_DRIVER_FANOUT trunks and CLOCK_DRIVER_WIRE um of their wire on each
# CLOCK_DRIVER_BUFFER beside a source, leaf trees of at most CLOCK_TAP_SINKS
# sinks, leaf gates binned by the delay of the tree behind them, and each tap
# padded to the latest of its clock, never past it (ns). From the tree on,
# the stages time the fast corner too.
TREE_CORNERS = slow fast

# and2_0 beside decap cells and some small gates breaks npc.2, so from the
# tree on it gives way to and2_1 of the same size
export TREE_DONT_USE = sky130_fd_sc_hd__and2_0
export TREE_SWAP = sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1

export CLOCK_TRUNK_BUFFER = sky130_fd_sc_hd__buf_16
export CLOCK_DRIVER_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNK_STEP = 2000
export CLOCK_TRUNK_LAYERS = met3-met4
export CLOCK_DRIVER_FANOUT = 4
export CLOCK_DRIVER_WIRE = 5000
# A tap of 1,000 registers in the output region spanned 1 mm, out to the
# write master's synchronizers at the memory port, and its tree came out
# 0.3 ns later than the same sinks' in another placement; taps of half that
# keep each tree's span and depth small
export CLOCK_TAP_SINKS = 500
# The ungated registers (synchronizers, wake-up and reset flags) are few and
# spread over the whole core, where one leaf tree took six levels and came
# out 0.3 ns late, so they are split by place into smaller taps
export CLOCK_UNGATED_TAP_SINKS = 40
export CLOCK_MAX_SKEW = 0.15
# latest clk_core sink at global route of release 1.1 (run 90d), and how
# much later the tree may come out before the flow stops (ns)
export CLOCK_LATEST_REFERENCE = 3.380
export CLOCK_LATEST_ALLOWANCE = 0.020
export CLOCK_GATE_BIN = 0.05
export CLOCK_PAD_TOLERANCE = 0.02
export CLOCK_MACRO_ALLOWANCE = 0.06
# slew at a register's clock pin at ss, for sign-off's 150 ps at tt
export CLOCK_SINK_SLEW = 0.22
export CLOCK_PAD_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 \
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CLOCK_PAD_TRIM = sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_1 \
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_1 \
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CLOCK_TAP_DRIVERS = sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.15

# Slew repair keeps this share of each limit in hand (percent), for the
# difference between the flow's extraction and sign-off's
export SLEW_MARGIN = 10

# Routing: capacity kept back on each layer at global route, antenna ratios
# held 30% under their limits, and the cells that fill the rows
export ROUTE_ADJUSTMENTS = met1 0.45 met2 0.45 met3 0.35 met4 0.1
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30
export FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
