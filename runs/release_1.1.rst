Release 1.1
===========

Release 1.1 of the dscd block adds the 90 MHz speed grade of clk_core
(11.111 ns) to the 78.75 MHz grade (12.698 ns) of release 1.0. One RTL and
one layout serve both grades: the layout is built with the 90 MHz
constraints as the flow's target (run 90d, ``runs/speed_grade_90.rst``),
and the same routed block is signed off under each grade's configuration.

The layout is the one that commit 47ef4ee builds. The commits after it up
to the release runs' checkouts changed run records, documents, the own
checks' scripts and the sign-off record, and no input of the layout. Two
clean clones built it from synthesis at the Makefile's default thread
count (6): each gave the same final DEF as the working build, byte for
byte (SHA-256 10289b8f...), the same GDS (30d69f6d...), and views equal to
the committed ones.

The runs
--------

Each grade ran in a clean clone beside the project's checkout, so that the
locked limits were judged, with ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=7`` and ``SIGNOFF_GRADES`` set to the clone's grade; the two
ran side by side on 14 of the machine's cores. Each clone first built the
layout and views (``make gds views``); the sign-off record of both
configurations was renewed before (``signoff run CONFIG --only
size,placement,slack,power,routing,exceptions,constrained,bench --record``
in a clean clone) and committed, and each clone was brought to that commit.

.. list-table:: Release runs
   :header-rows: 1

   * - grade
     - configuration
     - clone's commit
     - verdict
     - own checks
     - time
   * - 90 MHz (11.111 ns)
     - ``signoff/dscd90.toml``
     - 94665e3
     - **SIGNOFF PASS**, 32 checks passed, frozen and levels not applicable
     - 7 passed, 0 failed
     - 44 min to DRC, 76 min to the verdict, about 97 min with the own checks
   * - 78.75 MHz (12.698 ns)
     - ``signoff/dscd.toml``
     - f5e1ab8
     - **SIGNOFF PASS**, 32 checks passed, frozen and levels not applicable
     - 7 passed, 0 failed
     - 43 min to DRC, 76 min to the verdict, about 98 min with the own checks

The two commits differ only in the 90 MHz grade's rows of
``runs/signoff.csv``, which the 78.75 MHz configuration does not read.
Every check's item count was the same at both grades: lock 3, rebuilt 6,
design 14, size 2, structure 7, bench 18, coverage 3, mutants 2, gatesim 24,
equiv 6, rtl 6, crossings 9, placement 4, macros 7, grid 7, routing 6,
antenna 1, power 6, ir 2, drc 3, lvs 10, corners 12, parasitics 3, slack
42, clocks 28, electrical 19, sdc 23, constrained 19, exceptions 3, goals 3,
faults 9 (the power fault included) and record 21. ``signoff/pending``
holds one row, the project's own insertion margin below, which names no
check of the sign-off command. The lines of each run are in
``runs/excerpts/release_1.1_90.txt`` and ``release_1.1_78.75.txt``.

The own checks of ``make signoff`` at each grade: the trunk report on the
run's own parasitics (pass, figures below), scan shift (``SCAN PASS: 8 of 8
chains shift, 13092 flops``), the four-state run (``XPROP PASS: 2195
checks, no control output unknown after reset``), the power ratio (idle
3.9% of full load at 90 MHz, 3.919 of 99.356 mW; 4.2% at 78.75 MHz, 3.678
of 87.195 mW; estimates), the routed floorplan check (46.07% at the
floorplan against 46.00% at the freeze, outline frozen) and the view checks
(LEF 471 pins equal to the DEF, 35 ports equal to the RTL, 888 port checks
a corner with the models within 36.6 ps (ss), 20.3 ps (tt) and 6.0 ps (ff)
of the flat block, the worst at the reset pins).

The bench's reset runs passed on the RTL at both periods (sign-off's bench
check) and on the routed netlist at both periods, each from four initial
register states (sign-off's gatesim check, functional cell models without
delays): ``runs/excerpts/reset_runs_rtl.txt`` and
``reset_runs_routed.txt``.

Slack
-----

Worst slack after extraction with 5% OCV, from sign-off's ``slack`` check
of each release run (ns). The layout is the same, so hold is the same at
both grades.

.. list-table:: Worst slack after extraction, 5% OCV (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup at 90 MHz
     - setup at 78.75 MHz
     - hold
   * - func
     - ss
     - +0.896
     - +1.687
     - +0.602
   * - func
     - tt
     - +3.865
     - +4.288
     - +0.282
   * - func
     - ff
     - +4.215
     - +4.961
     - +0.144
   * - shift
     - ss
     - +7.416
     - +9.003
     - +0.602
   * - shift
     - tt
     - +9.277
     - +10.864
     - +0.282
   * - shift
     - ff
     - +10.113
     - +11.700
     - +0.144

Paths through the SRAMs rest on their typical-only timing view, so their
slack is an estimate. The regional clock gates' enables keep at least
+2.200 ns of setup at ss at 90 MHz and +3.739 ns at 78.75 MHz
(``make grade-paths`` on the release parasitics of each grade, parser gate
the worst).

Targets
-------

The README's table of targets gives each target beside its figure at each
grade. The clock figures come from the trunk report of ``make signoff`` on
the release run's parasitics (the same at both grades, since the layout is
the same):

* regional gates' clock pins at 0.434 ns (ss) and 0.189 ns (ff), limit 1.0;
* clk_core insertion 3.463 ns at ss (limit 3.5) and 1.293 ns at ff, skew
  0.539 ns at ss and 0.236 ns at ff (limit 0.6);
* clk_rx, clk_mem and clk_cfg insertion 2.366, 1.761 and 1.777 ns, skew
  0.397, 0.132 and 0.236 ns at ss (limits 3.0 and 0.5).

The decode rate of the bench's workload is 310.6 Mpixel/s at 90 MHz against
the goal of 276.0, and 271.8 Mpixel/s at 78.75 MHz against 241.5 (sign-off
``goals``). Both decoders wake with the clock back one cycle ahead of the
first rate-buffer write (0 cycles against the limit of 4) on the RTL and the
routed netlist at both grades. Power at the workload is 208.9 mW at 90 MHz
and 192.4 mW at 78.75 MHz (tt), IR drop 0.178% and 0.170% (estimates, SRAMs
at 8 mW each). 58,418 cells after synthesis, 80,467 placed cells with the
tree, repair and tap cells, cell area 868,394 um2, utilization 46.07% at the
floorplan on the frozen 3,179.98 x 2,273.92 um outline.

Views
-----

``make views`` built these from the layout. The LEF, the timing models and
the SDC of each mode at each grade are committed under ``views/``, and
sign-off's ``rebuilt`` check found them equal to the ones just built (6 of
6 items in each configuration). The other views are built, not committed;
``build/views/manifest.txt`` lists them with the sizes and checksums below.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256 (not committed) or where
   * - abstract
     - ``views/dscd.lef``
     - 252,423
     - committed
   * - timing models, mode func, ss / tt / ff
     - ``views/dscd_func_{ss,tt,ff}.lib``
     - 1,141,888 / 1,273,807 / 1,302,971
     - committed
   * - constraints, func at 90 and 78.75 MHz
     - ``views/dscd_func_90.sdc``, ``views/dscd_func_78.75.sdc``
     - 170,592 / 170,592
     - committed
   * - constraints, shift at 90 and 78.75 MHz
     - ``views/dscd_shift_90.sdc``, ``views/dscd_shift_78.75.sdc``
     - 225,996 / 225,996
     - committed
   * - netlist
     - ``build/views/dscd.v``
     - 32,733,774
     - 86c9b57df8527f5ffbb875c2183d57c96caa6b955baf540b02d3672f577eaad5
   * - netlist with supply pins
     - ``build/views/dscd_pg.v``
     - 59,211,674
     - 3c0a9dcfc6064573b37d97a3bdb16de73d52731de226d4ce74c1c64d2fc012af
   * - parasitics, ss
     - ``build/views/dscd_ss.spef``
     - 134,562,852
     - 304ac7b77c45674a482f6246ac9e120a87ce1138b225375ca51588de002d7e5e
   * - parasitics, tt
     - ``build/views/dscd_tt.spef``
     - 132,037,878
     - f282831ba4bb53a07a576ae2534b4511bd5955f79e7b7f0c5cc54b3b77ebe93a
   * - parasitics, ff
     - ``build/views/dscd_ff.spef``
     - 127,741,897
     - 32a3f8a9b7a9b93ddec8365e7a5ff4c126797c74316b2a2c0c1e96d26a520f2d
   * - final DEF
     - ``build/views/dscd.def``
     - 128,070,808
     - 10289b8f26316b5aba0c6ddc927ba5cbb572db4f772cafed7a711b2e47219b89
   * - GDS
     - ``build/views/dscd.gds``
     - 145,621,724
     - 30d69f6daf66ebccc1b989e797fce80b40846ac6ce3045da4045e919c21e81bc

The GDS is written with fixed timestamps (``runs/gds_repeatable.rst``), so
its checksum repeats: the working build and the clean clones' builds gave
30d69f6d... each. To repeat it, build ``make gds`` from any commit from
47ef4ee on whose layout inputs are unchanged (every commit of this release)
and take ``sha256sum build/flow/final.gds``; ``make views`` copies it to
``build/views/dscd.gds`` and writes ``build/views/manifest.txt``.

Rebuilding
----------

Release 1.1 is rebuilt from commit 94665e3 in a clone of its own outside
``/work``, where the lock check reads N/A, with ``make gds views`` and then
``make signoff SIGNOFF_FLAGS=--release``, which signs the layout off at both
grades one after the other, or with ``SIGNOFF_GRADES=90`` or
``SIGNOFF_GRADES=78.75`` at one (``doc/releases.rst``).

Release 1.0: check out its commit 61ae294 in a clone of its own outside
``/work`` and run ``make gds views`` and ``make signoff
SIGNOFF_FLAGS=--release``. Its flow, constraints and RTL differ from this
release's (one grade, the earlier reset flags and ECO stage), so main's
Makefile does not rebuild it.

Open and untested
-----------------

* clk_core insertion is 3.463 ns at ss, 13 ps over the 3.45 ns that the
  grade keeps below the specification's 3.5 ns for differences between the
  flow's extraction and sign-off's. The two agree on this layout (3.463 ns
  on both), but the margin is not there. The latest sinks are the write
  master's beat FIFO behind its leaf clock gates, and four attempts at the
  clock stage and ECO (runs 90b to 90e) did not lower it
  (``runs/speed_grade_90.rst``). Listed in ``signoff/pending``.
* Conformance with VESA's DSC 1.2 reference model: the block decodes a
  reduced form that the specification defines, and only the project's model
  checks it.
* Scan capture is not simulated; the scan check shifts every chain.
* Sign-off's mutant check passes but lists three survivors (14, 22, 98) that
  its own proofs leave undecided; the project's proofs show each equivalent
  (``runs/mutants.rst``), and sign-off does not run them.
* The gate-level runs use functional cell models without delays; timing is
  judged by static analysis alone.
* Figures that rest on the SRAM's typical-only timing and power view (paths
  through the SRAMs, power, IR drop, the power ratio) are estimates.
* The ECO stage's padding after a driver split has run on two layouts only
  (``runs/eco.rst``).
