Degu-DSCD design review
=======================

The plan was reviewed before any design work, read against the
requirements alone: concrete cases were worked through it step by step and
its budgets recomputed. A second review read the reset and ring rules of
the specification in the same way. Each finding is
listed with its failing case, its severity, the fix now in the
specification and the test or run that covers it. A test marked planned
does not exist yet. Bench runs are named by their ``+test`` plusarg, and
every run named here passes on the RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - test
   * - R1
     - With the line-store read two groups ahead of the write, group h + 2
       arrives in the cycle that decodes h + 3, so every line after the
       first decodes from stale upper pixels.
     - serious
     - The read runs at least five groups ahead of the write, the core keeps
       a sliding window of previous-line groups, and an RTL assertion checks
       the distance.
     - ``+test=lines`` (case ``lines``, noise and a vertical gradient at
       width 1280, line 2 predicted from line 1), and the decoder's
       read-ahead assertion
   * - R2
     - At one 32-bit word per scaled pixel the window buffer takes 1,707
       cycles per 2 x 2 line pair, so the workload reaches only 236 Mpixel/s
       against 241.5.
     - serious
     - Scaled pixels are packed at 24 bits, four in three words, in the
       window buffer and the frame buffer. A kept line takes 960 cycles and
       a dropped one 427.
     - the model's cycle count for the workload case with both decoders
       keeping and dropping lines in step, 290.7 Mpixel/s, and
       ``+test=workload``, which measures 271.8 Mpixel/s
   * - R3
     - A second ring write one cycle after the first is dropped or
       corrupts the held request, and a read leaves the node before its data
       returns.
     - serious
     - A 4-entry request FIFO and a response FIFO. The node sets ``done``
       only on an access it takes, other packets pass on unmarked for a
       retry, and read data returns on a later pass of the same read.
     - ``+test=ring`` (16 writes on consecutive cycles, read-back,
       back-to-back reads, reads in every ring cycle)
   * - R4
     - After reset every regional clock is off and no enable includes a
       ring access, so a binding write is never stored and the block stays
       idle for good.
     - serious
     - The register file and the core end of the ring crossing run on the
       ungated clock with leaf write-enable gates.
     - ``+test=idle``
   * - R5
     - A ``clk_rx`` reset alone moves the stream FIFO's Gray write pointer
       from 0101 to 0000 at once, so the core can capture 0100 and read a
       consumed beat before its flag arrives.
     - serious
     - Every flag is synchronized in the receiving domain and holds that
       half of the crossing at reset. Internal resets change only on their
       own clock's edge, and ``s_axis_tready`` is low while the ``clk_rx``
       reset or the core flag is asserted.
     - ``+test=reset_rx``, ``+test=reset_core``, ``+test=reset_mem``,
       ``+test=reset_cfg``, ``+test=reset_all``, with the bench's monitor
       of ``s_axis_tready`` during either reset
   * - R6
     - The pass-through register is held two ``clk_cfg`` edges after
       ``rst_cfg_n`` rises, so a packet in the first cycle after reset is
       lost for this node and every node after it.
     - serious
     - The pass-through register has no reset. A packet for this node
       while the node or the core is in reset passes on unmarked, so the
       master retries it.
     - ``+test=reset_cfg`` (packets to this node and a model node after
       it in each of the first three cycles), ``+test=reset_core``
   * - R7
     - A ``clk_mem`` reset alone at beat 5 of a 16-beat burst, with
       ``WREADY`` low, leaves 11 beats unsent, and a write port that was not
       reset takes the next burst's beats as the tail.
     - serious
     - ``rst_mem_n`` is the AXI interface reset and also resets the DRAM
       controller's write port. The core drops its outstanding count on the
       flag.
     - ``+test=reset_mem`` (the reset at a varied beat with WREADY low)
   * - R8
     - Derated arrivals of 3.15 ns at far sinks and 2.28 ns at padded near
       sinks read as 0.81 ns of skew against 0.6.
     - serious
     - At most 0.35 ns of nominal spread, about 3.3 ns nominal far
       insertion, every near sink padded to at least 2.65 ns, and the trunk
       report written from derated arrivals.
     - planned: trunk report at ss and ff after clock tree synthesis
   * - R9
     - With scan flop clock-to-Q and 5% derates the reconstruction loop has
       10.4 ns of logic, not 11, and lanes 723 um apart put 0.8 mm of wire
       in both one-cycle loops.
     - serious
     - The budgets use derated Liberty figures, and the three lanes, VLC
       decoders and rate control form one compact core that reaches the
       macros through register stages.
     - run record "First placement of the full design": both loops meet
       at ss with ideal clocks (reconstruction 0.84 ns, rate control
       1.26 ns of slack)
   * - R10
     - With the rate buffer in the south row, the gap for the edge middle
       leaves 19 um to the core edge, and a mirrored row puts the gap 210 to
       360 um off the middle.
     - minor
     - Rate buffers move to the west end of the middle band, the south row
       splits two and one around a gap of at most W - 2,872 um.
     - ``make check-floorplan`` in CI
   * - R11
     - ``addr1[7:8]`` sit on the macro's bottom edge, so a mirrored macro has
       read-address pins facing the die edge.
     - minor
     - Every macro face with pins keeps a channel of at least 30 um, and
       ``addr1`` is buffered beside the pins for the 0.04 ns pin slew limit.
     - ``make check-floorplan`` in CI. Planned: global-route overflow at
       the channel mouths

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - test
   * - S1
     - A reset of one domain changes live logic in another without a clock
       edge there, so a neighbour can sample a pointer or request while it
       moves.
     - serious
     - A one-sided reset stops, closes and resets in three steps, each on
       its own clock's edge: the domain's own crossing halves stop at its
       second edge, each neighbour's flag closes the other half later, and
       the domain's internal reset comes after every flag. ``s_axis_tready``
       comes from flops on ``clk_rx``.
     - ``+test=reset_all`` (release in each cycle of a crossing transfer),
       each single reset run
   * - S2
     - A slice cut short (a chunk lost at a reset or a dropped chunk) leaves
       the decoder mid-picture, and the next picture decodes with stale
       line count, history and rate state.
     - serious
     - The parser completes a cut chunk with zero words to its declared
       length, and every chunk with ``tuser`` restarts the decoder at line
       0 with cleared history and rate state and freshly latched picture
       registers.
     - ``+test=malformed``, ``+test=rebind``, ``+test=reset_rx``
   * - S3
     - After a core reset alone, write responses to bursts issued before
       the reset reach the cleared core and are counted against new bursts.
     - serious
     - The write master finishes every burst whose address was issued, with
       zero strobes on lost beats, discards those bursts' responses and takes
       no new command until they are done.
     - ``+test=reset_core`` (responses arriving after the reset), and the
       write master's unit bench
   * - S4
     - A ring read loses its response when a reset clears the core while
       the data is on its way, or never finds a free ring slot to return it.
     - serious
     - The reply travels in the retried read packet itself, so it needs no
       free slot. An outstanding read is forgotten at either reset, and the
       master's next retry starts it again.
     - ``+test=ring``, ``+test=reset_cfg``, ``+test=reset_core``

Speed grade review
------------------

The plan's 90 MHz grade was read against the requirements, the grade's
limits and the released project. The release runs named below are those of
``runs/release_1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - test
   * - G1
     - The setup budget was read off the better of two clock trees; the
       same placement gave +0.420 and +1.057 ns at 78.75 MHz.
     - serious
     - The loops' slack and clock share are measured on every layout of
       the grade. A tap of their own for each core's loop registers was
       tried and taken back (run 90b).
     - ``make grade-paths`` on the release layout and on runs 90a, 90b and
       90d (``runs/speed_grade_90.rst``)
   * - G2
     - Synthesis at 11.111 ns can leave the 46% utilization band of the
       floorplan check on a locked outline.
     - serious
     - The outline stays frozen and the grade's utilization is printed
       beside the freeze's 46.00%.
     - trial synthesis (cell area +0.13%); ``make check-floorplan-final``
       on run 90d passes with 46.07% at the floorplan beside the freeze's
       46.00%, and again in ``make signoff`` at both grades
   * - G3
     - The core's flags for ``rst_rx_n`` and ``rst_mem_n`` can assert at
       55.6 and 44.4 ns at 11.111 ns, before those domains stop.
     - serious
     - One more clk_core edge on each flag (k = 7 and 6), for both grades.
     - the specification's reset windows at both periods; the bench's five
       reset runs pass on the RTL at 11.111 ns (CI, and sign-off's bench
       check) and at 12.698 ns (sign-off's bench check), and on the routed
       netlist at both periods from four initial states each (sign-off's
       gatesim check in the release runs, functional cell models without
       delays; ``runs/excerpts/reset_runs_rtl.txt`` and
       ``reset_runs_routed.txt``)
   * - G4
     - Three hand sizes tie the ECO stage to one layout.
     - serious
     - The ECO stage pads again the taps behind a driver that it splits, and
       repairs hold only at the ends that miss.
     - trunk report and ECO change report of the release layout and run 90d
       (``runs/eco.rst``, ``runs/speed_grade_90.rst``); run 90d's ECO
       netlist proved equal to the RTL (``make equivalence-eco``); the
       release runs at both grades pass on the layout that this stage
       finished (``runs/release_1.1.rst``)
   * - G5
     - Sign-off would run the grade's bench at 12.698 ns.
     - serious
     - A design file and sign-off configuration for each grade, the SDC's
       period from ``constraints/grade.sdc``.
     - ``signoff run signoff/dscd90.toml --only lock,design,bench,coverage,mutants``
       in CI on a clean clone of main: every bench run with
       ``+period_ns=11.111``, workload 310.6 Mpixel/s; the release runs of
       ``signoff/dscd90.toml`` and ``signoff/dscd.toml`` (SIGNOFF PASS each)
       ran the bench, gate-level and power runs at 11.111 and 12.698 ns

Functional ECO review
---------------------

The plan's functional ECO of release 1.2 (read-to-clear status counts on the
routed release 1.1 block) was read against the requirements and the plan in
the same way. Its tests run on the patched copies of the RTL and bench
(``make eco-src``), and the results below are those of the release runs of
release 1.2 (``runs/release_1.2.rst``) and of the runs named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - test
   * - E1
     - With a write-one-to-clear, the drop count reads 7, a chunk dropped
       two cycles later makes it 8, and the clear, at least one ring slot
       (40 ns) after the read, zeroes the 8 unread. Sent back to back, the
       clear can be taken ahead of a refused read and lose all seven.
     - serious
     - Read and clear are one access. A read of ``STATUS_DROPS_RC`` (0x05)
       returns the counts and zeroes them in the cycle it is performed, an
       error in that cycle counts as 1 after it, and 0x03 stays a plain
       read. A reply lost to a ring reset loses its counts, and the
       specification says so.
     - bench run ``+test=malformed``: three replays of the malformed case
       with 10 to 50% more dropped chunks and reads of 0x05 at random
       moments sum to the drops and tag errors made (29 and 3), a train of
       128 chunks with wrong line tags read back to back sums to 128, and
       65,575 one-beat drops saturate the drop count, which 0x05 reads as
       65,535 and clears. It passes at both grades in the release runs, on
       the RTL and on both netlists (sign-off ``bench`` and ``gatesim``).
   * - E2
     - A driver that writes back the 0x00050006 it read, with one clear bit
       per field, clears the tag count and leaves the drop count at 6,
       which it then reports again as new.
     - minor
     - Removed with E1. No write clears a count.
     - the same bench run writes all ones to 0x03 and 0x05, and reads every
       address from 0x00 to 0x3F but 0x05, and 0x45 and 0x85, and both
       counts stay as they were. Passes as E1.
   * - E3
     - The clear comes through the ring crossing and each error through the
       stream crossing and the parser, so no port sequence can aim an
       error at the clear's cycle. A design where the clear wins reads 0,
       as the correct one does for an error one cycle earlier.
     - minor
     - A sweep of reads of 0x05 across a train of one-beat dropped chunks.
       Assertions in the patched ``config_registers`` that a clear and an
       error in one cycle leave the field at 1, cover points
       (``clear_drop_same_cycle``, ``clear_tag_same_cycle``) that the sweep
       must hit, and a unit bench that drives that cycle directly.
     - the sweep (eight trains of 64 one-beat drops, 16 reads of 0x05 queued
       in each, summing to 512) and the tag train hit
       ``clear_drop_same_cycle`` 39 times and ``clear_tag_same_cycle`` 7
       times at 90 MHz (38 and 10 at 78.75 MHz, ``make eco-cover``). The
       unit bench (``make eco-unit``) drives a clear with an error in its
       own cycle and the cycle before, below and at saturation. With
       ``eco/faults/clear_wins.patch`` the unit bench stops on
       ``clear_drop_rule`` and the bench's sums fall short (sign-off
       ``faults``). Mutants of the patched RTL: 28 of 30 and 19 of 20, the
       one drawn in ``config_registers`` caught; 34 mutants of the changed
       logic written by hand were all caught by the malformed run.
   * - E4
     - A check that the changed block's trunk equals release 1.1's printed
       figures (3.463 and 0.539 ns) fails on a rebuild that reads 3.470 and
       0.544 ns, within the limits, and cannot tell a rebuild's change from
       one that the ECO made.
     - minor
     - The trunk report of the changed block is compared with that of the
       frozen layout built in the same run, and both are held to the
       specification's 3.5 ns insertion and 0.6 ns skew.
     - trunk reports of the changed block and of the frozen layout in the
       same release run, equal (``make trunk-compare``). Not met: clk_core
       insertion and skew are equal (3.463 and 0.539 ns at ss, 1.293 and
       0.236 ns at ff), but 19 lines differ by 1 to 8 ps, from coupling of
       the new wires to clock nets around the request registers. Both are
       within the limits. It stayed open for release 1.2
       (``runs/eco_1.2.rst``), and the equality is no longer the bar (see
       below).
   * - E5
     - The hand-off views are those of release 1.2, but register tables
       changed only in a patched copy would still say that 0x05 is
       unmapped and the version is 1, and an integrator would report the
       new behaviour as a defect.
     - minor
     - The interface and the specification are edited in place and give
       each register in both versions. Only RTL, bench, model and test
       cases are patches.
     - the register tables of the Degu-DSCD interface and specification
       (section Registers of each) list 0x05 and version 2 beside release
       1.1's behaviour, and this table names E1 to E5

Since release 1.3 the read-to-clear is part of the RTL, bench and cases
themselves, and its tests run on main: the unit testbench with
``make unit-config``, the cover points with ``make cover``, and the fault
``tests/faults/clear_wins.patch`` in both sign-off configurations.

The exact equality of E4 was listed as too strict after release 1.2. The
changed block missed it by 1 to 8 ps on 19 lines, from coupling of the new
wires to clock nets, with both blocks within the limits, and any
change that adds wires beside clock nets can do the same. From release
1.4 on, the bar is every clock sink's arrival at ss and ff within 15 ps of
the frozen layout's in the same run, insertion and skew within the
specification's limits, and ``clk_core`` insertion within 3.45 ns.

Spare cells review
------------------

The plan's spare cells of release 1.3 were read against the requirements,
the flow scripts, the run records and the sign-off command's notes. The
results below are those of the release runs of release 1.3
(``runs/release_1.3.rst``) and of the runs named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - test
   * - S1
     - Marking every new cell ``dont_touch`` before the placement stage's
       supply connection leaves their supply pins open, and a
       ``dont_touch`` flop stops the tree builder when it reconnects the
       clock pin. DEF does not carry ``dont_touch``, so a check of it on
       the DEF can neither read it nor be damaged.
     - serious
     - Supplies are joined first, and only the spare gates and tie cells
       are ``dont_touch``. Spare flops are fixed but free. The spare step
       writes the ``dont_touch`` list from the database, and the floorplan
       check reads it.
     - The placement stage and the final stage stop on any open supply pin
       and passed with the 1,004 spare cells in, and the clock tree stage
       completed with the 117 flops (``runs/layout_1.3.rst``). The check
       fails on a list with one gate dropped ("is not dont_touch"), also
       as a sign-off fault (``spare_dont_touch_dropped``).
   * - S2
     - Spare flops placed on the grid stretch their region's leaf clusters
       and add a level on an unpadded tap, so that clk_core insertion
       passes 3.5 ns.
     - serious
     - Spare flops are added after the tree, each within 30 um of a leaf
       buffer of its region and on that buffer's net, in proportion to the
       region's registers. The flow stops when the latest clk_core sink at
       global route is more than 20 ps later than release 1.1's 3.380 ns.
     - The flow stopped twice at global route on later trees (3.674 and
       3.708 ns, ``runs/layout_1.3.rst``), whose cause was the new
       placement, not the spares, as a run without spares showed. After the
       tree fix the latest sink was 3.379 ns there. The release 1.3 trunk
       report beside release 1.1's, at ss: clk_core insertion 3.432 against
       3.463 ns, skew 0.564 against 0.539 ns, gate pins 0.441 against
       0.434 ns, each region's latest within 3.432 ns, the other clocks
       within 2.180 ns (``runs/release_1.3.rst``). The 117 spare flops sit
       11.8 um or less from their leaf buffers.
   * - S3
     - With no group in a channel, a line store's write pipeline in the
       edge channel is about 470 um from the nearest legal group site, so a
       250 um rule fails, and a 300 um grid gives 33 to 55 groups by its
       offset.
     - serious
     - The pitch is derived from the legal area (268.6 um for 55 groups on
       3.969 mm2), two groups sit on each edge line store's band face, and
       the bars are derived from the floorplan: 257.1 um in the open area
       and 526.6 um in a macro's zone (specification, section Spare
       cells).
     - The CI floorplan check holds 55 of 55 groups (within 10%), the
       farthest cell outside the zones at 234.5 um, inside them at
       514.2 um and the farthest legal site at 235.8 um. On a DEF with
       group ``spare_3_6`` removed it fails with 250 cells past the open
       bar, also as a sign-off fault (``spare_group_removed``,
       ``runs/spare_checks.rst``).
   * - S4
     - Release 1.2's commit keeps the release 1.1 bench, so its rebuild
       beside the new lock ends in a lock failure, as release 1.0's
       rebuild already does.
     - minor
     - An older release is rebuilt from its commit in a clone of its own
       outside ``/work``, where the lock check reads N/A and the release's
       own limit copies stand. The fold lands first.
     - Releases 1.0 (61ae294), 1.1 (94665e3, since 47ef4ee has no 90 MHz
       configuration) and 1.2 (af9f34f) were cloned as the README and
       ``doc/releases.rst`` say: the lock check read N/A and synthesis, the
       first build step, reached the recorded cell counts each time.

Metal-only ECO review
---------------------

The plan's metal-only ECO of release 1.4 (a read-to-clear view of the AXI
error flag on the routed release 1.3 block, wired from spare gates alone)
was read against the requirements, the RTL, the kit's LEF and Liberty, the
run records and the sign-off command's notes. Four serious faults and one
minor were shown. The tests run on the patched copies of the RTL and bench
and on the changed block, and the results come from the release 1.4 runs
(``runs/release_1.4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - test
   * - M1
     - With about 1.6 um2 of side wall per um of met3 or met4, a 1 mm clear
       net into a ``mux2_2`` select (0.318 um2) has an antenna ratio of
       about 5,000, and one 250 um hop into an ``and2_2`` input
       (0.126 um2) about 3,200, against about 2,900 even with a driver's
       diffusion on the net. The flow cures antennas with diodes, which a
       metal-only change cannot add, and with met5 and via4 frozen no
       jumper can go above met4.
     - serious
     - The longest run into each receiving pin is derived from the LEF
       (about 230 um into an ``and2_2`` input, 580 um into a ``mux2_2``
       select). Longer nets are repeated at spare groups, ended on
       large-gate pins or given unused spare inputs as gate area, and
       jumpers stay on met1 to met3. The ECO script runs the antenna check
       and stops before writing on a violation.
     - sign-off ``antenna`` on both ECO configurations with no antenna
       net, and the ECO script's stop seen once on a net routed past its
       derived length. Result: no antenna net at either grade; every
       changed net within its derived run (nearest 132.2 of 266 um on
       met3); the fault ``eco_net_past_derived_length`` stops the finish
       with "457.2 um on met3, past its derived 250 um"
       (``runs/release_1.4.rst``).
   * - M2
     - The flag is reset by the crossing half's reset
       (``burst_core_rst_n``). After a SLVERR, ``rst_mem_n`` alone for
       128 ns asserts the memory-reset flag at the sixth ``clk_core``
       edge, the flag clears and software reads 0, although the register
       table keeps registers through the other resets. The bench reads
       bit 4 in one run only, so release 1.3 already differs from its
       documents unseen.
     - serious
     - The patched flag is reset by ``rst_core_int_n`` alone, its reset pin
       moved to the nearest net of the core reset's tree with recovery and
       removal checked at ss and ff. The synchronizer keeps the crossing
       half's reset. The documents give release 1.3's behaviour as it is
       beside release 1.4's.
     - the patched bench's ``rst_mem_n``-alone run sets the flag and reads
       it set after the reset on release 1.4, and the same run fails at
       that read on release 1.3's RTL. Result: the run passes on the patched
       RTL at both grades (sign-off ``bench``, 18 of 18 items); on release
       1.3's RTL it fails with "STATUS reads 00000000 after mem reset 0,
       expected axi_error 1" (21689.3 ns at 78.75 MHz, 20140.2 ns at
       90 MHz). The flag's reset pin is on ``net25582`` of the core reset's
       tree, with recovery +4.259 ns at ss and removal +1.717 ns at ff
       (90 MHz).
   * - M3
     - With a write-one-to-clear, software reads ``STATUS`` with bit 4 set
       and then writes the clear, at least two ring passes later. An error
       that reaches the flag in between is cleared with it, and the next
       read returns 0, so no software sequence can see that error.
     - serious
     - ``ERROR_RC`` (0x06) returns the flag in bit 4 and clears it in the
       cycle the read is performed, and an error in that cycle wins.
       ``STATUS`` stays a plain read. A reply lost to a ring reset loses
       the flag, as at 0x05, and the documents say so.
     - a bench train of errors and reads of 0x06 in which every error is
       returned by a read or still set at the end. An assertion
       (``clear_error_rule``) and a cover point (``clear_error_same_cycle``)
       in the patched write master for a clear and an error in one cycle,
       with a unit bench that drives that cycle. A sign-off fault in which
       the clear wins. Result: a train of 27 errors with random reads of
       0x02 and 0x06 and a sweep of single errors against a read lose no
       error (the sweep at 78.75 MHz: 11 taken by the racing read, 17 by the
       next, 4 by both); the cover point is hit 9 times at 90 MHz and 12 at
       78.75 MHz (``make eco-cover``), the unit bench drives the cycle 8 to
       11 times a run (``make eco-unit``), and the faults
       ``flag_clear_wins_unit`` and ``flag_clear_wins_bench`` are caught on
       ``clear_error_rule`` at both grades.
   * - M4
     - The decode taps about ten ``sdfxtp_1`` outputs (``access_valid``,
       ``access_write``, ``access_address``), which reach the 0.75 ns slew
       limit near 50 fF at ss. The nearest group can be 235 um away, 15 to
       20 fF of wire and 0.2 to 0.3 ns more slew. Release 1.2 already saw
       0.83 ns with gates beside these registers and added four buffers,
       which a metal-only change cannot add.
     - serious
     - Each tap's load is measured on release 1.3 first. Literals come from
       existing buffer or decode outputs where they exist, found by
       structure and proved by the equivalence checks. The read-to-clear
       needs no data bit. The ECO script stops on any new slew,
       capacitance or fanout miss.
     - sign-off ``electrical`` on both ECO configurations, and the slew of
       each tapped net before and after the change in the run record.
       Result: ``electrical`` passes 19 of 19 items at both grades. The
       first ECO read 0.693 and 0.712 ns on the request buffers; with the
       read request formed beside them they read 0.605 and 0.584 ns
       (0.360 and 0.353 ns before the change), and no changed net exceeds
       0.638 ns at ss (``make eco-measure``).
   * - M5
     - The counted-response enable has no RTL net, and the memory-reset
       term comes from the reset synchronizer's scan-mode multiplexer, not
       from a register, so the pulse needs about three spare gates or a
       traced enable, not one.
     - minor
     - The plan's gate count is corrected to 16 to 24 in all, and the nets
       are named. There is no timing effect at 16 ns.
     - the ``rtl`` and ``equiv`` proofs of the ECO netlist, and the list of
       used spares in the run record. Result: both pass at both grades, and
       ``make eco-equivalence`` proves the ECO netlist equal to the patched
       RTL. The pulse takes one NOR of the old enable's two inverted terms
       and a ``buf_4``; the whole change 12 spare cells in three groups.

The review also worked through these and found that they hold: the spare
mix covers the change from two or three groups, the 16 ns pulse is wider
than a ``clk_core`` period at either grade, errors back to back or one
cycle apart are seen, a clear in either cycle of a two-cycle synchronized
pulse leaves the flag set, ``rst_core_n`` alone and ``rst_cfg_n`` alone
behave, and the keep list of the frozen layout, met5 and via4 and zero
added cells are reachable.

Note that with a two-cycle synchronized pulse a read performed in the cycle
after the flag was set returns it and leaves it set, so one error can be
returned by two reads (specification, section Clearable AXI error flag).
A check that demands exactly one read per error would fail on that case.

Two-outline review
------------------

The plan of release 2.0 (release 1.4 folded into the RTL, the standard
outline rebuilt with its pins fixed, and a compact outline from the same
RTL) was read against the requirements, the specification's outline rule,
the run records of releases 1.3 and 1.4 and the sign-off command's notes.
Two serious faults and two minor were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - test
   * - D1
     - The requirements give the block's outline as 1.4:1 at 46% starting
       utilization, fixed at RTL freeze, and no target is relaxed. The
       compact core is sized at 60% long after the freeze, and its limits
       hold only a die area, so all four configurations could pass while a
       targets table showed 60% against the 46% target.
     - serious
     - The standard outline is the block of the requirements and keeps
       every target, its 46% outline included. The compact outline is a
       derivative with an outline requirement of its own, stated in the
       specification (section Compact outline) and fixed now, and every
       other target holds for it unchanged. The README gives each outline
       its own targets table.
     - release runs of ``dscd`` and ``dscd90`` with the frozen standard
       outline's die-area goal, the floorplan check's utilization of each
       outline against its own requirement, and the README's two tables.
       Result: ``goals`` passes 3 of 3 in both standard release
       runs on the frozen die of 7,231,020 um2, and the standard floorplan
       check reads 46.04% at the floorplan. The compact floorplan reads
       60.05% against its own 60% (``make check-floorplan OUTLINE=compact``).
       The README gives each outline its own table. The compact release
       runs at 4e56b0b (SIGNOFF PASS at both grades) pass ``goals`` 3 of 3 on the compact
       die of 5,509,234 um2, and the compact table shows the two clock
       targets that this outline misses.
   * - D2
     - A new synthesis and placement move the figures. Release 1.3's own
       fold moved the latest clk_core sink at global route from 3.380 to
       3.674 ns, and builds of the same RTL have differed by 0.6 ns on the
       loop paths, so a rebuild could meet every target and still miss
       release 1.3's +0.508 ns, 3.432 ns and 0.564 ns.
     - serious
     - The bars are the specification's targets with the project's
       margins: slack of 0 or more in every mode and corner, clk_core
       insertion of 3.45 ns or less and skew of 0.6 ns or less, gate clock
       pins within 1.0 ns, positive gate-enable slack, the idle ratio, IR
       drop and the decode rate. Release 1.3's figures are reported beside
       them, and a retune of the tree's stop and padding is planned for.
     - the four release runs and the trunk reports, with release 1.3's
       figures in the record's comparison table. Result: both standard release runs meet every
       bar (setup +0.523 ns at 90 MHz and +1.282 ns at 78.75 MHz, hold
       +0.175 ns, insertion 3.421 ns, skew 0.553 ns, gate pins 0.459 ns,
       gate enables +0.633 and +2.172 ns, idle 4.1% and 4.4%, IR drop
       0.178%), with release 1.3's figures beside them in
       ``runs/release_2.0.rst``. The tree needed no retune (latest sink at
       global route 3.294 ns against the flow's 3.400 ns stop). The compact
       release runs meet the slack, gate-pin, gate-enable, idle, IR-drop and
       decode-rate bars (setup +0.021 ns at 90 MHz and +1.107 ns at
       78.75 MHz, hold +0.016 ns, gate pins 0.417 ns, gate enables +0.024 and
       +1.563 ns) but miss clk_core insertion (3.631 ns) and skew
       (0.616 ns), listed in ``signoff/pending``; the comparison with the
       standard outline is in ``runs/release_2.0.rst``.
   * - D3
     - The specification states C = 642,066 um2, which does not reproduce
       the frozen core (3,159.74 x 2,252.16 um implies about 637,786 um2).
       With the stated C the compact die rounds to 5,516,791 um2, and with
       the current netlist to 5,517,704, both within a row of a 5.52 mm2
       limit.
     - minor
     - The compact core is frozen from the frozen standard core:
       2,758.16 x 1,961.12 um (5,996 sites by 721 rows), die
       2,778.40 x 1,982.88 um, 5,509,234 um2. The locked goal holds the die
       area to that window, and the specification corrects C.
     - sign-off ``goals`` on ``dscd_compact`` and ``dscd90_compact``.
       Result: the specification derives the frozen compact
       core and corrects C. The compact floorplan is 2,758.16 x 1,961.12 um
       of core in a die of 2,778.40 x 1,982.88 um. The compact ``goals``
       check passes 3 of 3 in both compact release runs (die area
       5,509,234 um2 within the locked window).
   * - D4
     - The write master's unit bench that drives a clear and an error in one
       cycle, and the cover point ``clear_error_same_cycle``, ran from the
       ECO's make include, and the faults that let the clear win patched the
       ECO's RTL patch. After the fold none of them would run, and no port
       can aim an error at the clearing cycle.
     - minor
     - Both move into the main Makefile (the unit bench in CI's
       ``make unit``, the cover point in ``make signoff`` as
       ``make cover-error``), and the faults are rewritten against
       ``rtl/axi_write_master.sv`` and kept in the base configurations.
     - CI's unit step, the cover point in ``make signoff``, and the faults
       caught in the release runs. Result: ``make unit`` (in CI) runs the write master's
       unit bench, which passes. ``make cover-error`` hit the cover point 9 times
       at 90 MHz in each standard release clone and 12 times at 78.75 MHz
       on main (``COVER PASS``), and the faults
       ``flag_clear_wins_unit`` (caught on ``clear_error_rule``) and
       ``flag_clear_wins_bench`` are among the 18 faults caught at each
       grade.

The results above are those of release 2.0's layouts. Release 2.1 repairs
three faults of the RTL and lays both outlines out again, and its figures
against the same bars are in ``runs/release_2.1.rst``.

The review also worked through these and found that they hold: the compact
arithmetic (a core of about 2,758 x 1,961 um, in which the standard south
row needs at least 2,912 um and does not fit, the middle band of about
1,068 um holds the 873 um rate-buffer stack, and the north row needs
2,189 um), the 152 west, 193 east and 124 south pins on the shorter edges,
the shorter trunk with gate pins under 1.0 ns, half-cycle reads, gate
enables and port budgets unchanged, IR drop with a large margin, a spare
pitch of about 203 um on about 2.26 mm2 of legal area, the fold's RTL equal
to the patched RTL already proved against the ECO netlist, and the lock's
names with its testbench equal to the patched release 1.4 bench.
