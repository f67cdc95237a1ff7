Release 2.0
===========

Release 2.0 of the dscd block lays out one RTL in two outlines. The RTL has
release 1.4's change written in: a read of ``ERROR_RC`` (0x06) returns and
clears the AXI error flag, the flag is kept through ``rst_mem_n``,
``rst_rx_n`` and ``rst_cfg_n``, and ``CONFIG[7:0]`` reads version 3. The
standard outline is a new base layout in release 1.3's frozen outline, with
release 1.3's macro places, grid, trunk plan and spare plan, and every pin
placed from a committed plan equal to release 1.3's pins. The compact
outline is a derivative of the same RTL in a die of 2,778.40 x 1,982.88 um
(specification, section Compact outline).

The runs
--------

Each grade of each outline runs in a clean clone beside the project's
checkout with ``make signoff OUTLINE=... SIGNOFF_GRADES=... SIGNOFF_FLAGS=--release``.
The clone builds its layout from synthesis and the views, and runs the
cover point of the error flag's clear, the sign-off command and the
project's own checks. The sign-off record of each configuration was renewed
first in the same clone (``--record`` on size, bench, placement, power,
slack, routing, constrained and exceptions) and committed, and the clone was
brought to that commit before its release run. Those commits change only
``runs/signoff.csv``, which the build does not read.

.. list-table:: Release runs
   :header-rows: 1

   * - outline, grade
     - configuration
     - commit
     - verdict
     - own checks
   * - standard, 90 MHz
     - ``signoff/dscd90.toml``
     - f068510
     - **SIGNOFF FAIL**, 31 passed, ``gatesim`` failed on one of 24 runs
       (listed in ``signoff/pending``, below), frozen and levels not
       applicable
     - 7 of 7 passed
   * - standard, 78.75 MHz
     - ``signoff/dscd.toml``
     - 1813eba
     - **SIGNOFF FAIL**, 31 passed, ``gatesim`` failed on the same run,
       frozen and levels not applicable
     - 7 of 7
   * - compact, 90 MHz
     - ``signoff/dscd90_compact.toml``
     - not run
     - not run: the compact layout is not routed yet (below)
     -
   * - compact, 78.75 MHz
     - ``signoff/dscd_compact.toml``
     - not run
     - not run
     -

Both standard clones rebuilt the final DEF (SHA-256 1eb4ff11...) and GDS
(8117dc0c...) byte for byte equal to the working build, and views equal to
the committed ones (``rebuilt`` 6 of 6). Item counts at each grade: lock 3,
rebuilt 6, design 14, size 2, structure 7, bench 18, coverage 3, mutants 2,
gatesim 23 of 24, equiv 6, rtl 6, crossings 9, placement 4, macros 7, grid
7, routing 6, antenna 1, power 6, ir 2, drc 3, lvs 10, corners 12,
parasitics 3, slack 42, clocks 28, electrical 19, sdc 23, constrained 19,
exceptions 3, goals 3, faults 18 and record 21. The faults are those of
release 1.3 with the clear-wins faults of the error flag
(``flag_clear_wins_unit``, ``flag_clear_wins_bench``) and the moved pin
(``pin_moved``) added. The cover point ``clear_error_same_cycle`` was hit 9
times in each clone (``COVER PASS``). The step ran once, at make's grade of
90 MHz, in these runs. ``make signoff`` now runs it at each grade, and the
78.75 MHz bench run, run once on main after the release runs, hit it 12
times (``make cover-error SPEED_GRADE=78.75``). Excerpts: ``runs/excerpts/release_2.0_90.txt``
and ``release_2.0_78.75.txt``.

The gate-level miss
~~~~~~~~~~~~~~~~~~~

``gatesim`` runs the locked bench on the synthesized and the final netlist
from three random starts and from all ones. One of the 24 runs failed at
both grades::

    fail final/test=reset_cfg,seed=6: fails from seed2: BENCH FAIL, after:
    ERROR at 2523.8 ns: node 11 register 4f read 552a0af1

We rebuilt the same run with a monitor on the bench's model nodes. At
3.8 ns, the first ``clk_cfg`` edge and 148 ns before any reset pin falls,
model node 11 takes the packet ``2f4f552a0af1`` from ``ring_out_data``: the
random start value of the ring node's pass-through register, which is valid,
not done, and a write of ``552a0af1`` to node 11's register 0x4f. The
bench's background reads of that register later find the value written.
The pass-through register has no reset by the specification, so that the
ring keeps flowing while the node is in reset, and before the first reset
no register of any design holds a known value. The block's first ring
output after power-up is therefore random, and only a model node that
takes packets before the ring is reset sees it. With node 11 taking no
packet in its first 100 ns, the same netlist passes this run from the same
start. Over 30 random starts of each of the 12 runs on the final netlist,
only this one failed on the locked bench, and none with the model change::

    reset_cfg +seed=6: locked bench fails at starts [ 2 ], probe [ ]
    (the other 11 runs: no failing start of 30)

The synthesized netlist passes from the same start, since its random start
values differ. The locked bench is not ours to change, so the run is listed
in ``signoff/pending`` with this reason, and the standard outline is not
signed off at either grade. No other check failed.


The fold
--------

The RTL, bench and unit-bench patches of release 1.4 were applied to
``rtl/``, ``tb/`` and ``tests/`` as they were (commit 6e8d17f), so main's RTL
is byte for byte the patched RTL that release 1.4 signed off, and ``tb/``
equals the locked bench. The equivalence checker then proved main's RTL
equal to release 1.4's ECO netlist (``final.v`` of the release 1.4 layout,
SHA-256 cb484bdf85d0, final DEF 8701d574)::

    make equivalence-release RELEASE_NETLIST=.../final.v
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, ... boxes, compared at their pins alone: 9

The run took 23 s (``tools/excerpts/release_rebuilds.txt``). The ECO
scripts, configurations, design files and make include left main, and
releases 1.3 and 1.4 are rebuilt from 61907e2 (``doc/releases.rst``, where
both were tried up to synthesis in clones of their own: 58,460 and 58,209
cells).

The same-cycle clear keeps its direct tests (review finding D4). The write
master's unit bench, which drives an error into the flag in the cycle of its
clear, runs in CI's ``make unit`` and passes. The cover point
``clear_error_same_cycle`` runs in ``make signoff`` (``make cover-error``,
the ``axi_backpressure`` run). The faults in which the clear wins are now a
patch of ``rtl/axi_write_master.sv``
(``tests/faults/flag_clear_wins.patch``), kept in the base configurations as
``flag_clear_wins_unit`` (caught on the unit bench's ``clear_error_rule``
assertion) and ``flag_clear_wins_bench``. Before it was added to the
configurations, the patched unit bench was seen to stop::

    ERROR axi_error is 0, expected 1 at 83413000
    %Error: axi_write_master.sv:316: Assertion failed in axi_write_master_tb.u_dut.clear_error_rule

Pins of the standard outline
----------------------------

``scripts/pin_plan.py standard`` read the 469 signal pins of release 1.3's
routed DEF (SHA-256 69da218dc35b) into ``flow/pins_standard.txt``, one line a
pin with its layer and rectangle on the die, and the floorplan places every
pin from it (``flow/pins.tcl``), stopping on a pin that the plan lacks or a
plan line that names no pin. ``make check-floorplan`` and
``check-floorplan-final`` compare each placed pin's layer, rectangle and
order along its edge with the plan (``scripts/check_pins.py``)::

    pins: 469 placed, 469 planned, 469 on the plan's layer and rectangle
    PINS PASS

The fault ``pin_moved`` moves ``scan_in[0]`` one track east and is caught
(``pin scan_in[0] is met2 20.860 0.000 21.000 0.485, planned met2 20.400
0.000 20.540 0.485``). The new abstract's pins equal those of release 1.4's
``views/dscd.lef`` (at 61907e2) in layer, rectangles, direction and use, and
the size is the same (``make check-lef-pins``, also seen to fail on
``clk_core`` moved by one track)::

    471 pins against 471, 471 equal
    LEF PINS SAME

Only the antenna figures of the pins differ, since they follow the new
wiring behind each pin.

Standard outline against release 1.3
------------------------------------

The standard layout was built once at the flow's 90 MHz target on release
1.3's outline, macro places, grid, trunk plan and spare plan, with the same
stage settings. The tree's stop at global route did not need the retune that
release 1.3's fold needed: the latest clk_core sink at global route came out
at 3.294 ns against the flow's stop at 3.400 ns. Release 1.3's figures are
those of its release runs (``runs/release_1.3.rst``, which release 1.4 kept
unchanged), and release 2.0's those of the runs above, all on sign-off's
parasitics with 5% OCV. The bars are the specification's targets with the
project's margins (review finding D2).

.. list-table:: Standard outline, 90 MHz grade (11.111 ns)
   :header-rows: 1

   * - figure
     - bar
     - release 1.3
     - release 2.0
   * - setup, func, ss / tt / ff (ns)
     - 0 or more
     - +0.508 / +3.817 / +4.238
     - +0.523 / +3.781 / +4.154
   * - setup, shift, ss / tt / ff (ns)
     - 0 or more
     - +6.731 / +8.891 / +9.897
     - +7.380 / +9.240 / +10.073
   * - hold, func, ss / tt / ff (ns)
     - 0 or more
     - +0.614 / +0.291 / +0.167
     - +0.631 / +0.313 / +0.175
   * - hold, shift, ss / tt / ff (ns)
     - 0 or more
     - +0.641 / +0.302 / +0.174
     - +0.631 / +0.313 / +0.175
   * - clk_core insertion, ss / ff (ns)
     - 3.45 or less
     - 3.432 / 1.259
     - 3.421 / 1.282
   * - clk_core skew, ss / ff (ns)
     - 0.6 or less
     - 0.564 / 0.206
     - 0.553 / 0.226
   * - regional gate clock pins, ss / ff (ns)
     - 1.0 or less
     - 0.441 / 0.191
     - 0.459 / 0.202
   * - regional gate enables, setup at ss (ns)
     - more than 0
     - +1.277
     - +0.633 (output gate)
   * - clk_rx / clk_mem / clk_cfg insertion at ss (ns)
     - 3.0 or less
     - 2.180 / 1.917 / 1.634
     - 2.228 / 1.692 / 1.586
   * - clk_rx / clk_mem / clk_cfg skew at ss (ns)
     - 0.5 or less
     - 0.227 / 0.126 / 0.204
     - 0.292 / 0.119 / 0.192
   * - idle standard-cell power against full load
     - 15% or less
     - 4.0%
     - 4.1%
   * - static IR drop, worst rail (estimate)
     - 3% or less
     - 0.178%
     - 0.178% (3.21 mV)
   * - power at the workload, tt (estimate)
     - recorded
     - 209.2 mW
     - 209.4 mW
   * - decode rate (Mpixel/s)
     - 276.0 or more
     - 310.6
     - 310.6
   * - cells, synthesized / placed
     - 72,000 at most
     - 58,460 / 81,890
     - 58,209 / 81,337
   * - utilization at the floorplan / routed
     - 46% at the freeze
     - 46.07% / 49.34%
     - 46.04% / 49.43%
   * - wire length (m)
     - recorded
     - 3.836
     - 3.749
   * - global route, edges over the adjusted capacity
     - no edge short of tracks
     - not recorded
     - 448 tracks on 420 edges, every one with free tracks

.. list-table:: Standard outline, 78.75 MHz grade (12.698 ns)
   :header-rows: 1

   * - figure
     - bar
     - release 1.3
     - release 2.0
   * - setup, func, ss / tt / ff (ns)
     - 0 or more
     - +0.715 / +3.817 / +4.968
     - +1.282 / +4.056 / +4.899
   * - setup, shift, ss / tt / ff (ns)
     - 0 or more
     - +8.318 / +10.478 / +11.484
     - +8.967 / +10.827 / +11.660
   * - hold, func and shift, ff (ns)
     - 0 or more
     - +0.167
     - +0.175
   * - regional gate enables, setup at ss (ns)
     - more than 0
     - +2.816
     - +2.172
   * - idle standard-cell power against full load
     - 15% or less
     - 4.3%
     - 4.4%
   * - static IR drop, worst rail (estimate)
     - 3% or less
     - 0.170%
     - 0.170% (3.06 mV)
   * - power at the workload, tt (estimate)
     - recorded
     - 192.6 mW
     - 192.8 mW
   * - decode rate (Mpixel/s)
     - 241.5 or more
     - 271.8
     - 271.8

The layout is shared by the grades, so the clock, cell, utilization and
wire figures of the 78.75 MHz grade are those of the 90 MHz table. The
regional gate enables keep positive slack, but less than in release 1.3:
at 90 MHz the output gate's enable path from the core reset synchronizer
runs 24 cells deep through repair buffers (``make grade-paths``). The clock
figures come from the trunk report on sign-off's parasitics, the gate
enables from ``make grade-paths`` run in each clone after its release run.
The hand-off views are within 36.6 ps (ss), 14.0 ps (tt) and 7.6 ps (ff) of
the flat block at every port (``make check-views``).

Compact outline
---------------

The compact outline's floorplan is derived in the specification (section
Compact outline). Its first placements and global routes are in
``runs/compact_place.rst`` and its first routed layout in
``runs/compact_route.rst`` (picture ``runs/layout_compact.png``). That
layout (run 26) routes with no router or antenna violation and meets setup
and hold at the flow's own report, but it misses three bars, so neither
compact configuration has run and the comparison of the compact outline
with the standard one is still to come.

.. list-table:: First routed compact layout (run 26) against the standard outline, 90 MHz, flow's own extraction
   :header-rows: 1

   * - figure
     - bar
     - standard
     - compact
   * - setup at ss / hold at ff (ns)
     - 0 or more
     - +0.380 / +0.174
     - +0.098 / +0.125
   * - clk_core insertion / skew at ss (ns)
     - 3.45 / 0.6 or less
     - 3.421 / 0.553
     - **3.615** / 0.599
   * - latest clk_core sink at global route (ns)
     - the flow's stop at 3.400
     - 3.294
     - 3.366
   * - regional gate clock pins at ss (ns)
     - 1.0 or less
     - 0.459
     - 0.417
   * - slew misses
     - none
     - 0
     - **5** (two signal pins at 1.26 and 1.06 ns, three on the ungated
       clk_core branch at 0.95 to 0.99 ns, limit 0.75 ns)
   * - gate cluster to the clk_core register centroid (um)
     - 70 or less
     - within
     - **173.3**
   * - global route, tracks over the adjusted capacity
     - no edge short of tracks
     - 448
     - 247 (2,586 after the stage's repair)
   * - utilization at the floorplan / routed
     - 46% / 60% of each outline's core
     - 46.04% / 49.43%
     - 60.05% / about 65%

Clean clones at 8b9dd23 rebuilt both layouts byte for byte: the standard
final DEF 1eb4ff11 and GDS 8117dc0c (the release runs' layout), and the
compact run 26's final DEF 8934fa62 and GDS e7703262.

The routed tree came out 0.25 ns later than at global route, against about
0.08 ns in the standard outline. Routing itself moves each clock net's
delay by at most 0.015 ns; the growth comes from the ECO stage, which splits
four clock drivers beside the gate cluster whose first wires (up to 4.5 mm)
miss the slew limit, and each split adds a load on its regional gate, after
which the padding brings the whole region to its latest tap. Eight runs
(29 to 36 in ``runs/compact_route.rst``) that split earlier, shortened the
drivers' wires or kept larger tap drivers were no better. The beat
FIFO's 1,160 registers at the east edge pull the clk_core register centroid
about 130 um east of the middle line, where the plan keeps the gate
cluster. One spare flop ended 93.1 um from its leaf buffer after the tree
stage's repair moved the buffer. What CI checks of the compact outline on
every commit is its placement: the floorplan and pin checks, the
equivalence of the placed netlist with the RTL and the sign-off command's
early checks. Its floorplan check fails on the gate cluster's distance.

Open and untested
-----------------

* The gate-level run above, listed in ``signoff/pending`` for both
  standard configurations. Neither standard configuration is signed off.
* The compact outline: its clk_core insertion (3.615 ns), five slew misses,
  the gate cluster's distance to the register centroid, one spare flop's
  reach, every sign-off check, its views in ``views/compact/``, its own
  checks and its release runs.
* The regional gate enables of the standard outline keep less slack than
  release 1.3 (+0.633 ns at 90 MHz against +1.277), positive at both grades.
* The integration figures were renewed with ``make risks`` in both
  standard clones after their release runs (on the 90 MHz run's layout
  and sign-off parasitics, DEF 1eb4ff11). Against release 1.3 the
  ``s_axis_*`` input setup slack fell from 4.381 to 2.761 ns and the reset
  inputs' from 5.031 to 4.311 ns, both inside unchanged budgets. The risk
  report's own figures (loop slack +0.522 ns at 90 MHz, routing use by
  region) are in that run's output only, not in a run record.
* As before: VESA conformance untested, scan capture not simulated,
  gate-level runs without delays, and the figures that rest on the SRAM's
  typical-only views are estimates.
