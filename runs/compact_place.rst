Compact outline: first placement and global route
=================================================

These runs lay out the one synthesis of release 2.0 in the compact outline
(specification, section "Compact outline") at the 90 MHz grade, through
placement, the clock tree and global route. Fifteen runs were made from the
same netlist, each changing the floorplan or a setting for a cause read off
the run before. None reached detailed routing. Every run ended at global
route, where the flow stops when the latest ``clk_core`` sink is later than
3.40 ns, and no run got global route free of overflow.

First run
---------

The first run had the floorplan as first drawn: decoder 1's Y and Co stores
against the two sides of the clock gap, its Cg store low at the band's east
end under the window buffer (both 200 um from the east edge), the rate
buffers stacked at the band's west end, the north row centred, 80 um
channels wherever two pin faces meet, and the standard outline's taps of up
to 1,000 registers. Placement with ideal clocks gave +0.434 ns of setup at
ss. Global route overflowed on 4.3% of the die:

.. code-block:: text

   met1   443543  164049  36.99%   9 / 0 / 9671
   met2   471668  196101  41.58%   0 / 7 / 6184
   met3   411312  197758  48.08%   5 / 0 / 7406
   met4   541881  140544  25.94%   0 / 2 / 900
   Total 1868404  698452  37.38%  14 / 9 / 24161
   Tightest area (1573.2, 27.6) (1600.8, 55.2) um: 140% of what detailed routing can fill

The standard outline's own global route overflows by 477 at 21% of the
capacity. We summed the congestion report's overflow over 200 um tiles to
read where it lay.

.. list-table:: Overflow of the first run by region
   :header-rows: 1

   * - region
     - overflow
     - what is there
   * - clock gap, x 1,200 to 1,600 um, y 0 to 600 um
     - 8,870
     - decoder 1's colour history (864 registers, centred at (1,453, 244) um),
       the ring pins' fan-in and the trunk
   * - channel between decoder 1's Co store and its Cg store, and its mouths
     - 5,180
     - the Co store's read bus, the scaler's second lane and decoder 1's
       inverse transform, with repair buffers that placement put in the
       80 um channel
   * - channel between the Cg store and the window buffer
     - 4,950
     - the mosaic packer's word entries and the window buffer's write bus
   * - pocket between decoder 1's rate buffer and its Y store
     - 3,290
     - decoder 1's substream demultiplexer and VLC windows
   * - channel between the two rate buffers (the parser's write buses)
     - under 50
     -

The parser's write buses route cleanly, in this run and every later one.
The congestion sits in the channels beside the band's macros and in the
gap. The colour history follows decoder 1's core, which lies over the gap
between its two south stores, and its move-to-front wiring fills met2 and
met3 where the ring pins already crowd them.

The tree came out late. With 1,000 registers a tap, decoder 1's taps spanned
its core, which runs from the rate buffer at the west to the scaler in the
east, and got a fourth leaf level. The latest ``clk_core`` sink was 3.566 ns
on placement estimates and 4.577 ns on the global routes, against the
standard outline's 3.30 ns, and the flow stopped.

Fixes
-----

Each change below went into the next run for the cause named. The table
gives every run's figures.

* Taps of at most 500 registers (``CLOCK_TAP_SINKS``): three leaf levels
  again, and the tree's latest sink on placement estimates fell from 3.57 to
  3.20 ns.
* Channels where two pin faces meet at 78 um, so that the row grid keeps
  them within the 80 um under which the floorplan blocks a channel for
  global placement, and the clock gap blocked as well.
* Blocking the whole gap pushed the ring node and register file into the
  edge channel under the Co store (run 3). Their leaf clock gates went with
  them, and the ungated branch came out at 3.98 ns. The gap is now blocked
  only above 160 um from the edge, which keeps the ring node and register
  file beside the ring pins, and the rows' edge channels are blocked too.
* Routability-driven placement (run 4) swelled cells everywhere and cost
  0.6 ns of setup without easing the overflow, so it was dropped.
* Decoder 1's Cg store moved 100 um further east than the window buffer, so
  that it covers less of the Co store's read face (runs 6 and 9 gave the
  lowest overflow).
* The channels between decoder 0's stores widened to 78 um after run 7, in
  which its write buses, climbing to the north edge, overflowed them by
  5,500.
* A lower target density (0.50, runs 5 and 12), a narrower parser strip
  (run 14) and wider edge channels (45 um, run 12) moved the hot spots
  without removing them and were dropped.
* Run 5 stopped in the clock tree stage: placement's rebuffering had hung
  functional loads on a chain's old ``scan_out`` buffer, which the stitch
  then keeps, and the new buffer's name clashed with it. The clock tree
  script now renames such a buffer before the stitch. No standard layout has
  one.

.. list-table:: Runs of the compact outline at 90 MHz (setup at ss)
   :header-rows: 1

   * - run
     - change
     - setup at placement (ns)
     - latest clk_core sink, tree / global route (ns)
     - overflow
   * - 1
     - first floorplan
     - +0.434
     - 3.566 / 4.577
     - 24,161
   * - 2
     - taps of 500, 78 um channels blocked, gap blocked
     - +0.008
     - 3.201 / 5.737
     - 15,378
   * - 3
     - rate buffers reading into the channel between them, window buffer at
       the band's top, 111 um under the Cg store
     - +0.443
     - 3.975 / -
     - 23,640
   * - 4
     - run 2 with routability-driven placement
     - -0.598
     - 3.337 / 4.067
     - 22,945
   * - 5
     - density 0.50, Cg store 100 um from the east edge
     - -0.346
     - stopped in the stitch
     -
   * - 6
     - Cg store 100 um from the east edge
     - -0.577
     - 3.441 / 3.834
     - 7,211
   * - 7
     - Cg store 150 um, 40 um between the rate buffers
     - +0.024
     - 3.646 / 4.808
     - 23,850
   * - 8
     - 78 um between decoder 0's stores
     - -0.513
     - 3.379 / 4.328
     - 12,764
   * - 9
     - gap blocked above 160 um only
     - -0.185
     - 3.329 / 3.667
     - 7,809
   * - 10
     - window buffer at the band's top, 111 um under the Cg store
     - -0.244
     - 3.408 / 4.060
     - 18,066
   * - 11
     - Cg store 200 um from the east edge
     - -0.141
     - 3.238 / 4.091
     - 11,279
   * - 12
     - edge channels 45 um, density 0.50
     - -0.144
     - 3.428 / 3.637
     - 10,466
   * - 13
     - edge channels blocked, gap open to 220 um
     - -0.558
     - 3.389 / 3.717
     - 13,269
   * - 14
     - parser strip 100 um
     - -0.677
     - 3.445 / -
     - 11,805
   * - 15
     - run 9 with the edge channels blocked (the committed floorplan)
     - -0.588
     - 3.425 / 3.762
     - 11,597

Settings that each fixed one hot spot moved the overflow elsewhere, and two
runs that differed in one channel often differed by a factor of two in
overflow. We read that as the band running close to its routing capacity
everywhere (36 to 38% of it on average, against 21% in the standard
outline), so that each placement finds a different spot to overflow.

The committed floorplan (run 15)
--------------------------------

The layout picture below is the placement of run 15, with spare groups as
cyan crosses.

.. image:: compact_place.png

Placement with ideal clocks misses by 0.588 ns on decoder 1's
reconstruction loop, as in the standard outline before the tree.

.. code-block:: text

   g_decoder[1].u_slice_decoder.u_recon_cg.from_limit[1][3]$_DFFE_PP_/D   10.48   11.07   -0.59 (VIOLATED)
   u_clock_control.u_gate_output.u_cell/GATE                               10.32    7.08    3.23 (MET)

After the tree and repair the clock tree stage reports +0.317 ns of setup at
ss and +0.139 ns of hold at ff on placement estimates, and each regional
gate's clock pin at 0.407 ns. Global route then overflows by 11,597 (1.4% of
the die above 100%) in three places: the pocket under decoder 1's rate
buffer (2,570), the channel under decoder 1's Cg store and the area west of
it (5,280), where decoder 1's line window (619 registers, centred at
(1,942, 484) um) sits at the channel's mouth, and the east strip beside the
Cg store (2,310), where the AXI master's burst FIFO lies. The latest
``clk_core`` sink is 3.425 ns on placement estimates and 3.762 ns on the
global routes. The FIFO's entry gates and decoder 1's far taps grow by 0.1 to
0.3 ns from the tree to the global routes, where the standard outline's grow
by 0.02 ns, because their clock nets detour round the congestion.

The floorplan check passes on run 15's placement but for one rule: the gate
cluster is 137.8 um from the centroid of ``clk_core``'s registers, at
(1,534.5, 920.7) um, against 70 um. The cluster sits at the centroid's
height. The centroid lies 145 um east of the middle line because the output
units hold about 2,700 ``clk_core`` registers at the east end against about
600 of the parser at the west, and neither the north row's place nor the
output strip's width moved the decoder cores west (runs with the north row
against the west edge and with a 400 um output strip left the decoders'
centroids within 30 um).

The line-store reads pass their face registers and reach the decoder's line
window. On run 15's placement, from the face registers' centroid to the
line window's, decoder 0's Y and Cg reads run 573 and 963 um and decoder 1's
Y, Co and Cg reads 929, 501 and 697 um, so two of the six are over the
plan's 0.8 mm.

The floorplan check fails, as it must, on a copy of the placed DEF with
decoder 1's Cg store unmirrored (``is R0, planned MY``), on one with the
window buffer moved under that store (``the window buffer is not above
decoder 1's band store``), and on a copy of the settings with a core 10 sites
wider (``is not the 2758.16 x 1961.12 um that the rule gives``).

Not done
--------

* No run reached detailed routing, so routed timing, DRC, antennas, the
  trunk report, IR drop and the finish are unchecked for the compact
  outline (see "Compact outline: detailed route and finish").
* The gate cluster's distance from the register centroid (137.8 um) and two
  line-store reads over 0.8 mm miss the plan.
* Sign-off's early check on run 15's placed DEF passed its five checks
  (lock, placement, constrained, sdc, exceptions), with ideal clocks and no
  parasitics.

Second round: capacity, the beat FIFO and the clock nets
--------------------------------------------------------

Thirteen more runs (16 to 28) started from the committed floorplan of run
15 and the same netlist. Runs 26 and 28 reached detailed routing and the
finish, and their routes are recorded in "Compact outline: detailed route
and finish".

Capacity. Summed over 200 um tiles, run 15's 11,597 of overflow lay along
the whole south half of the band, from the pocket under decoder 1's rate
buffer to the east strip, with the average use of the adjusted capacity at
34% against 21% in the standard outline. We routed run 15's own placement
again with less capacity kept back (met1 0.3, met2 0.3, met3 0.2 and met4
0.1 instead of 0.45, 0.45, 0.35 and 0.1), and the overflow fell to 3,364:

.. code-block:: text

   met1   575241  140687  24.46%  6 / 0 / 1190
   met2   588773  186276  31.64%  0 / 7 /  890
   met3   491765  192088  39.06%  3 / 0 / 1029
   met4   542192  119067  21.96%  0 / 2 /  255
   Total 2197971  638118  29.03%  9 / 9 / 3364

What was left sat in three places: the pocket under decoder 1's rate
buffer, the channel between decoder 1's Co and Cg stores, and the 100 um
strip beside the Cg store (919). That strip holds the AXI master's beat
FIFO, eight entries of 144 registers each, which the placer keeps beside the
``m_axi_*`` pins, nearly all between 682 and 1,202 um up the east edge. The
compact settings now keep back the smaller capacities, and the Cg store
stands 200 um from the east edge, under the window buffer, so that the beat
FIFO has the output strip's full width (run 16). Global route then
overflowed by 89.

Clock nets. From run 16 on the overflow stayed under 250, but one or two
taps came out 0.3 to 0.75 ns later on the global routes than on the
placement, each time a different one, and the flow's clock stop fired.
Tracing the worst one of run 21 showed the cause:

.. code-block:: text

   clock_tap_decoder1_8_1 (clkbuf_8)  in 2.153  out 3.299
     tap net guides 5341 um, loads 2
     clknet_leaf_2_clock_tap_decoder1_8_1_out  guides 1532 um, loads 18

The tap's driver sat in the channel under the Cg store, and its net, like
every clock net, was routed on met3 and met4 at twice the width and
spacing. The channel had no room for it, so the global route went round
the macros. We first split the taps whose registers surround a macro (runs
17 and 19 to 21). That cured one tap and made another late, so it was
dropped. Routing run 21's tree again with the rule taken off the tap nets
and the levels below them left no tap far behind the others. Run 22 did
that in the flow, and one tap still jumped from 3.160 to 3.681 ns while its
neighbours were padded. Run 23 keeps the rule on the ports, the root trunk
and the regional gates' outputs only, and the tree then came out at
3.366 ns on the global routes, inside the flow's 3.40 ns stop.

Tried and dropped:

* Less wire on each driver beside a regional gate (``CLOCK_DRIVER_WIRE``
  2,000 um, run 17). Each gate then drove 10 to 12 drivers and took 0.67 to
  0.74 ns instead of 0.50, and the tree came out at 3.608 ns on the
  placement.
* Decoder 1's Cg store turned by 180 degrees (run 18), so that both of its
  line window's reads face one channel. The channel overflowed by 2,640.
* The channel between the Co and Cg stores widened to 111 um with its own
  blockage (run 24). Overflow rose to 3,763, about 3,000 of it in that
  channel, and a tap came out at 3.753 ns.
* One site of padding beside every cell at placement (run 25). Wire use
  rose to 30.6%, overflow to 3,444, and the tree to 3.878 ns on the
  placement.
* Run 26's settings with 3,000 um of trunk wire on each driver (run 27),
  after run 26's routed tree came out late (see the route record). The
  gates then drove more drivers, the tree came out at 3.393 ns on the
  placement and 3.488 ns on the global routes, and the flow stopped.
* The wide rule kept on the trunks to the taps, with decoder 1's taps round
  its Cg store split by side (run 28). It passed the clock stop at
  3.353 ns and was routed, but came out worse than run 26 (see the route
  record).

.. list-table:: Runs 16 to 28 at 90 MHz (setup at ss; overflow of the first global route)
   :header-rows: 1

   * - run
     - change
     - setup at placement (ns)
     - latest clk_core sink, tree / global route (ns)
     - overflow
   * - 15
     - committed floorplan (for comparison)
     - -0.588
     - 3.425 / 3.762
     - 11,597
   * - 16
     - compact capacities, Cg store 200 um from the east edge
     - -0.116
     - 3.288 / 3.848
     - 89
   * - 17
     - 16 with 2,000 um of wire a driver and taps halved round macros
     - -0.116
     - 3.608 / stopped
     -
   * - 18
     - 16 with the Cg store turned by 180 degrees
     - -1.463
     - 3.513 / stopped
     - 3,095
   * - 19
     - 16 with every tap round a macro split by side
     - -0.116
     - 3.240 / 4.128
     - 63
   * - 20
     - 19 in decoder 1 only
     - -0.116
     - 3.246 / 3.517
     - 122
   * - 21
     - 19 in decoder 1 and the output units
     - -0.116
     - 3.240 / 3.691
     - 90
   * - 22
     - 16 with the wide rule off the taps and leaf levels
     - -0.116
     - 3.270 / 3.681
     - 177
   * - 23
     - 16 with the wide rule on the root trunk and gate outputs only
     - -0.116
     - 3.326 / 3.366
     - 247
   * - 24
     - 23 with a 111 um channel under the Cg store
     - -0.376
     - 3.361 / 3.753
     - 3,763
   * - 25
     - 23 with one site of padding
     - -0.388
     - 3.878 / 4.444
     - 3,444
   * - 26
     - 23 again, routed
     - -0.116
     - 3.326 / 3.366
     - 247
   * - 27
     - 26 with 3,000 um of wire a driver
     - -0.116
     - 3.393 / 3.488
     - 71
   * - 28
     - 22 with decoder 1's taps split round its Cg store, routed
     - -0.116
     - 3.260 / 3.353
     - 273

Run 23 and run 26 are the same settings and gave the same figures, and a
rebuild at the committed settings gives run 26's routed layout unchanged.
After the clock tree stage their setup is +0.128 ns at ss and hold +0.139 ns
at ff. The global route stage's repair inserted 290 buffers for slew and
load, resized 4,357 cells for setup and added 355 hold buffers, and still
left -0.276 ns of setup at ss on the output region's gate enable and -0.08
ns on decoder 1's line window. About 220 of the new slew buffers went round
the mouth of the channel under the Cg store, and the overflow there rose
from 247 to 2,586 in the incremental route:

.. code-block:: text

   [INFO GRT-9010] 230 gcell edges exceed the adjusted capacity by 247 tracks; all have free tracks.
   [INFO GRT-9010] 1336 gcell edges exceed the adjusted capacity by 2586 tracks; all have free tracks.

The overflow is nearly all horizontal and lies between 450 and 560 um, where
the register file's fields (``wbase_value``, ``wstride_value``), the
scan-enable tree and the ungated clock trunks leave the gap eastward between
the Co and Cg stores. Every edge still had free tracks, and detailed routing
of run 26 ended with no violation, but the route was started against the
rule of a global route without overflow.

The floorplan check on run 26 fails on two rules. The gates' cluster is
173.3 um from the ``clk_core`` register centroid at (1,561.7, 907.8) um,
further than run 15's 137.8 um, because the beat FIFO now spreads across
the 200 um strip at the east edge. ``spare_flop_parser_4`` is 93.1 um from
its leaf buffer (bar 30 um). The tree stage placed the flop 12.3 um from
that buffer, and the stage's repair then resized the buffer to
``bufbuf_16`` and moved it.
