Compact outline: detailed route and finish
==========================================

Detailed routing of the compact outline was not started. The flow starts it
only from a global route without overflow and with the clock tree inside its
bar, and none of the fifteen runs in "Compact outline: first placement and
global route" got there. The best of them overflowed by 7,211 and the
committed floorplan by 11,597, and the latest ``clk_core`` sink on the
global routes was 3.64 to 5.74 ns against the flow's stop at 3.40 ns, which
keeps the 3.45 ns that the project holds at sign-off and the
specification's 3.5 ns.

.. code-block:: text

   Clock tree: latest clk_core sink 3.762 ns at global route, bar 3.400 ns
   Error: groute.tcl, 54 Clock tree: latest clk_core sink 3.762 ns is later than 3.400 ns

So the compact outline has no routed database, GDS or views yet, and the
following are unchecked for it:

* setup and hold on extracted parasitics at every corner, in both modes, at
  90 and 78.75 MHz
* the trunk report: ``clk_core`` insertion and skew, the regional gates'
  clock pins, the other clocks' insertion and skew, and the gate enables
* DRC, LVS and antennas, slew, capacitance and fanout
* static IR drop on the compact grid (expected near the standard outline's
  0.18%, since the current is the same and the straps are shorter)
* the floorplan check on the routed layout (layers of the routed wires, the
  spare flops on their leaf nets after the tree)
* the idle power ratio and the decode rate, which follow the RTL and are
  expected as in the standard outline

What must change before a route is worth starting is in the record of the
placement runs: the overflow in the pocket under decoder 1's rate buffer,
in the channel under decoder 1's Cg store where its line window gathers, and
beside the AXI master's burst FIFO at the east edge, and the 0.1 to 0.3 ns
that the clock nets there gain on the global routes.
