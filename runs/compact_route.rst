Compact outline: detailed route and finish
==========================================

Run 26 of "Compact outline: first placement and global route" is the first
layout of the compact outline that reached detailed routing, the finish and
a GDS (``make OUTLINE=compact gds``). It routes clean and meets setup and
hold at the flow's own report, but its ``clk_core`` tree misses the
insertion target, five pins miss the slew limit, and the floorplan check
fails on two rules. It is not a sign-off candidate.

We started the route from a global route that still overflowed. The first
global route overflowed by 247 and the incremental route after the stage's
repair by 2,586, nearly all of it horizontal and in the channel between
decoder 1's Co and Cg stores, and every edge over its adjusted capacity
still had free tracks. The flow's rule is to start detailed routing only from a global
route without overflow, so this route was a trial of whether the compact
capacities hold, and its database stands only as the best routed layout of
the outline so far.

Route
-----

Detailed routing cleared its markers in eight passes (7,457 after the
first) and the checks after fill found nothing:

.. code-block:: text

   router_violations 0
   antenna_violations 0
   wiring_faults 0
   Total wire length = 4066885 um

On the routed block's own extraction the route stage's repair began at
-0.064 ns of setup at ss, and the ECO stage took over at +0.046 ns and left
the following.

.. list-table:: ECO stage of run 26 (flow's extraction)
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at ss (ns)
     - +0.046
     - +0.098
   * - hold at ss (ns)
     - +0.553
     - +0.565
   * - setup at ff (ns)
     - +3.971
     - +3.990
   * - hold at ff (ns)
     - +0.114
     - +0.125
   * - ends under the hold margin at ff
     - 139
     - 11
   * - slew misses
     - 28
     - 5
   * - capacitance and fanout misses
     - 0
     - 0
   * - router, antenna and wiring faults
     - 0
     - 0

The finish reports +0.098 ns of setup at ss and +0.125 ns of hold at ff,
with every clock positive at both corners and no negative slack in total.
Cell area is 891,679 um2, and the placed design fills 65% of the core with
the macros.

Five pins still miss the slew limit, two on signal nets that the repair had
buffered round the congestion and three on the ungated branch of
``clk_core``, whose driver beside the cluster the ECO stage had already
split once (slew 1.023 ns):

.. code-block:: text

   load_slew40552/A                        0.75    1.26   -0.51 (VIOLATED)
   load_slew40358/X                        0.75    1.06   -0.31 (VIOLATED)
   clock_tap_ungated_3_1_pad33161/A        0.75    0.99   -0.24 (VIOLATED)
   clock_tap_ungated_0_1/A                 0.75    0.98   -0.23 (VIOLATED)
   clock_driver_ungated_0_split/X          0.75    0.95   -0.20 (VIOLATED)

Clock tree
----------

No sign-off parasitics exist for this layout, so the trunk report extracted
each corner itself with the kit's rules.

.. list-table:: Trunk report of run 26 at the 90 MHz grade
   :header-rows: 1

   * - figure
     - ss
     - ff
     - target
   * - regional gate clock pins (ns)
     - 0.417
     - 0.176
     - 1.0
   * - clk_core insertion (ns)
     - 3.615
     - 1.324
     - 3.5, and 3.45 with the project's margin
   * - clk_core skew (ns)
     - 0.599
     - 0.234
     - 0.6
   * - clk_rx insertion and skew (ns)
     - 2.180, 0.276
     - 0.816, 0.135
     - 3.0, 0.5
   * - clk_mem insertion and skew (ns)
     - 1.505, 0.093
     - 0.574, 0.042
     - 3.0, 0.5
   * - clk_cfg insertion and skew (ns)
     - 1.841, 0.211
     - 0.669, 0.093
     - 3.0, 0.5

The tree was padded to 3.366 ns on the global routes and came out 0.25 ns
later on the routed wires, where the standard outline's grows by about
0.08 ns. The latest sinks are the ungated branch (3.615 ns), decoder 1's Cg
store (3.588 ns) and decoder 0's Co store (3.521 ns):

.. code-block:: text

   region     sink    pin buffer  root trunk  gate   driver  trunk and tap  padding  leaf gate  leaf levels  arrival
   decoder 1  latest  0.388       0.029       0.569  0.631   0.205          1.767    0.000      0.000        3.588
   ungated    latest  0.388       0.000       0.000  0.912   0.408          0.511    0.722      0.674        3.615

In run 26 only the root trunk and the regional gates' outputs keep the
double width and spacing, because the wider tap and leaf nets detoured on
the global routes (see the placement record), so the trunks from the
drivers to the taps, up to 1.5 mm, are at the default width. That is not
the whole cause. Run 28 kept the rule on those trunks, took it off the tap
nets and the levels below, and split decoder 1's taps round its Cg store.
Its tree was padded to 3.353 ns on the global routes and also came out
0.24 ns later on the routed wires, with more skew and worse timing:

.. list-table:: Routed runs 26 and 28
   :header-rows: 1

   * - figure
     - run 26
     - run 28
   * - latest clk_core sink, global route / routed (ns)
     - 3.366 / 3.615
     - 3.353 / 3.597
   * - clk_core skew at ss (ns)
     - 0.599
     - 0.776
   * - overflow, first / after repair
     - 247 / 2,586
     - 273 / 2,874
   * - setup at ss after the ECO stage (ns)
     - +0.098
     - -0.293
   * - slew misses after the ECO stage
     - 5
     - 21

We had not found then why the routed tree grows by 0.25 ns here against
about 0.08 ns in the standard outline (see "Growth of the routed tree"
below). In run 26 the latest sinks sit behind the
memories' delay chains (1.75 ns of padding at decoder 1's Cg store) and
behind the ungated driver, whose slews miss the limit and which took
0.912 ns, against 0.55 to 0.63 ns for the others. Run 28 was dropped and
run 26 kept.

Floorplan check
---------------

``make OUTLINE=compact check-floorplan-final`` fails on two rules and
passes the others (outline, macro places and orientations, pins, layers,
grid, scan chains, spare groups and distances):

.. code-block:: text

   FAIL the gates' cluster is 173.3 um from the centroid of clk_core's registers, over 70 um
   FAIL spare flop spare_flop_parser_4 is 93.1 um from its clock buffer clkbuf_leaf_9_clock_tap_parser_0_1_out, over 30

Summary
-------

.. list-table:: Run 26 against the targets of the compact outline at 90 MHz
   :header-rows: 1

   * - item
     - result
     - target
   * - global route overflow (first / after repair)
     - 247 / 2,586
     - 0
   * - setup at ss, hold at ff (flow's report, ns)
     - +0.098, +0.125
     - 0 or more
   * - slew, capacitance, fanout misses
     - 5, 0, 0
     - 0
   * - router, antenna violations
     - 0, 0
     - 0
   * - clk_core insertion at ss (ns)
     - 3.615
     - 3.45
   * - clk_core skew at ss (ns)
     - 0.599
     - 0.6
   * - gates' cluster to register centroid (um)
     - 173.3
     - 70

Not run or unchecked: sign-off (``signoff run``) on this layout, so setup
and hold in both modes on sign-off's parasitics, DRC, LVS, IR drop and the
views; the 78.75 MHz grade; the early check and the equivalence proof of
this placement; the scan shift and four-state simulations. What must change
next is the channel between decoder 1's Co and Cg stores, which carries the
register file's fields and the trunks east from the gap, and the growth of
the tree from its global route to its routed wires, which the flow's clock
stop at 3.40 ns does not catch in this outline.

Growth of the routed tree (runs 29 to 36)
-----------------------------------------

Cause
~~~~~

We timed run 26's clock nets at three points with the same timer and the
kit's max rules: on the global routes of ``groute.odb``, on the routed
extraction of ``route.odb`` before the ECO stage, and on ``eco.odb``. The
routes are not the cause. On every clock net the routed wire delay is
within 0.015 ns of the global-route estimate. The latest register moved
from 3.406 to 3.478 ns, on the register file's leaf-gated registers, whose
0.1 ns we did not trace further. The ECO stage then added 0.13 to 0.32 ns:

.. list-table:: Latest arrival at ss in run 26, flow's extraction (ns)
   :header-rows: 1

   * - sink
     - global route
     - routed
     - after the ECO stage
   * - ungated tap 3 (``completed_count[7]``)
     - 3.346
     - 3.366
     - 3.548
   * - ungated register file (``wbase_value[8]``)
     - 3.376
     - 3.478
     - 3.515
   * - decoder 1 Cg store, ``clk0``
     - 3.267
     - 3.221
     - 3.545
   * - decoder 0 Co store, ``clk0``
     - 3.263
     - 3.262
     - 3.508

The ECO stage found four clock drivers over the slew limit less its margin
(0.675 ns) and split each into two clkbuf_16:

.. code-block:: text

   clock_driver_ungated_0    slew 1.023 ns   4,476 um of first wire
   clock_driver_decoder0_3   slew 0.805 ns   3,457 um
   clock_driver_decoder1_3   slew 0.704 ns   2,673 um
   clock_driver_decoder1_2   slew 0.680 ns   2,805 um

Each twin is one more load on its regional gate, and the twin is legalized
in the crowded cluster, so every tap behind the gate came out later (decoder
1's unsplit ``clock_driver_decoder1_0`` from 1.491 to 1.604 ns). The taps
behind the split drivers were then padded again to the latest of their
clock, which had itself moved, and padding can only add delay. The slews
were already there on the global routes (0.991 ns on
``clock_driver_ungated_0``), because each driver beside the cluster carries
up to four trunks and 5 mm of their first wire, which is mostly capacitance
on one cell. Most of the 0.25 ns of growth is therefore the ECO stage's
driver split, not the routing.

Attempts
~~~~~~~~

Every attempt starts from run 26's placement, which the flow rebuilds
unchanged.

.. list-table:: Runs 29 to 33 and 36
   :header-rows: 1

   * - run
     - change
     - result
   * - 29
     - ``CLOCK_DRIVER_WIRE`` 2,000 um
     - 9 to 13 drivers on each gate, the output gate from 0.905 to 1.178 ns,
       latest sink 3.684 ns after the tree stage and 3.751 ns at global
       route, where the flow stopped
   * - 30
     - ``CLOCK_TRUNK_STEP`` 1,000 um
     - one more buffer in each long trunk, latest sink 3.432 ns after the
       tree stage and 3.514 ns unpadded at global route, stopped
   * - 31
     - drivers over the slew limit split at global route, ahead of the
       padding
     - the same four drivers split and the latest unpadded tap stayed at
       3.363 ns, but the padding trimmed decoder 1's seventh tap driver
       to buf_8, its net was routed again round the band's macros (0.213 to
       0.440 pF), and the tap came out at 4.034 ns, stopped
   * - 32
     - as 31, tap drivers trimmed among buf_16, clkbuf_16 and buf_12
     - the same tap at 3.664 ns, stopped
   * - 33
     - as 31, tap drivers kept at buf_16
     - 3.372 ns at global route, routed
   * - 36
     - run 26 with each trunk's first buffer 150 um from the cluster
       (a tree-stage setting, not kept)
     - one more buffer on each trunk, latest sink 3.507 ns after the tree
       stage and 3.553 ns unpadded at global route (the beat FIFO's entry
       gates), stopped

Run 33 shows that the split does not pay for itself. The twins take the
farther half of the loads and still missed the limit on the routed wires
(0.914 and 0.757 ns), so the ECO stage split two of them again and padded
behind them, and the latest sink was 3.506 ns before the ECO stage (flow's
extraction), already over the bar. The global route also overflowed by 423
(run 26: 247) and missed setup by 2.287 ns at ss on the output gate's
enable, whose last net took 1.07 ns. The route stage's repair left
-0.997 ns, and the ECO stage began at -0.731 ns with 59 slew misses. We
stopped run 33 in the ECO stage and dropped the split. Run 35 below has the
same overflow and a setup miss of the same size without any split, so those
two come with the buf_16 tap drivers, not with the twins.

Any split that clears these slews adds load to an sdlclkp_4 gate, and the
padding then follows the latest tap. Run 36 kept the drivers' count and gave
them short first wires instead, but the extra buffer on every trunk made the
latest taps 0.18 ns later. The latest taps are the beat FIFO's entry gates
in the output strip, with three leaf levels below each, and they leave no
room for another stage or more load on the gates. The drivers' slews can
only be cleared once those taps come earlier, and we have not found how.

Slew misses
~~~~~~~~~~~

The three clock pins that miss the slew limit after run 26's ECO stage are
behind ``clock_driver_ungated_0``, whose twin still carries 3,086 um of first
wire (0.95 ns). They come from the split above and would go with a fix of
it. The two signal
pins are on a pair of buffers that the route stage's repair added between
the Cg store's channel and the output strip:

.. code-block:: text

   load_slew40358 (buf_6) at (1,869.9, 486.9) to load_slew40552 (buf_4) at (2,271.9, 258.4)
   net38078: 631 um apart, 2,134 um routed, 1.26 ns at load_slew40552/A

The detailed router took the net round the congestion between the Co and Cg
stores. The ECO stage's ``repair_design``, which runs in an incremental
global route session, left the net alone, and the extraction after the ECO
stage's routing finds it again. We have not checked whether that repair
sees the detour, and the two misses stay.

Spare flop
~~~~~~~~~~

The tree stage builds ``clkbuf_leaf_9_clock_tap_parser_0_1_out`` as a
bufbuf_16 12 um from ``spare_flop_parser_4``, and the legalizer after the
stage's repairs pushed it 93 um west in the crowded parser strip. The
repairs did not resize it. Run 34 held the spare flops' leaf buffers out
of those repairs, with a tree-stage setting that we wrote for it and did
not keep. The tree stage
then left the flop 12.3 um from its buffer, but the few held buffers changed
the trims at global route, and the flow stopped there at 4.025 ns on the same
tap as run 31: decoder 1's seventh tap, its driver trimmed to clkbuf_8 and
its net rerouted round the band's macros. Run 26 passed that stage by the
luck of this one trim.

Run 35 added ``CLOCK_TAP_DRIVERS = buf_16`` to run 34, as in run 33. It
passed global route at 3.372 ns, with the spare flop 12.3 um from its
buffer after the tree stage, but global
route overflowed by 423 and missed setup by 2.055 ns at ss (the ring node's
response FIFO), the route stage's repair left -1.247 ns with 80 slew
misses, and the four drivers of run 26 again missed the slew limit on the
routed wires (0.75 to 0.99 ns), with the latest sink at 3.449 ns before the
ECO stage split them. We stopped it in the ECO stage. Neither setting is
kept, and the spare flop stays 93.1 um from its buffer.

.. list-table:: Runs 26, 33 and 35 (flow's figures at ss)
   :header-rows: 1

   * - figure
     - run 26 (kept)
     - run 33
     - run 35
   * - latest ``clk_core`` sink at global route (ns)
     - 3.366
     - 3.372
     - 3.372
   * - overflow of the first global route
     - 247
     - 423
     - 423
   * - setup after global route (ns)
     - -0.276
     - -2.287
     - -2.055
   * - setup and slew misses before the ECO stage
     - +0.046 ns, 28
     - -0.731 ns, 59
     - -1.247 ns, 80
   * - latest ``clk_core`` sink before the ECO stage (ns)
     - 3.478
     - 3.506
     - 3.449
   * - clock drivers split in the ECO stage
     - 4
     - 2 (twins)
     - 4

State
~~~~~

The build folder holds run 26's layout again, which make finds current at
the committed settings, and its figures above stand: ``clk_core`` insertion 3.615 ns and skew 0.599 ns
at ss in the trunk report, five slew misses, and the floorplan check failing
on the gates' cluster (173.3 um) and on ``spare_flop_parser_4`` (93.1 um).
We did not change the cluster's place. The beat FIFO's 1,160 registers at
the east edge pull the centroid east, and the cluster would have to move about
100 um east of the vertical middle line, which breaks the rule that it sits
on that line. None of runs 29 to 36 reached the finish, so none had a trunk report,
a floorplan check or sign-off, and their arrivals are the flow's own
extraction, which read 0.04 to 0.07 ns earlier than the trunk report on run
26.

The beat FIFO fenced toward the cluster (runs 37 and 38)
--------------------------------------------------------

Both the centroid rule and the latest taps point at the AXI master's beat
FIFO. Its 1,193 named instances (1,169 ``clk_core`` registers) sit at the
east edge, mean x 2,701 um, and alone move the register centroid about
135 um east of the middle line; its entry gates are among the latest taps.
We grouped those instances into an exclusive placement region
(``odb::dbRegion_create``, ``dbGroup_create``) of 260 x 260 um in the band,
made in the placement stage before global placement, with the rest of run
26's settings, and ran each to global route in a build folder of its own
(six threads each):

.. list-table:: Runs 37 and 38 against run 26, flow's figures at ss
   :header-rows: 1

   * - figure
     - run 26
     - run 37: fence (1,470, 870) to (1,730, 1,130) um
     - run 38: fence (1,260, 950) to (1,520, 1,210) um
   * - setup at placement, ideal clocks (ns)
     - (not kept)
     - -0.349
     - -0.727
   * - overflow of the first global route
     - 247
     - 21,405
     - 23,090
   * - latest ``clk_core`` sink at global route (ns)
     - 3.366
     - 4.673
     - 4.210

The FIFO's write bus from the mosaic writer and its read mux toward the
``m_axi_*`` pins then cross the band twice, through the channels beside the
window buffer and decoder 1's band store, and the global route overflowed
by about 90 times run 26's. The latest sinks were the output gate's
branches, routed round that congestion (up to 4.2 ns). Both runs stopped at
the flow's clock stop (3.40 ns) at global route. The fence was not kept, and
a third place west of the middle line, which would lengthen both buses
further, was not run. With these two, four floorplans have missed the
centroid rule (runs 1 to 28 and these), and the rule stays a listed miss in
``signoff/pending`` (``check_floorplan:compact:gate_centroid``).

Second ECO round and the spare flop (run 39)
--------------------------------------------

Run 26's five slew misses are on nets that the ECO stage made itself: the
long net between two repair buffers that its own routing took round the
congestion, and the ungated driver's twin. Both were in place only after
the stage had routed, so a second round of the same stage on its result
sees them on their routed wires (``ECO_ROUNDS = 2`` in
``flow/compact.mk``; ``flow/eco2.tcl`` runs ``flow/eco.tcl`` again from
``eco.odb`` into ``eco2.odb``, and the finish starts from it). The same run
moves spare flops that stand farther than ``SPARE_FLOP_REACH`` from their
clock buffer back beside it, with their tie cell, and routes their nets
again; that rule is in ``flow/eco.tcl`` for both outlines and found no flop
in the standard one. We ran ``make OUTLINE=compact gds`` from the placement
on, which rebuilt run 26 to the first round (``eco_changes.txt`` of run 26
but for the spare flop, 93.1 um from its buffer, moved to 23.6 um):

.. list-table:: Run 39 (flow's figures; insertion and skew from the trunk report at ss, 90 MHz grade)
   :header-rows: 1

   * - figure
     - run 26, one round
     - run 39, after the second round
   * - setup at ss, hold at ff (ns)
     - +0.098, +0.125
     - +0.033, +0.151
   * - slew, capacitance, fanout misses
     - 5, 0, 0
     - 0, 0, 0
   * - router, antenna violations
     - 0, 0
     - 0, 0
   * - farthest spare flop from its clock buffer (um)
     - 93.1
     - 23.6
   * - ``clk_core`` insertion at ss (ns)
     - 3.615
     - 3.631
   * - ``clk_core`` skew at ss (ns)
     - 0.599
     - 0.616

The second round split the twin ``clock_driver_ungated_0_split`` (slew
0.988 ns) and padded the two ungated taps behind it to 3.545 ns, which cost
16 ps of insertion and took the skew 16 ps over 0.6 ns. It added 13 cells
and routed 17 nets again. Sign-off's ``--only
slack,electrical,clocks,parasitics,corners,placement`` on run 39 at 90 MHz
passed all six (electrical 19 of 19, slack 42 of 42), where run 26 failed
electrical on the five pins. The floorplan check on the routed layout holds
every rule but the gate cluster's distance to the register centroid
(173.3 um), which is listed in ``signoff/pending``. Insertion and skew stay
misses of the specification's targets, listed there too, with their cause
and the attempts above.
