Release 2.1
===========

Release 2.1 repairs three faults of the RTL and lays both outlines out
again. The write master no longer waits for AWREADY before it asserts
WVALID, the parser loses only the beats still in the stream FIFO at a
stream reset, and a packet whose last beat carries no word is no longer
counted as a drop. Ports, registers, outlines, pin plans and macro places
are those of release 2.0, and ``CONFIG[7:0]`` still reads version 3.

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - fault
     - cause and change
     - test that failed before and passes now
   * - A slave that asserts AWREADY only after it has seen WVALID never
       gets a burst (AMBA AXI4, section A3.3.1), so the window buffer fills
       and the stream stops.
     - ``axi_write_master`` queued a burst's length at the AW handshake, and
       no beat could load before it. The length is now queued when the
       address is loaded into the AW register, so WVALID rises while the
       address is offered. The drain after ``rst_core_n`` counts the same
       bursts, since a burst is finished once its address is offered.
     - Unit bench ``make unit-write-master``: AWREADY after WVALID (32
       bursts), AWREADY after WLAST (24 bursts), and the core-reset drain in
       that mode. Before: ``ERROR AWREADY after WVALID: hung for 20000
       cycles`` and 11 more errors. After: ``PASS axi_write_master_tb: 596
       bursts``, 256 beats before their address. The locked bench's
       ``axi_backpressure`` run ends with the same slave.
   * - At ``rst_rx_n`` the parser dropped the beat that it held: a whole
       chunk waiting for a descriptor was counted as cut and lost, and a
       chunk whose last beat was being unpacked was zero-filled.
     - ``chunk_parser`` released the held beat in its ``rx_in_reset``
       branches of HEADER, CHECK and PAYLOAD. It now finishes the held beat
       and header. A packet still open (its last beat not yet taken) is cut:
       the held beat ends it, the words still in the FIFO are replaced by
       zeros and one drop is counted, and a cut flag stops a later packet
       from continuing the chunk.
     - Unit bench ``make unit-parser``, cases A (held header-only chunk,
       reset of 1 to 8 cycles), B (whole chunk, reset 0 to 4 cycles after
       its last beat) and C (open packet cut, then a new packet). Before:
       ``1 drops counted, expected 0`` and time-outs. After: ``chunk_parser
       PASS``.
   * - A packet with exactly its declared words and a last beat with
       ``tkeep`` 0 counted a drop.
     - The parser counted the drop when the last declared word came from a
       beat that was not the packet's last. A new step (TRAIL) counts it
       only when a present word follows the declared payload.
     - The same unit bench, chunks of 4 to 16 words and header-only chunks
       each with an empty last beat. Before: ``empty last beat: 7 drops
       counted, expected 0``. After: 0 drops, and exactly one drop for each
       of six packets with extra words.

Before the repairs the parser bench ended ``chunk_parser: 512 chunks
checked, ... 134 errors`` and the write master bench ``FAIL
axi_write_master_tb: 12 errors``, both on the unchanged RTL with the new
cases.

The sign-off command's ``bench``, ``coverage`` and ``mutants`` checks on the
repaired RTL (``--only bench,coverage,mutants -j 3``) passed every bench run,
the new ``axi_backpressure`` case among them. The mutants check passed with
a new survivor, 105: the parser's stream-reset flag stuck low. The locked
bench resets the stream only between packets, where the repaired parser
finishes what it holds either way. The parser's unit bench kills it
(``runs/mutants.rst``).

Standard outline
----------------

The repaired RTL synthesized to 58,118 cells, 91 fewer than release 2.0's,
and placed differently. The flow stops at global route when clk_core's
latest sink is later than 3.400 ns, and it stopped three times:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latest clk_core sink at global route
   * - 1
     - release 2.0's settings
     - 3.507 ns, stopped
   * - 2
     - every buffer above the leaves of each tree set to clkbuf_16
     - 3.559 ns, stopped
   * - 3
     - the upper buffers of the latest tap of each clock sized for the
       earliest arrival, in turn until the latest tap is one already sized
     - 3.547 ns, stopped
   * - 4
     - taps of at most 500 registers in place of 1,000
     - 3.378 ns, routed

In run 1 the latest tap was ``clock_tap_output_1_1``, 721 registers over
1 mm of the output region out to the write master's synchronizers at the
memory port. The tree builder gave its sinks a tree of 1.36 ns at the tree
stage, a weak ``buf_6`` ahead of a 0.57 ns stage, where release 2.0's
placement of the same sinks had 1.06 ns, and global routing added another
0.26 ns. The other taps were padded to it. Upsizing did not help (runs 2
and 3), since the slow stage drives a long wire. Taps of half the size,
which the compact outline already uses, shorten each tree's span: the
latest sink at global route was 3.378 ns, router and antenna checks clean.

A first sign-off check of run 4 (``--only electrical``) found one pin over
its capacitance limit, decoder 1's rate buffer output ``dout1[17]``, 28.15
fF against 27.56 fF, where the flow's own extraction read 22 fF on its
100 um wire. The ECO stage now repairs capacitance with a 30% margin, which
added four buffers, and the check passed (19 of 19).

Compact outline
---------------

The compact layout of the repaired RTL stopped at global route too, with
the latest sink 3.510 ns behind the beat FIFO's entry gates. Each of the
eight gates drives 145 registers in a 940 um column beside the write data
pins, under a tree of four levels and 1.2 to 1.3 ns. Five trees were
tried:

.. list-table::
   :header-rows: 1

   * - change
     - latest clk_core sink at global route
   * - release 2.0's settings
     - 3.510 ns
   * - the tree builder allowed to copy clock gates
     - 3.510 ns (no gate copied)
   * - sink clusters of at most 120 um, then 300 um
     - 3.495 ns, 3.554 ns
   * - leaf gates binned 0.15 ns apart in place of 0.05, so that the beat
       FIFO gates take two trunks from the cluster in place of five
     - 3.466 ns
   * - the same, with the gate bins on drivers of their own
     - 3.481 ns

The compact outline already misses the specification's clk_core insertion
at sign-off (``signoff/pending``), so its stop at global route is set to the
target itself, 3.5 ns, and the best tree (0.15 ns bins) was routed. Its
first sign-off check found two scan inputs, ``scan_in[0]`` and
``scan_in[4]``, wired straight to the first flop of their chains: the
placement's port buffering skips inputs under case analysis, and the tree
stage stitches the chains again. The ECO stage now puts a buffer beside
every input pin whose net reaches anything but a buffer, inverter or delay
cell (two in the compact outline, none in the standard one).

The runs
--------

Each grade of the standard outline runs in a clean clone beside the
checkout with ``make signoff OUTLINE=standard SIGNOFF_GRADES=... SIGNOFF_FLAGS=--release``,
after ``--record`` runs of the same layout in the same clones renewed the
sign-off record (commit a6f154d). Both clones rebuilt the final DEF
(SHA-256 7f213852...) and GDS (22e10e0e...) equal to the working build.

The first release run at 90 MHz, at a6f154d, failed only ``faults`` (15 of
18): the clean block failed the project's ``make check-views``, which the
faults ``lef_pins_buried``, ``netlist_port_missing`` and
``model_fast_as_slow`` run on it::

    FAIL tt rst_cfg_n setup: flat 9.5247, model 9.5807 (+56.0 ps, 90 MHz grade)
    FAIL ff rst_cfg_n setup: flat 9.6884, model 9.7398 (+51.4 ps, 90 MHz grade)
    SIGNOFF FAIL dscd90 (not signed off): 31 passed; failed: faults

Every other check passed, ``gatesim`` with 24 of 24 runs: the locked
bench's ring model nodes no longer take the block's random first ring
packet. The flat worst path from ``rst_cfg_n`` ended at the unselected
input of the reset bypass mux, an end of the reset pins' ``set_max_delay``
that case analysis cuts off and that checks nothing. The first real end,
the synchronizer's first flop, was within 14 ps of the model. The check now
takes only ends at a register, a macro or a port, and the reset arcs of the
timing models are written with each clock's real slew at the synchronizers
(commit 3326ee7): worst difference 15.8 ps at ss (``rst_mem_n``), 0 faults.
The 78.75 MHz run of a6f154d was stopped once the cause was known, and both
grades were run again at 56aa6f0, whose layout equals a6f154d's and whose
views differ only in the reset arcs of the timing models.

The compact layout (final DEF 4f1a5132..., GDS 97ba7c9c...) was rebuilt
byte for byte in two clean clones, whose ``--record`` runs renewed its
sign-off record (commit 76b556d). Its first 90 MHz release run, at
76b556d, was stopped when the views check's fault was found. Both grades
then ran in the same clones at c273a2a, whose views carry the reset arcs'
fix, with ``make signoff OUTLINE=compact SIGNOFF_GRADES=... SIGNOFF_FLAGS=--release``,
started 14 minutes apart.

Release runs of the standard outline
------------------------------------

.. list-table::
   :header-rows: 1

   * - grade
     - configuration
     - commit
     - verdict
     - own checks
   * - 90 MHz
     - ``signoff/dscd90.toml``
     - 56aa6f0
     - **SIGNOFF PASS**, 32 passed (faults 18 of 18, gatesim 24 of 24),
       frozen and levels not applicable
     - 8 of 8 passed
   * - 78.75 MHz
     - ``signoff/dscd.toml``
     - 56aa6f0
     - **SIGNOFF PASS**, 32 passed (faults 18 of 18, gatesim 24 of 24),
       frozen and levels not applicable
     - 8 of 8 passed; the run was stopped during the power ratio
       check, and that check and the view, floorplan, pin and trunk checks
       were run again on the same clone build (``bash scripts/ci_steps.sh
       check-power check-views check-floorplan-final check-lef-pins
       trunk-report`` with ``SPEED_GRADE=78.75``), all passing

Excerpts: ``runs/excerpts/release_2.1_90.txt``, ``release_2.1_78.75.txt``,
and the first 90 MHz run ``release_2.1_90_a6f154d.txt``. Figures are on
sign-off's parasitics with 5% OCV; clock figures from the trunk report of
the 90 MHz run, gate enables from ``make grade-paths`` in each clone.

.. list-table:: Standard outline against release 2.0
   :header-rows: 1

   * - figure
     - bar
     - release 2.0
     - release 2.1
   * - setup, func, ss / tt / ff, 90 MHz (ns)
     - 0 or more
     - +0.523 / +3.781 / +4.154
     - +0.375 / +3.986 / +4.277
   * - setup, func, ss / tt / ff, 78.75 MHz (ns)
     - 0 or more
     - +1.282 / +4.056 / +4.899
     - +1.486 / +4.178 / +5.022
   * - hold, func and shift, ss / tt / ff (ns)
     - 0 or more
     - +0.631 / +0.313 / +0.175
     - +0.657 / +0.307 / +0.167
   * - clk_core insertion / skew, ss (ns)
     - 3.5 (3.45 kept) / 0.6
     - 3.421 / 0.553
     - 3.475 / 0.494
   * - regional gate clock pins, ss (ns)
     - 1.0 or less
     - 0.459
     - 0.474
   * - regional gate enables, setup at ss, 90 / 78.75 MHz (ns)
     - more than 0
     - +0.633 / +2.172
     - +0.621 / +2.160
   * - idle ratio, 90 / 78.75 MHz
     - 15% or less
     - 4.1% / 4.4%
     - 4.0% / 4.3%
   * - static IR drop, worst rail, 90 MHz (estimate)
     - 3% or less
     - 0.178%
     - 0.178% (3.21 mV)
   * - power at the workload, tt, 90 / 78.75 MHz (estimate)
     - recorded
     - 209.4 / 192.8 mW
     - 211.7 / 194.8 mW
   * - cells, synthesized / placed
     - 72,000 at most
     - 58,209 / 81,337
     - 58,118 / 81,943
   * - utilization, routed
     - recorded
     - 49.43%
     - 49.52%
   * - wire length (m)
     - recorded
     - 3.749
     - 3.840
   * - hand-off views against the flat block, worst (ps)
     - 50
     - 36.6
     - 15.8

Release runs of the compact outline
-----------------------------------

.. list-table::
   :header-rows: 1

   * - grade
     - configuration
     - commit
     - verdict
     - own checks
   * - 90 MHz
     - ``signoff/dscd90_compact.toml``
     - c273a2a
     - **SIGNOFF PASS**, 32 passed (faults 18 of 18, gatesim 24 of 24),
       frozen and levels not applicable
     - 7 of 7 passed; the trunk report and the floorplan check with the
       listed misses of ``signoff/pending`` (OPEN)
   * - 78.75 MHz
     - ``signoff/dscd_compact.toml``
     - c273a2a
     - **SIGNOFF PASS**, 32 passed (faults 18 of 18, gatesim 24 of 24),
       frozen and levels not applicable
     - 7 of 7 passed; the same two with the same listed misses

Excerpts: ``runs/excerpts/release_2.1_compact_90.txt`` and
``release_2.1_compact_78.75.txt``. Figures are on sign-off's parasitics
with 5% OCV; clock figures from the trunk report (equal at both grades),
gate enables from ``make grade-paths`` in each clone.

.. list-table:: Compact outline against release 2.0
   :header-rows: 1

   * - figure
     - bar
     - release 2.0
     - release 2.1
   * - setup, func, ss / tt / ff, 90 MHz (ns)
     - 0 or more
     - +0.021 / +3.537 / +3.997
     - +0.246 / +3.558 / +4.010
   * - setup, func, ss / tt / ff, 78.75 MHz (ns)
     - 0 or more
     - +1.107 / +4.040 / +4.742
     - +1.785 / +4.303 / +4.756
   * - hold, func / shift, ff (ns)
     - 0 or more
     - +0.135 / +0.016
     - +0.115 / +0.115
   * - clk_core insertion / skew at ss (ns)
     - 3.5 / 0.6
     - **3.631 / 0.616**
     - **3.678 / 0.618**
   * - regional gate clock pins at ss (ns)
     - 1.0 or less
     - 0.417
     - 0.423
   * - regional gate enables, setup at ss, 90 / 78.75 MHz (ns)
     - more than 0
     - +0.024 / +1.563
     - +0.863 / +2.402
   * - gate cluster to the clk_core register centroid (um)
     - 70 or less
     - **173.3**
     - **154.1**
   * - idle ratio, 90 / 78.75 MHz
     - 15% or less
     - 4.1% / 4.3%
     - 3.9% / 4.1%
   * - static IR drop, worst rail, 90 / 78.75 MHz (estimate)
     - 3% or less
     - 0.189% / 0.173%
     - 0.182% / 0.173%
   * - power at the workload, tt, 90 / 78.75 MHz (estimate)
     - recorded
     - 214.9 / 197.6 mW
     - 214.1 / 196.9 mW
   * - cells, synthesized / placed
     - 72,000 at most
     - 58,209 / 80,450
     - 58,118 / 79,143
   * - utilization, routed
     - recorded
     - 64.69%
     - 64.33%
   * - hand-off views against the flat block, worst (ps)
     - 50
     - 45.5
     - 4.6

Sign-off after the block-prediction case
----------------------------------------

Commit 168eb04 changes no RTL, constraint or layout input. It recodes the
case ``widths`` so that groups 0 to 3 of every line are coded in BP with
every vector, and adds the sign-off fault ``bp_line_start_bench``, a
mutant of the BP validity select in ``reconstruction.sv`` that the bench
catches (``runs/mutants.rst``, section Block prediction at the line's
start). All four configurations ran again at 168eb04 with the release
commands above, in four clean clones, two at a time. Each clone rebuilt
the same layout byte for byte (standard final DEF 7f213852..., GDS
22e10e0e...; compact final DEF 4f1a5132..., GDS 97ba7c9c...), so every
layout, timing, power and clock figure above stands unchanged, and the
sign-off ``record`` check passed against the record of release 2.1.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict at 168eb04
     - own checks
   * - ``signoff/dscd90.toml``
     - **SIGNOFF PASS**, 32 passed (faults 19 of 19, gatesim 24 of 24)
     - 8 of 8 passed
   * - ``signoff/dscd.toml``
     - **SIGNOFF PASS**, 32 passed (faults 19 of 19, gatesim 24 of 24)
     - 8 of 8 passed
   * - ``signoff/dscd90_compact.toml``
     - **SIGNOFF PASS**, 32 passed (faults 19 of 19, gatesim 24 of 24)
     - 7 of 7 passed; the trunk report and the floorplan check with the
       listed misses (OPEN)
   * - ``signoff/dscd_compact.toml``
     - **SIGNOFF PASS**, 32 passed (faults 19 of 19, gatesim 24 of 24)
     - 7 of 7 passed; the same two with the same listed misses

In each run the fault ``bp_line_start_bench`` was caught by the bench run
``axi_backpressure`` (``BENCH FAIL, after: case widths``). The mutants
check passed in each with 93.3% of all mutants and 90.0% of control
mutants caught and the same four survivors, 14, 22, 98 and 105. Excerpts:
``runs/excerpts/signoff_168eb04_90.txt``, ``signoff_168eb04_78.75.txt``,
``signoff_168eb04_compact_90.txt`` and ``signoff_168eb04_compact_78.75.txt``.

What stays open
---------------

- The compact outline's clk_core insertion (3.678 ns) and skew (0.618 ns)
  at ss and its gate cluster's place (154.1 um), rows of
  ``signoff/pending``.
- The standard outline's clk_core insertion, 3.475 ns, meets the
  specification but not the 3.45 ns that the project keeps for extraction
  differences.
- Mutant 105 is killed only by the parser's unit bench, since the locked
  bench never cuts a packet with a stream reset.
