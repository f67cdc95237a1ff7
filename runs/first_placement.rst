First placement of the full design
==================================

This is the first run of the whole RTL through synthesis, floorplan, grid,
scan and placement, with the functional constraints at ss (1.60 V, 100 C),
5% derates, 10% on the memories, setup uncertainty and scan flops. Clocks are
still ideal. The figures below are from the second run, after the fix.

Size
----

Synthesis gives 57,434 cells, 13,090 of them registers, and 642,066 um2 of
standard cells. The decoders are 22,128 cells each, against the 13,000 that
the budget assumed, so the block is about 1.6 times the planned size. The
count by unit comes from a second synthesis that keeps the units apart, which
is why its total differs a little from the flat run.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - area (um2)
   * - slice_decoder
     - 2
     - 44,256
     - 453,302
   * - axi_write_master
     - 1
     - 2,817
     - 42,257
   * - mosaic_writer
     - 1
     - 2,824
     - 36,746
   * - stream_fifo
     - 1
     - 2,088
     - 31,814
   * - scaler
     - 1
     - 1,785
     - 27,129
   * - chunk_parser
     - 1
     - 1,305
     - 21,787
   * - ring_node
     - 1
     - 723
     - 10,954
   * - config_registers
     - 1
     - 580
     - 8,065
   * - clock_control
     - 1
     - 164
     - 1,749
   * - top level
     - 1
     - 256
     - 3,837
   * - total
     -
     - 56,798
     - 637,642

Outline
-------

Utilization counts cells, taps and macros over the core. Taps take one site
(0.46 um) in every 28 um of the free rows, a share t of 1.64%, so with
U = 46%, cells C = 642,066 um2 and macros M = 2,560,846 um2::

    U x core = C + M + t x (core - M)
    core = (C + M (1 - t)) / (U - t) = 7.13 mm2

The die is 1.4:1 with a 10 um margin of whole sites and rows around the core,
which gives a core of 3,163.88 x 2,252.16 um and a die of 3,184.12 x
2,273.92 um. The floorplan measures 46.01% after the taps are placed. The
south row's clock gap is W - 2,872 um = 290.7 um, centred on the edge.

The strip west of the rate buffers holds the stream FIFO and the parser,
53,600 um2 of cells, or about 89,000 um2 at the placement density of 0.6.
At 180 um wide beside the 873 um stack of rate buffers it offers
157,000 um2. The 200 um strip east of the window buffer holds the AXI
master's 42,300 um2 and its output flops next to the ``m_axi_*`` pins.

Reset pins
----------

The first run bounded the reset pins at 6 ns and missed by 0.08 ns::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_axi_write_master.u_beat_fifo.read_gray[2]$_DFF_PN0_
    Path Group: path delay
       5.30   data required time
      -5.38   data arrival time
      -0.08   slack (VIOLATED)

The pin reaches the read pointer of the burst FIFO through the reset
synchronizer's scan bypass, which synthesis merged into an a222oi with other
logic. With scan_mode at 0 the path cannot switch, but the timer keeps arcs
that only a constant on another input masks. The bound only has to keep every
first stage within one edge of the count that the reset lengths allow for,
so it is now 10 ns, under one clk_core period, and the path meets it.

Timing
------

.. list-table:: Worst slack at placement, ideal clocks (ns)
   :header-rows: 1

   * - clock
     - setup, 6 ns bound
     - setup, 10 ns bound
     - hold, 10 ns bound
   * - clk_core
     - 0.519
     - 0.641
     - 0.639
   * - clk_rx
     - 5.545
     - 6.197
     - 0.516
   * - clk_mem
     - 1.285
     - 2.327
     - 0.680
   * - clk_cfg
     - 16.813
     - 16.213
     - 0.273
   * - reset pins
     - -0.080
     - met
     -
   * - total negative slack
     - -0.077
     - 0.000
     -

The two one-cycle loops of the decoders meet with ideal clocks::

    reconstruction: g_decoder[0].u_slice_decoder.u_recon_cg.left[0] to u_recon_cg.recent[0][4]
        arrival 10.50 ns, slack 0.84 ns
    rate control:   g_decoder[1].u_slice_decoder.u_rate_control.fullness[0] to u_rate_control.qp[2]
        arrival 10.34 ns, slack 1.26 ns

In the reconstruction loop eight full adders in a ripple carry take 7.3 ns,
and the enable scan flop at the end (sedfxtp) needs 1.03 ns of setup.

The memories' half-cycle reads also meet. The macro's view launches read
data from the falling edge, and the worst capture, at decoder 0's rate
buffer, has 3.99 ns to spare::

    g_decoder[0].u_rate_buffer.u_macro/clk1 (fall)   6.35
    g_decoder[0].u_rate_buffer.u_macro/dout1[28]     6.88
    g_decoder[0].u_rate_buffer.read_data[28]/D       7.39   required 11.39

Placement follows the data flow without fences. The register centroids of
decoder 0 lie below the middle north line store, those of decoder 1 above
the south pair, the parser and stream FIFO at the west edge and the AXI
master at the east edge. Placement, buffering and the scan swap add 18% to
the cell area (757,237 um2 without taps), and utilization is 48%.

Gate cluster
------------

In these runs the four regional clock gates sat 860 um north of the clock
gap, where the placer put them. The floorplan now keeps them in a region of
60 x 30 um just north of the gap, at the middle of the die, so the trunk
from clk_core reaches them in about 0.5 mm. Timing hardly moved (clk_core
setup 0.624 ns), and the enables meet with ideal clocks::

    u_clock_control.u_gate_output.u_cell/GATE                      arrival 5.47  slack 6.38
    u_clock_control.g_decoder_gate[1].u_gate_decoder.u_cell/GATE   arrival 4.30  slack 7.53

With the tree, a leaf launch at about 3 ns and a gate clocked at about
0.5 ns take some 2.5 ns of that slack.

Routing outlook
---------------

A trial global route on met1 to met4 (not part of the flow) found 47 gcell
edges over the reduced capacity, all still within the real track count. They
lie just south of decoder 0's middle line store, among the colour history's
entries.

Not run
-------

Clock tree, routing, hold at ff and the shift mode are later stages.
