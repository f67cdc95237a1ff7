# Layout settings of the compact outline, over those of flow/config.mk

# Floorplan: the derivative's own outline, fixed from the standard outline's
# freeze figures at 60% (die 2,778.40 x 1,982.88 um)
export UTILIZATION = 60
export FROZEN_CORE_WIDTH = 2758.16
export FROZEN_CORE_HEIGHT = 1961.12

# The regional gates' cluster must lie within GATE_CENTROID_REACH of the
# centroid of clk_core's registers (um), which the floorplan check holds.
# Decoder 1's core lies against its read faces on the south row, so the
# centroid lies below the band's middle (about 70 um on the first compact
# placements), and the cluster is dropped by that.
export GATE_CENTROID_REACH = 70
export GATE_CLUSTER_DROP = 70

# The south clock gap holds the run of south pins around clk_core (the ring,
# clocks and resets), whose pins follow each other closer than this (um)
export SOUTH_GAP_PIN_RUN = 80

# Channels where two pin faces meet: the rate buffers' write ports,
# decoder 1's band store reading under the window buffer's write port,
# decoder 1's south store reading under the band store, and between decoder
# 0's stores, whose write buses climb to the north edge. They are twice the
# usual width for the two buses, and at 78 um the row snap keeps them within
# the 80 um under which the floorplan blocks a channel for global
# placement, so that logic stays out of them.
export BAND_CHANNEL = 78

# Height of the clock gap that the ring node and register file may fill
# beside the ring pins (um), about twice their 21,000 um2 of cells across
# the gap; above it the gap is left to wires, so that decoder 1's colour
# history stays out of it
export GAP_LOGIC = 160

# Decoder 1's band store stands this far from the east edge (um), under the
# window buffer. At 100 um the AXI master's beat FIFO (1,160 registers) was
# squeezed into the strip beside it, which overflowed by about 2,300, so the
# strip is as wide as the output strip beside the window buffer.
export BAND_STORE_STRIP = 200

# Power grid: a whole number of pitches across the core, nearest the
# standard outline's 120 um, so that the straps are symmetric about the
# middle lines (23 met4 straps across, 16 met5 straps up)
export MET4_PITCH = 119.92
export MET5_PITCH = 122.57

# Clock tree: the decoder cores are strung out along the band from their
# rate buffers to the scaler, so a tap of 1,000 registers spanned one with a
# fourth leaf level and came out 0.4 ns late; taps of half that keep three
export CLOCK_TAP_SINKS = 500

# Only the root trunk and the regional gates' outputs keep the double
# width and spacing. In the band's channels and the output strip the wider
# nets found no room on met3 and met4 and detoured on the global routes (a
# tap net of two loads took 5.3 mm), and with the rule kept on the trunks
# to the taps one tap still came out 0.5 ns late once its neighbours were
# padded.
export CLOCK_RULE_REACH = root

# Routing: capacity kept back at global route. With the standard outline's
# values the overflow lay along the whole south half of the band, not in one
# pinch, and the same placement with these values overflowed by 3,364
# instead of 11,597, so the compact outline keeps back less.
export ROUTE_ADJUSTMENTS = met1 0.3 met2 0.3 met3 0.2 met4 0.1

# ECO: a second round on the first round's routed result. The first round's
# repair buffers a long net between decoder 1's Co and Cg stores and splits
# an overloaded clock driver, and its own routing takes the new net round
# the congestion there (631 um apart, 2,134 um routed) and leaves the twin
# over the slew limit, so five pins missed the limit after it (run 26). The
# second round repairs those on their routed wires (run 39).
export ECO_ROUNDS = 2

# The beat FIFO's eight entry gates set clk_core's latest branch here: each
# drives 145 registers in a 940 um column beside the write data pins, under
# a four-level tree of 1.2 to 1.3 ns. Binned 0.05 ns apart they took five
# trunks from the cluster; 0.15 ns bins take them in two.
export CLOCK_GATE_BIN = 0.15

# The tree misses the specification's clk_core insertion at sign-off in this
# outline (signoff/pending), and the best of five trees of the repaired RTL
# came out at 3.466 ns at global route, so the stop there is the target
# itself, 3.5 ns, and the routed block goes on to sign-off with the miss
# listed.
export CLOCK_LATEST_REFERENCE = 3.480
export CLOCK_LATEST_ALLOWANCE = 0.020
