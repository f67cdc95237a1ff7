Release 1.2
===========

Release 1.2 of the dscd block makes the status counts clearable: a read of
``STATUS_DROPS_RC`` (0x05) returns the drop and line-tag error counts of
``STATUS_DROPS`` and zeroes them in the cycle that it is performed, and
``CONFIG[7:0]`` reads version 2 (``doc/interface.rst``). It is a functional
ECO on the routed block of release 1.1 (``runs/eco_1.2.rst``): the flow
rebuilds release 1.1's layout, ``make eco-layout`` edits it by RTL names, and
the changed block is signed off at both speed grades with its own
configurations, ``signoff/dscd90_eco.toml`` and ``signoff/dscd_eco.toml``.

The runs
--------

Each grade ran in a clean clone beside the project's checkout, with
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` and
``SIGNOFF_GRADES`` set to the clone's grade. Each clone built release 1.1's
layout from synthesis, applied the patches, synthesized the patched RTL,
ran the ECO, built the changed block's views and proved the ECO netlist
equal to the patched RTL (EQUIVALENT) before the sign-off command ran. Both
clones rebuilt the frozen final DEF of release 1.1 (SHA-256 10289b8f...),
the ECO's final DEF (fa8f82f2...) and GDS (bec63bb7...) byte for byte, and
views equal to the committed ones. The sign-off record of both
configurations was renewed before (``--record`` on size, bench, placement,
power, slack, routing, constrained and exceptions) and committed.

The clones started at 5afbc9e and were brought to af9f34f while the layout
was being built. Those commits changed only the ECO configurations (the
faults below), ``signoff/pending`` and run records, none of which the build
reads. The first attempt of each grade did not reach a verdict on its own:
at 78.75 MHz the sign-off command was stopped by the machine's memory limit
while a third run was going, and at 90 MHz four faults could not copy the
project because the disk was full (32 checks passed, faults failed). Old
build folders were removed and the sign-off step was run again in each
clone on the same build, and those are the runs below. The 90 MHz clone's
own checks are those of its first attempt, on the same build.

.. list-table:: Release runs
   :header-rows: 1

   * - grade
     - configuration
     - commit
     - verdict
     - own checks
   * - 90 MHz (11.111 ns)
     - ``signoff/dscd90_eco.toml``
     - af9f34f
     - **SIGNOFF PASS**, 33 checks passed, levels not applicable
     - 6 passed, 1 failed (trunk comparison)
   * - 78.75 MHz (12.698 ns)
     - ``signoff/dscd_eco.toml``
     - af9f34f
     - **SIGNOFF PASS**, 33 checks passed, levels not applicable
     - 6 passed, 1 failed (trunk comparison)

Item counts at each grade: lock 3, rebuilt 6, design 14, size 2, structure
7, bench 18, coverage 3, mutants 2, gatesim 24, equiv 6, rtl 6, crossings 9,
frozen 6, placement 4, macros 7, grid 7, routing 6, antenna 1, power 6, ir
2, drc 3, lvs 10, corners 12, parasitics 3, slack 42, clocks 28, electrical
19, sdc 23, constrained 19, exceptions 3, goals 5, faults 10 (the power
fault and the two read-to-clear faults included) and record 21. The own
check that fails at both grades is the trunk comparison (below), which is
open in ``signoff/pending``; that file's two rows name no check of the
sign-off command. Excerpts: ``runs/excerpts/release_1.2_90.txt`` and
``release_1.2_78.75.txt``.

Slack
-----

Worst slack after extraction, 5% OCV, in ns. The worst paths lie outside
the change, so every figure equals release 1.1's.

.. list-table:: Setup slack, release 1.1 and release 1.2 (ns)
   :header-rows: 1

   * - mode, corner
     - 90 MHz, 1.1
     - 90 MHz, 1.2
     - 78.75 MHz, 1.1
     - 78.75 MHz, 1.2
   * - func, ss
     - +0.896
     - +0.896
     - +1.687
     - +1.687
   * - func, tt
     - +3.865
     - +3.865
     - +4.288
     - +4.288
   * - func, ff
     - +4.215
     - +4.215
     - +4.961
     - +4.961
   * - shift, ss
     - +7.416
     - +7.416
     - +9.003
     - +9.003
   * - shift, tt
     - +9.277
     - +9.277
     - +10.864
     - +10.864
   * - shift, ff
     - +10.113
     - +10.113
     - +11.700
     - +11.700

Hold slack is the same in both modes and at both grades, before and after:
+0.602 ns at ss, +0.282 ns at tt and +0.144 ns at ff. The paths that the
change makes or touches keep at least 1.855 ns of setup at ss at 90 MHz and
0.357 ns of hold at ff (``runs/eco_1.2.rst``).

Frozen figures and other results
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - goal or limit
   * - cells added, removed, resized, moved
     - 50, 0, 0, 0
     - at most 100 added, none moved
   * - nets rerouted (sign-off's count)
     - 117
     - recorded
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged (``frozen`` 6 of 6)
     - unchanged
   * - cell area
     - 868,820 um2 (868,394 in release 1.1)
     - recorded
   * - cells synthesized from the patched RTL
     - 58,460 (58,418)
     - 72,000
   * - decode rate
     - 310.6 / 271.8 Mpixel/s at 90 / 78.75 MHz
     - 276.0 / 241.5
   * - power at the workload (tt, SRAMs estimated)
     - 208.9 / 192.4 mW
     - recorded
   * - static IR drop (estimate)
     - 0.178% / 0.170%
     - 3%
   * - idle standard-cell power against full load (estimate)
     - 3.9% (3.92 of 99.4 mW) / 4.2% (3.68 of 87.2 mW)
     - 15%
   * - coverage, mutants of the patched RTL
     - lines 97.6%, branches 96.2%; 28 of 30, 19 of 20
     - 90%; 85% and 70%

Clocks
------

The trunk reports of the frozen layout and of the changed block, each
extracted by the report at both corners in the release runs (``make
trunk-compare``):

.. list-table:: Trunk report, frozen layout and release 1.2 (ns)
   :header-rows: 1

   * - figure
     - frozen
     - release 1.2
     - limit
   * - clk_core insertion, ss / ff
     - 3.463 / 1.293
     - 3.463 / 1.293
     - 3.5
   * - clk_core skew, ss / ff
     - 0.539 / 0.236
     - 0.539 / 0.236
     - 0.6
   * - clk_rx insertion and skew, ss
     - 2.366, 0.397
     - 2.366, 0.397
     - 3.0, 0.5
   * - clk_mem insertion and skew, ss
     - 1.761, 0.132
     - 1.761, 0.132
     - 3.0, 0.5
   * - clk_cfg insertion and skew, ss
     - 1.777, 0.236
     - 1.779, 0.237
     - 3.0, 0.5

The clock tree's cells, places and sinks are unchanged (``frozen``). The
reports differ in 19 lines, by 1 to 8 ps, and the largest difference at one
clock pin is 10.7 ps at ss, at the request capture registers: the new
wires couple to the clock nets around them, and the router moved wires of
three clock nets by a track. The comparison therefore fails at both grades,
and the item stays open with the three routing attempts of
``runs/eco_1.2.rst``. Its fault (a detour on a trunk net of decoder 0) was
caught by hand on a copy of the frozen DEF and is not among sign-off's
faults, since sign-off can judge a fault only against a check that passes
without it.

Views
-----

The committed views of release 1.2 are in ``views/release_1.2/``. The LEF
and the constraints are byte for byte those of release 1.1.

.. list-table:: Views of release 1.2
   :header-rows: 1

   * - view
     - bytes
     - SHA-256 (first 16 digits)
   * - ``dscd.lef``
     - 252,423
     - 2d38ad77075949d5
   * - ``dscd_func_ss.lib``
     - 1,141,880
     - d0ad730f6ba61688
   * - ``dscd_func_tt.lib``
     - 1,273,713
     - 03f169505944d8c8
   * - ``dscd_func_ff.lib``
     - 1,302,953
     - 2c7a2ed7a909dde1
   * - ``dscd_func_90.sdc``, ``dscd_shift_90.sdc``
     - 170,592, 225,996
     - 00777637310a209d, 7b19840fbfdc98c8
   * - ``dscd_func_78.75.sdc``, ``dscd_shift_78.75.sdc``
     - 170,592, 225,996
     - 551573f43ca3a729, e5dbbe504bcf9240
   * - ``dscd.def`` (not committed)
     - 128,127,608
     - fa8f82f2314bb29c
   * - ``dscd.gds`` (not committed)
     - 145,707,806
     - bec63bb7d32dbad1
   * - ``dscd.v``, ``dscd_pg.v`` (not committed)
     - 32,745,905, 59,226,085
     - 26083af658c20967, 4b723d605f6d2842
   * - ``dscd_ss.spef``, ``dscd_tt.spef``, ``dscd_ff.spef`` (not committed)
     - 134,683,474, 132,151,399, 127,851,845
     - 0fc0fd9a3a25ccd4, 6e774f40f92f84b6, e6430ec89b3fcb17

Open and untested
-----------------

- The trunk comparison above (``signoff/pending``).
- clk_core insertion of 3.463 ns is 13 ps over the 3.45 ns kept for
  extraction differences, as in release 1.1 (``signoff/pending``).
- The line-tag count is saturated only in the unit testbench, because each
  tag error costs a decoded chunk; the bench saturates the drop count.
- Main's locked bench reads case files with a ``"\r"`` escape that the
  four-state simulator takes as the letter r, so 6 of its 12 runs fail
  there; the patched bench compares against the code 0x0D instead. The
  sign-off command's simulator reads both as intended.
- A read of 0x05 whose reply is lost to a ring reset loses its counts, as
  the interface document says.
- The ring's slowest new stage is the ``or4_2`` of the upper address bits,
  2.18 ns at ss; the read path still keeps 1.855 ns at 90 MHz.
- As in release 1.1: VESA conformance is untested, the scan check simulates
  shift only, the gate-level runs use cell models without delays, and the
  SRAM-based figures are estimates.

Later note
----------

The exact equality of the trunk reports that failed here was listed as too
strict, since new wires beside clock nets move sink arrivals by a few
picoseconds without any change of the tree. From release 1.4 the
comparison holds every clock sink's arrival within 15 ps of the frozen
layout's at ss and ff, with insertion and skew within the specification and
clk_core insertion within 3.45 ns (``runs/release_1.4.rst``).
