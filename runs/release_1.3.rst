Release 1.3
===========

Release 1.3 of the dscd block is a new base layout. Its RTL has release
1.2's read-to-clear (``STATUS_DROPS_RC`` at 0x05, version 2) written in, and
its standard-cell area carries 55 spare groups and 117 spare flops for later
metal-only fixes (specification, section Spare cells). The layout was made
at the flow's 90 MHz target on the frozen outline, as release 1.1's was
(``runs/layout_1.3.rst``), and signed off at both speed grades with the base
configurations ``signoff/dscd90.toml`` and ``signoff/dscd.toml``.

The runs
--------

Each grade ran in a clean clone beside the project's checkout with
``make signoff SIGNOFF_FLAGS=--release`` and ``SIGNOFF_GRADES`` set to the
clone's grade. Each clone built the layout from synthesis and the views,
then ran the sign-off command and the project's own checks. Both clones
rebuilt the final DEF (SHA-256 69da218d...) and GDS (91bd7f0a...) byte for
byte equal to the working build, and views equal to the committed ones. The
sign-off record of both configurations was renewed first (``--record`` on
size, bench, placement, power, slack, routing, constrained and exceptions)
and committed. The clones started at ad5ea36 and were brought to e1d5314
before their sign-off step read the record. Those commits changed only run
records, documents and the record itself, none of which the build reads.

The 78.75 MHz clone's first sign-off attempt lost its routing check to the
machine's memory limit (a router tile was killed while the record run of the
same grade and the other release run were routing too). That attempt was
stopped, and the sign-off step was run again in the same clone on the same
build, alone in its routing check, with 6 cores. The run below is that one.

.. list-table:: Release runs
   :header-rows: 1

   * - grade
     - configuration
     - commit
     - verdict
     - own checks
   * - 90 MHz (11.111 ns)
     - ``signoff/dscd90.toml``
     - e1d5314
     - **SIGNOFF PASS**, 32 checks passed, frozen and levels not applicable
     - 7 of 7 passed
   * - 78.75 MHz (12.698 ns)
     - ``signoff/dscd.toml``
     - e1d5314
     - **SIGNOFF PASS**, 32 checks passed, frozen and levels not applicable
     - 7 of 7 passed

Item counts at each grade: lock 3, rebuilt 6, design 14, size 2, structure
7, bench 18, coverage 3, mutants 2, gatesim 24, equiv 6, rtl 6, crossings 9,
placement 4, macros 7, grid 7, routing 6, antenna 1, power 6, ir 2, drc 3,
lvs 10, corners 12, parasitics 3, slack 42, clocks 28, electrical 19, sdc
23, constrained 19, exceptions 3, goals 3, faults 15 and record 21. The
faults are the power fault, the view, trunk, scan, four-state and floorplan
faults, the two read-to-clear faults (``tests/faults/clear_wins.patch``) and
the four spare-cell faults: a group removed, a gate dropped from the
``dont_touch`` list, a spare input untied, and a spare flop on another
region's leaf net. Excerpts: ``runs/excerpts/release_1.3_90.txt`` and
``release_1.3_78.75.txt``.

The own checks of ``make signoff`` at each grade: the trunk report (below),
scan shift (``SCAN PASS: 8 of 8 chains shift, 13092 flops``, with the 117
spare flops listed as left out of the chains), the four-state run
(``XPROP PASS: 2195 checks``), the power ratio, the routed floorplan and
spare-cell check, and the view checks (471 LEF pins equal to the DEF, 35
ports equal to the RTL, 888 port checks a corner within 35.7 ps (ss),
19.4 ps (tt) and 5.4 ps (ff) of the flat block).

Release 1.1 against release 1.3
-------------------------------

Release 1.1's figures are those of its release runs (``runs/release_1.1.rst``,
layout of 47ef4ee, run 90d), and release 1.3's those of the runs above, both
on sign-off's parasitics with 5% OCV.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - check
     - 90 MHz, 1.1
     - 90 MHz, 1.3
     - 78.75 MHz, 1.1
     - 78.75 MHz, 1.3
   * - setup, func, ss / tt / ff
     - +0.896 / +3.865 / +4.215
     - +0.508 / +3.817 / +4.238
     - +1.687 / +4.288 / +4.961
     - +0.715 / +3.817 / +4.968
   * - setup, shift, ss / tt / ff
     - +7.416 / +9.277 / +10.113
     - +6.731 / +8.891 / +9.897
     - +9.003 / +10.864 / +11.700
     - +8.318 / +10.478 / +11.484
   * - hold, func, ss / tt / ff
     - +0.602 / +0.282 / +0.144
     - +0.614 / +0.291 / +0.167
     - same as 90 MHz
     - same as 90 MHz
   * - hold, shift, ss / tt / ff
     - +0.602 / +0.282 / +0.144
     - +0.641 / +0.302 / +0.174
     - same as 90 MHz
     - same as 90 MHz

The worst setup at 90 MHz is now a recovery check, from the core reset's
synchronizer to a line-window register of decoder 0 (+0.508 ns), with the
worst data path at +0.590 ns. At 78.75 MHz the worst setup is the
``m_axi_wready`` input into the write data registers on ``clk_mem``
(+0.715 ns), whose period does not follow the grade. Paths through the SRAMs
rest on their typical-only view and are estimates.

.. list-table:: Clocks at ss and ff, trunk report of the 90 MHz run (ns)
   :header-rows: 1

   * - item
     - limit
     - 1.1, ss
     - 1.3, ss
     - 1.1, ff
     - 1.3, ff
   * - regional gates' clock pins
     - 1.0
     - 0.434
     - 0.441
     - 0.189
     - 0.191
   * - clk_core insertion
     - 3.5
     - 3.463
     - 3.432
     - 1.293
     - 1.259
   * - clk_core skew
     - 0.6
     - 0.539
     - 0.564
     - 0.236
     - 0.206
   * - decoder 0, earliest to latest
     -
     - 2.897 to 3.462
     - 2.938 to 3.432
     - 1.038 to 1.293
     - 1.056 to 1.259
   * - decoder 1
     -
     - 2.977 to 3.462
     - 2.875 to 3.393
     - 1.078 to 1.278
     - 1.042 to 1.259
   * - output
     -
     - 2.885 to 3.463
     - 2.830 to 3.400
     - 1.041 to 1.250
     - 1.037 to 1.239
   * - parser
     -
     - 3.015 to 3.393
     - 3.023 to 3.400
     - 1.102 to 1.261
     - 1.087 to 1.257
   * - ungated
     -
     - 2.971 to 3.390
     - 2.896 to 3.338
     - 1.087 to 1.260
     - 1.073 to 1.258
   * - clk_rx insertion, skew
     - 3.0, 0.5
     - 2.366, 0.397
     - 2.180, 0.227
     - 0.861, 0.133
     - 0.811, 0.114
   * - clk_mem insertion, skew
     - 3.0, 0.5
     - 1.761, 0.132
     - 1.917, 0.126
     - 0.678, 0.057
     - 0.722, 0.050
   * - clk_cfg insertion, skew
     - 3.0, 0.5
     - 1.777, 0.236
     - 1.634, 0.204
     - 0.626, 0.078
     - 0.610, 0.093

clk_core insertion is 3.432 ns, under the 3.45 ns kept for differences
between the flow's extraction and sign-off's, so the open item of release
1.1 and 1.2 (``trunk-insertion-margin``, 3.463 ns) is closed. The latest
sink is now decoder 0's Y line store, and the region counts include the
spare flops (33 for each decoder, 23 for output, 8 each for parser and
ungated, 4 for each other clock). The earliest output sink is a spare flop,
whose leaf net is one of the earliest of its region. Skew rose by 25 ps to
0.564 ns, within the 0.6 ns limit. Both reports are committed as
``runs/excerpts/trunk_report_1.1.txt`` and ``trunk_report_1.3.txt``.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.3
   * - cells after synthesis
     - 58,418
     - 58,460 (the read-to-clear adds 42)
   * - placed cells, with tree, repair and taps
     - 80,467
     - 81,890, of which 1,004 spare cells (80,886 without them)
   * - cell area
     - 868,394 um2
     - 875,112 um2, of which 9,010 um2 spare cells
   * - utilization at the frozen outline (sign-off)
     - 49.24%
     - 49.34% (the spares alone 0.13 points)
   * - idle ratio, 90 / 78.75 MHz
     - 3.9% / 4.2%
     - 4.0% (4.006 of 99.847 mW) / 4.3% (3.744 of 87.613 mW)
   * - static IR drop, 90 / 78.75 MHz
     - 0.178% / 0.170%
     - 0.178% (3.21 mV on VGND) / 0.170% (3.06 mV)
   * - power at the workload, 90 / 78.75 MHz
     - 208.9 / 192.4 mW
     - 209.2 / 192.6 mW
   * - decode rate, 90 / 78.75 MHz
     - 310.6 / 271.8 Mpixel/s
     - 310.6 / 271.8 Mpixel/s
   * - decoder wake-up
     - 0 cycles
     - 0 cycles (48 wakes a decoder in the workload run)

Power, IR drop and the idle ratio rest on the SRAM's typical-only view and
are estimates.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - legal standard-cell area, pitch
     - 3.969 mm2, 268.6 um
   * - groups, cells, area
     - 55 of 55 planned, 770 cells (715 gates, 55 tie cells), 5,642 um2
   * - spare flops, with their tie cells
     - 117 flops and 117 tie cells, 3,367 um2
   * - flops by clock
     - clk_core 105 (decoder 0 33, decoder 1 33, output 23, parser 8,
       ungated 8), clk_rx 4, clk_mem 4, clk_cfg 4
   * - farthest spare flop from its leaf buffer
     - 11.8 um (bar 30 um)
   * - farthest cell from a group, outside the macro zones
     - 234.5 um (bar 257.1 um)
   * - farthest cell from a group, in a macro zone
     - 514.2 um (bar 526.6 um), a clk_rx driver in the south-west corner
   * - farthest legal site from a group
     - 235.8 um (bar 257.1 um)
   * - ``dont_touch`` cells in the final database
     - 2,391, every spare gate and tie cell among them, no spare flop

Views
-----

``make views`` built these from the layout. The LEF, the timing models and
the SDC of each mode at each grade are committed under ``views/``, and
sign-off's ``rebuilt`` check found them equal to the ones just built (6 of
6 items in each configuration). The other views are built, not committed.

.. list-table:: Hand-off views not committed
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``dscd.def``
     - 129,266,691
     - 69da218dc35b358ecb5ba3e5f57eb87eedae4fa93f7d13a9a5a30c5bd13a58ea
   * - ``dscd.gds``
     - 146,891,890
     - 91bd7f0a24e2f8a340272671fa75595a9b83dda67c61127eb972ac11a4e53cfc
   * - ``dscd.v``
     - 32,937,338
     - fdd50f6a9705c94514fd8cfa555186c57b3017b5d119f41ecd6564aa804338b5
   * - ``dscd_pg.v``
     - 59,581,996
     - 4dbebe9c277f8bdfcc6f2bc85f041d6e141c627970fa747bd9e4dfa0a13524ae
   * - ``dscd_ss.spef``
     - 136,174,197
     - 687788b739df3a252156212fb123604d3908880c3a65ac1d9b5cfc6e14c074ba
   * - ``dscd_tt.spef``
     - 133,631,333
     - 5e5d573043254f51a7153e7e5434d3974409831a399634de93fafaf0b25f9374
   * - ``dscd_ff.spef``
     - 129,231,500
     - 590c6870ce9077d16806a3a7bf378c8426b5dc59ba661626ba29ad914170f396

Open and untested
-----------------

- Nothing of the sign-off command is open, and ``signoff/pending`` has no
  row left.
- The metal-only ECO that uses the spares has not been tried. The spares'
  placement, ties and clocks are checked, not their use.
- ``make grade-paths`` and ``make risks`` ran on the working build of this
  layout (byte for byte the release DEF) with the record runs' parasitics,
  not in the release clones. The regional gate enables keep +1.277 ns of
  setup at ss at 90 MHz (release 1.1: +2.200) and +2.816 ns at 78.75 MHz
  (+3.739), the parser gate the worst. The pin placer moved several pins
  along their edges for the new netlist (``doc/integration.rst``).
- The spare flops are 117, seven over the planned 110, because small
  regions get eight each.
- As before: VESA conformance is untested, scan capture is not simulated,
  the gate-level runs have no delays, and figures that rest on the SRAM's
  typical view are estimates.
