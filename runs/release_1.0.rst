Release 1.0
===========

Release 1.0 of the dscd block is the layout that commit 135ed0b builds. The
commits after it up to the release run's checkout (e05591d) renewed the
committed views and the sign-off record and changed run records and
documents, and no input of the layout. The clean clone's build gave the same
final DEF, byte for byte, as the working build (SHA-256 7edd5cd3...), and
the views that sign-off's ``rebuilt`` check found equal to the committed
ones.

The run
-------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14`` in a clean clone
beside the project's checkout, so that the locked limits were judged, at
commit e05591d. The clone built synthesis, the layout and the views first
(``make gds views``) and renewed the sign-off record
(``signoff run --only size,placement,slack,power,routing,exceptions,constrained,bench --record``),
whose file was committed and pulled before the run. The run took
83 minutes on 14 cores. DRC ended 38 minutes in, and the faults check
took 28 minutes after it.

Verdict: **SIGNOFF PASS**, 32 checks passed, frozen and levels not
applicable (excerpt in ``runs/excerpts/release_1.0.txt``)::

    PASS  electrical   19 of 19 items passed, 295 s
    PASS  slack        42 of 42 items passed, 314 s
    PASS  clocks       28 of 28 items passed, 488 s
    PASS  lvs          10 of 10 items passed, 1159 s
    PASS  drc          3 of 3 items passed, 2268 s
    PASS  faults       9 of 9 items passed, 1695 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dscd: 32 passed; not applicable: frozen, levels

Every check's count: lock 2, rebuilt 6, design 14, size 2, structure 7,
bench 18, coverage 3, grid 7, antenna 1, crossings 9, macros 7, equiv 6,
gatesim 24, parasitics 3, electrical 19, slack 42, placement 4, corners 12,
mutants 2 (28 of 30 and 19 of 20 caught), power 6, clocks 28, exceptions 3,
constrained 19, sdc 23, routing 6, rtl 6, ir 2, lvs 10, drc 3, goals 3,
faults 9 (the power fault included) and record 21 items. ``signoff/pending``
is empty.

``make signoff`` then ran the project's own checks in the same clone, and
ended ``7 passed, 0 failed``:

* trunk report on sign-off's parasitics: PASS, clk_core insertion 3.441 ns
  and skew 0.510 ns at ss;
* scan shift: ``SCAN PASS: 8 of 8 chains shift, 13090 flops``;
* four-state run: ``XPROP PASS: 2195 checks, no control output unknown
  after reset``;
* power ratio: ``POWER PASS: idle 4.0% of full load, limit 15%`` (3.476 of
  87.115 mW, estimate);
* utilization and the routed floorplan check: pass;
* view checks: LEF 471 pins equal to the DEF, 35 ports equal to the RTL,
  timing models within 4.9 ps (ss), 2.6 ps (tt) and 2.1 ps (ff) of the flat
  block over 884 port checks each, the reset pins' budget not held by the
  models (listed in ``runs/views.rst``).

Slack
-----

.. list-table:: Worst slack after extraction, 5% OCV (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - ss
     - +1.057
     - +0.651
   * - func
     - tt
     - +4.181
     - +0.314
   * - func
     - ff
     - +4.873
     - +0.170
   * - shift
     - ss
     - +8.504
     - +0.666
   * - shift
     - tt
     - +10.603
     - +0.315
   * - shift
     - ff
     - +11.518
     - +0.170

Targets
-------

The README's table of targets gives each target of the specification beside
its figure on this layout and the run that made it. Every one is met. The
clock targets, on sign-off's parasitics of this layout (trunk report): the
regional gates' clock pins at 0.453 ns, clk_core insertion 3.441 ns and skew
0.510 ns at ss (1.275 and 0.200 ns at ff), clk_rx, clk_mem and clk_cfg
insertion 2.421, 1.621 and 1.753 ns with skew 0.338, 0.100 and 0.207 ns.

Earlier release runs
--------------------

The layout of commit 6211e88 was the first release candidate. Its release
run ended SIGNOFF FAIL with 31 checks passed: ``faults`` failed on two items
(a trunk report bug with one corner, and the power fault caught by another
message than expected), and clk_core skew was 0.605 ns against 0.6. The
finer tap steps then closed the skew (``runs/clock_insertion.rst``). The
release run of the layout of d6b3e7a, which had them, ended SIGNOFF FAIL
with 30 checks passed: ``electrical`` found two loads of one trunk driver at
0.77 ns of slew against 0.75 at ss, and the trunk fault could not be built in
the check's copy, which holds no sign-off parasitics. The ECO stage's driver
split and hand sizes (``runs/eco.rst``) and a new form of the trunk fault
(``runs/own_check_faults.rst``) followed.

Views
-----

``make views`` built these from the layout; the LEF, the timing models and
the SDC are committed under ``views/`` and sign-off's ``rebuilt`` check found
them equal to the ones just built (6 of 6 items).

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256 (not committed) or where
   * - abstract
     - ``views/dscd.lef``
     - 252,226
     - committed
   * - timing models, mode func, ss / tt / ff
     - ``views/dscd_func_{ss,tt,ff}.lib``
     - 1,137,354 / 1,284,524 / 1,299,549
     - committed
   * - constraints, func and shift
     - ``views/dscd_func.sdc``, ``views/dscd_shift.sdc``
     - 170,954 / 229,354
     - committed
   * - netlist
     - ``build/views/dscd.v``
     - 32,550,813
     - 327df1fddacbd757ce686b1ff4aeba012c2795686bc7c1bae260683e7487215b
   * - netlist with supply pins
     - ``build/views/dscd_pg.v``
     - 58,896,827
     - 543f772c4bc3d30fc6ce46f44be84e430af0fc98ebfb3427da082da62b0aab09
   * - parasitics, ss
     - ``build/views/dscd_ss.spef``
     - 133,859,319
     - fe997fc8f9076a5b630cbc7d453bb5ecf80aec86a058803bd3bdb2514f146101
   * - parasitics, tt
     - ``build/views/dscd_tt.spef``
     - 131,400,071
     - 0cfc718d295369960c26d097ec233512fbdecd79d4a94c309a30a6c975c1c67b
   * - parasitics, ff
     - ``build/views/dscd_ff.spef``
     - 127,114,818
     - ed32f5f634718ed8d308192a75f8b2369b767c5a18ef71c750245f262f15b263
   * - final DEF
     - ``build/views/dscd.def``
     - 127,494,341
     - 7edd5cd338cd909e31b05cff4d9938c973a3629865e0342bb1c8872fd5d713cc
   * - GDS
     - ``build/views/dscd.gds``
     - 145,032,458
     - 2c1030365471d5ca99fb3bcd3a201052714f0a3f7145eefc925180f42d6ed349

The release GDS above carries its write time, so its checksum changed with
every stream. The stream is now written without times, and the same final
DEF gives the GDS 5c775434... (``runs/gds_repeatable.rst``).

Open and untested
-----------------

* Conformance with VESA's DSC 1.2 reference model: the block decodes a
  reduced form that the specification defines, and only the project's model
  checks it.
* Scan capture is not simulated; the scan check shifts every chain.
* Sign-off's mutant check lists three survivors that its own proofs leave
  undecided; the project's proofs show each equivalent
  (``runs/mutants.rst``), and sign-off does not run them.
* The timing models leave out the reset pins' budget and mode shift, and
  their figures, like every figure that rests on the SRAM's typical-only
  view, are estimates (``runs/views.rst``). The model script has since
  been changed to carry the reset budget, and models written by it on this
  layout hold it within 40 ps. The release's committed models were not
  renewed.
* The ECO stage's hold repair runs although no hold end is under its margin,
  and the driver split needs hand sizes to keep the tree balanced
  (``runs/eco.rst``).
