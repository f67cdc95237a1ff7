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
export TAP_DISTANCE = 14
export MACRO_EDGE_CHANNEL = 30
export MACRO_CHANNEL = 40
export MACRO_HALO = 5
export MIN_ROW_WIDTH = 14
export PARSER_STRIP = 180
export OUTPUT_STRIP = 200
export GATE_CLUSTER_WIDTH = 60
export GATE_CLUSTER_HEIGHT = 30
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

# Placement, and the registers of the decoders' one-cycle loops for its report
export PLACE_DENSITY = 0.60
export PLACE_SEED = 7
export LOOP_RECONSTRUCTION = *u_recon_*
export LOOP_RATE_CONTROL = *u_rate_control*
