Spare cell checks of release 1.3
================================

The floorplan check (``scripts/check_floorplan.py``, with the spare part in
``scripts/check_spares.py``) now holds the spare groups and spare flops of the
placed and routed layouts to the plan. It reads three lists that the flow
writes beside the layout DEF, since DEF does not carry ``dont_touch``:
``place_dont_touch.txt`` or ``final_dont_touch.txt``, ``spare_plan.txt`` and,
once the tree is built, ``spare_flops.txt``. A missing list fails the check.

What is checked
---------------

Every group must hold exactly the mix of ``SPARE_GATES`` and one ``conb_1``,
and the group count must lie within 10% of ``SPARE_GROUPS`` and match the
names of the plan. Every spare cell must be FIXED. Gates and tie cells must be
on the ``dont_touch`` list and spare flops must not be, because the tree
builder cannot reconnect a ``dont_touch`` flop. Every gate input must sit on a
net driven by its own group's tie cell, no gate output may be on a net, and a
tie net may reach nothing but its own group's pins.

Spare flops must be absent from the placed layout. On the routed layout we
count them by region (within 10% of ``SPARE_FLOPS``, at least
``SPARE_REGION_FLOPS`` in each clk_core region, exactly ``SPARE_CLOCK_FLOPS``
on clk_rx, clk_mem and clk_cfg). Each flop must be a ``dfrtp_1``, clocked from
a buffer whose tree walks up, through buffers and clock gates in the DEF's
nets, to a tap net (``clock_tap_<region>_*`` or ``clock_gates_<region>_*``) of
its own region, and placed within ``SPARE_FLOP_REACH`` of that buffer, centre
to centre. Its D and RESET_B must be on its own tie's LO and HI alone, and
every other pin must be open, so that no chain can pass through it. The scan
part of the same script leaves spare flops out of its "no scan twin" rule.

Distances use the bars of ``scripts/spare_geometry.py``, computed from the
floorplan DEF and the macro LEF, against each group's centre (the mean of its
14 cells' centres). A standard cell outside the macro zones must be within the
open-area bar, one inside a zone within the channel bar, and so must every
legal-area sample point. The sample points are what catch a group taken out
of an empty stretch of rows.

``scripts/check_scan.py`` lists the spare flops of the netlist by region as
left out of the chains, and fails if one of them is a scan flop, drives a net
or takes its data from anything but a tie cell.

Results on the layout
---------------------

The placed layout is the flow's ``place.def`` of this release (spare plan
written at placement). The flow then stopped at global route on its own
clock-tree bar (latest clk_core sink 3.674 ns, then 3.708 ns on a second run,
against 3.400 ns), so no routed layout with spares exists yet. We ran the
routed checks on that run's ``cts.def``, which holds the real spare flops but
no wires, with a ``dont_touch`` list made from the placed list and the flop
ties. Its only failure is the expected one::

    FAIL the layout has no routed signal wires

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
   * - legal standard-cell area
     - 3.969 mm2
     - 3.969 mm2
   * - pitch for 55 groups
     - 268.64 um
     - 268.64 um
   * - open-area bar
     - 257.1 um
     - 257.1 um
   * - channel bar
     - 526.6 um
     - 526.6 um
   * - spare groups, cells
     - 55, 770
     - 55, 770
   * - farthest cell outside the zones
     - 218.6 um (69,985 cells)
     - 227.2 um (72,189 cells)
   * - farthest cell in a zone
     - 503.3 um (4,501 cells)
     - 514.2 um (4,312 cells)
   * - farthest legal-area point
     - 235.8 um (145,926 points)
     - 235.8 um
   * - spare flops
     - none
     - 117
   * - farthest flop from its buffer
     -
     - 12.3 um (bar 30 um)

The flops were 33 in each decoder, 23 in output, 8 in parser, 8 in ungated
and 4 on each other clock. The total of 117 is 6% over the 110 planned, since
the eight-flop floor lifts the two small regions. The tightest margin is the
channel bar, with ``clock_driver_rx_0`` in the south-west corner 12 um inside
it. The placed check takes 5 s and the routed one about 20 s.

On the netlist after the tree, ``check_scan.py`` printed::

    spare flops left out of the chains: 117 (cfg 4, decoder0 33, decoder1 33, mem 4, output 23, parser 8, rx 4, ungated 8), since their data is tied and their outputs drive nothing
    SCAN PASS: 8 of 8 chains shift, 13092 flops, 90 MHz grade

Damaged inputs
--------------

Each damage went into a copy of the DEF or list in a scratch folder, and the
check was run on the copy. The scripts are in ``tests/faults/``, and the rest
were one-off edits. Every run exited with 1 and printed the line below (with
the "no routed signal wires" line as well on the copies of ``cts.def``).

.. list-table::
   :header-rows: 1

   * - damage
     - layout
     - message
   * - ``spare_group_removed.py`` (spare_3_6)
     - placed
     - ``946 legal-area points are more than 257.1 um from a spare group``,
       with 263 cells outside and 18 inside the zones over their bars
   * - ``spare_group_removed.py ... 6``
     - placed
     - ``49 spare groups, more than 10% off the 55 planned``
   * - xor2_2 taken out of spare_5_0
     - placed
     - ``spare group spare_5_0 is not the planned mix: 1 xor2_2 missing``
   * - ``spare_unfixed.py``
     - placed
     - ``spare cell spare_0_1_a21oi_2_0 is PLACED, not FIXED``
   * - ``spare_dont_touch_dropped.py``
     - placed
     - ``spare cell spare_5_0_nand2_2_0 is not dont_touch``
   * - ``spare_input_untied.py``
     - placed
     - ``input A of spare cell spare_0_1_nand2_2_0 is open``
   * - ``spare_output_used.py``
     - placed
     - ``output Y of spare cell spare_0_1_inv_2_0 is on net spare_0_1_inv_2_0_used, not open``
   * - a functional input put on spare_5_0_tie_lo
     - placed
     - ``tie net spare_5_0_tie_lo of spare_5_0 also reaches _047262_ A``
   * - ``cts.def`` checked as a placed layout
     - tree
     - ``117 spare flops and 117 of their tie cells in the placed layout``
   * - ``spare_flop_wrong_net.py``
     - tree
     - ``spare flop spare_flop_decoder0_0 of region decoder0 is clocked from clock_tap_decoder1_1_1_out``,
       and 840.5 um from that buffer
   * - spare_flop_mem_2 added to the list
     - tree
     - ``spare flop spare_flop_mem_2 is dont_touch``
   * - tie net of spare_flop_output_3's D removed
     - tree
     - ``D of spare flop spare_flop_output_3 is open``
   * - spare_flop_ungated_2 moved 40 um east
     - tree
     - ``spare_flop_ungated_2 is 45.8 um from its clock buffer``
   * - spare_flop_parser_7 removed
     - tree
     - ``clk_core region parser has 7 spare flops, under 8``
   * - Q of spare_flop_cfg_1 put on a net
     - tree
     - ``Q of spare flop spare_flop_cfg_1 is on net q_used, not open``
   * - D of spare_flop_mem_0 on ``scan_en`` in the netlist
     - tree netlist
     - ``spare flop spare_flop_mem_0 has data scan_en, not from a tie cell``
       and ``SCAN FAIL`` from ``check_scan.py``

The four damages that ``signoff/dscd_shared.toml`` now runs as faults on the
routed block (removed group, dropped ``dont_touch`` entry, untied input and
flop on a wrong net) were also run through ``make check-floorplan-final`` on a
routed stand-in, release 1.2's ``final.def`` with groups from this plan and
flops on its own leaf nets inserted by a scratch script. Each stopped make
with the same messages.

Routed layout
-------------

The routed layout of the release (run 13c, ``runs/layout_1.3.rst``) then
passed the routed check in the flow's build and in both release runs:
55 of 55 groups, 117 spare flops at most 11.8 um from their leaf buffers,
the farthest cell outside the macro zones 234.5 um from a group (bar
257.1 um), the farthest in a zone 514.2 um (bar 526.6 um) and the farthest
legal-area point 235.8 um (bar 257.1 um). The four damages were run by hand
on copies of that ``final.def`` and its lists, and each check failed with its
message (a removed ``spare_3_6`` left 250 cells past the open bar, up to
380.1 um). In both release runs the sign-off command's ``faults`` check ran
the four as its own faults and passed 15 of 15 (``runs/release_1.3.rst``).
``make layout-picture`` drew ``runs/layout.png`` from the routed layout.

Not run
-------

The damages that are not sign-off faults (an output used, a cell unfixed,
the flop damages other than the wrong net) were run on the placed layout,
``cts.def`` and the stand-in, not on the routed layout.
