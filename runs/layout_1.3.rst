Layout of release 1.3: spare cells and the clock tree
=====================================================

Release 1.3 is a new layout of the folded RTL (release 1.2's read-to-clear
in ``rtl/``) on the frozen outline, at the flow's 90 MHz target, with 55
spare groups placed after global placement and spare flops added after the
clock tree. The flow stops at global route when the latest ``clk_core``
sink is more than 20 ps later than release 1.1's 3.380 ns there
(``CLOCK_LATEST_REFERENCE``, ``CLOCK_LATEST_ALLOWANCE``). It stopped twice
before the tree was fixed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latest clk_core sink at global route
     - result
   * - 13a
     - spares as planned, tree as in release 1.1
     - 3.674 ns
     - stopped by the bar (3.400 ns)
   * - 13n
     - 13a without any spare cell (to the tree only)
     - 3.593 ns at the tree's padding (3.607 ns in 13a)
     - not routed
   * - 13b
     - 13a with leaf gates moved to their registers
     - 3.708 ns
     - stopped by the bar
   * - 13c
     - 13b with the ungated registers split into taps of at most 40
     - 3.379 ns
     - routed, 0 router violations, 0 antenna violations

The stop in 13a and 13b, from the global-route log::

    Clock tree: latest clk_core sink 3.674 ns at global route, bar 3.400 ns
    Clock tree: latest clk_core sink 3.708 ns at global route, bar 3.400 ns

Cause
-----

The fold changes ``config_registers`` by about 50 cells, and global
placement came out different from release 1.1's. The beat FIFO's registers
stayed in the east strip beside the AXI pins (x from 3,005 to 3,159 um in
both), but its eight leaf clock gates were pulled 540 um west, to about
(2,480, 895) um, against (3,020, 890) um in release 1.1. The tree builder
then spanned each gate's 144 registers from 540 um away with five buffer
levels, and the latest register came out at 3.607 ns on placement wires
against 3.278 ns in release 1.1 (three levels). Run 13n shows the same
with no spare cell at all, since the spare groups are placed after global
placement and the spare flops after the tree, so the spares are not the
cause.

With the gates at their registers (13b) the output region fell to 3.27 ns,
and the ungated tap became the latest at 3.620 ns. Its 127 registers
(synchronizers, wake-up and reset flags) lie all over the core, and one leaf
tree over them took six levels, against 2.83 ns in release 1.1.

Fix
---

- Before the leaf trees are built, a leaf clock gate more than 50 um from
  the middle of its registers goes there (25 gates moved in 13c).
- The ungated registers are split by place into taps of at most 40
  (``CLOCK_UNGATED_TAP_SINKS``), each with its own trunk from the cluster.

With both, the latest tap before padding was 3.344 ns (the first ungated
part) and the tree's latest sink 3.379 ns at global route, 1 ps earlier
than release 1.1's.

Results of 13c on the flow's extraction
---------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 90d)
     - 13c
   * - setup at ss, clk_core, after the ECO stage
     - +0.764 ns
     - +0.425 ns
   * - hold at ff, worst clock
     - +0.154 ns
     - +0.175 ns
   * - latest clk_core sink at global route
     - 3.380 ns
     - 3.379 ns
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - spare groups, cells
     -
     - 55 groups, 770 cells, 5,642 um2
   * - spare flops and their ties
     -
     - 117 and 117, 3,367 um2
   * - farthest spare flop from its leaf buffer
     -
     - 11.8 um (bar 30 um)
   * - farthest cell from a group, open area and edge channels
     -
     - 234.5 um (bar 257.1 um), 514.2 um (bar 526.6 um)

The ECO stage repaired the routed block with setup at +0.333 ns and hold
at +0.620 ns at ss before it (``build/flow/eco_changes.txt``). The spare
flops number 117, not 110: the proportional share gave the parser and
ungated regions fewer than eight each, and those were raised to eight.
Sign-off's figures of this layout are in ``runs/release_1.3.rst``.
