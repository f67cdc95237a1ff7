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

We have not found why the routed tree grows by 0.25 ns here against about
0.08 ns in the standard outline. In run 26 the latest sinks sit behind the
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
