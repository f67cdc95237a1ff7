Release 1.0
===========

Release 1.0 of the dscd block is the layout that commit 6211e88 builds. The
commits after it up to the release run's checkout changed the floorplan
check, run records and documents, and no input of the layout: the clean
clone's build gave the same final DEF, byte for byte, as the working build,
and the same committed views.

The run
-------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14`` in a clean clone
beside the project's checkout, so that the locked limits were judged. The
clone was made at commit dd54162, built synthesis, the layout and the views,
ran the sign-off command, and was fast-forwarded to commit 7310ce5 (the
floorplan check's new cluster rule, ``scripts/check_floorplan.py`` only)
before the project's own checks ran.

Verdict: SIGNOFF FAIL, 31 checks passed, frozen and levels not applicable,
and ``faults`` failed on 7 of 9 items:

::

    FAIL  faults       7 of 9 items passed, 4182 s
            error weak_trunk_drivers: the command fails without the fault:
              make[2]: *** [Makefile:236: trunk-report] Error 1
            fail regional_gates_always_on: the command exited with 2 and did not
              print 'POWER FAIL: idle_power_ratio_pct'
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL dscd (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The trunk report crashed when asked for the fast corner alone, since its
new table by stage read the slow corner unconditionally (fixed in 37a7e5f).
With that fixed, the trunk fault (decoder 0's drivers as buf_1) no longer
raised skew at ff past 0.6 ns, so it now puts delay cells in place of
decoder 0's trunk and tap drivers (skew 0.612 ns at ff). The power fault
was caught, but by the bench's idle-edge check, whose message differs from
the one expected; the expected message is now the check's ``POWER FAIL``.
``signoff run --only faults`` in the same clone after those fixes passed 8
of 8 items (507 s); the release-only power fault is not run without
``--release`` and was not rerun. No whole release run followed the fixes.

Every other check of the run passed: lock 2, rebuilt 6, design 14, size 2,
bench 18, structure 7, grid 7, coverage 3, antenna 1, crossings 9, equiv 6,
macros 7, gatesim 24, placement 4, mutants 2, parasitics 3, electrical 19,
slack 42, corners 12, power 6, routing 6, exceptions 3, clocks 28,
constrained 19, sdc 23, ir 2, rtl 6, lvs 10, drc 3, goals 3 and record 21
items.

The project's own checks, run in the same clone while the faults ran
(``CHECKS_DIR=build/checks_early``): the trunk report missed clk_core skew at
ss (0.605 ns against 0.6) and met every other target; the routed floorplan
check, the view checks (worst model difference 4.6 ps at ss, 2.6 ps at tt,
1.9 ps at ff, over 884 port checks each), the scan shift (8 of 8 chains,
13,090 flops) and the four-state run (2,195 checks, none unknown) passed.
The power ratio is taken from the faults check's clean copy of
``make check-power`` in the release run: idle 4.0% of full load (3.46 of
86.7 mW, estimate). ``make signoff``'s own sequence of project checks was
still running when this record was written.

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
     - +0.420
     - +0.586
   * - func
     - tt
     - +3.584
     - +0.313
   * - func
     - ff
     - +4.717
     - +0.173
   * - shift
     - ss
     - +8.510
     - +0.586
   * - shift
     - tt
     - +10.603
     - +0.315
   * - shift
     - ff
     - +11.518
     - +0.173

Targets
-------

The README's table of targets gives each target of the specification beside
its figure on this layout, and the run that made it. The open one is clk_core
skew at ss, 0.605 ns against 0.6 ns on sign-off's parasitics, which stands in
``signoff/pending`` (``runs/clock_insertion.rst``).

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
     - 247,642
     - committed
   * - timing models, mode func, ss / tt / ff
     - ``views/dscd_func_{ss,tt,ff}.lib``
     - 1,147,699 / 1,294,084 / 1,306,705
     - committed
   * - constraints, func and shift
     - ``views/dscd_func.sdc``, ``views/dscd_shift.sdc``
     - 170,746 / 229,202
     - committed
   * - netlist
     - ``build/views/dscd.v``
     - 32,560,765
     - 6d608b6bc6666896f583c3d86455a63c0eda4e50cbd8be5477f053d4831275df
   * - netlist with supply pins
     - ``build/views/dscd_pg.v``
     - 58,935,801
     - ce3435293bbc5b14beaa0b20fac50b0cce11be34b6753c0c10bff646b9ed7c33
   * - parasitics, ss
     - ``build/views/dscd_ss.spef``
     - 133,732,845
     - e8f1530840d9bd9154c3258ecf9de19b72df7e100401445c7125e5facc77795c
   * - parasitics, tt
     - ``build/views/dscd_tt.spef``
     - 131,309,198
     - 1ef5783d45b1cfb97e9b7a27bf818736930cbe84b0bd89b598a5d5031935c97e
   * - parasitics, ff
     - ``build/views/dscd_ff.spef``
     - 127,061,013
     - b9099ec7bfd437f8c3b1f0fa91aa79ead7843960668b8d5489391b7bd95e5eb7
   * - final DEF
     - ``build/views/dscd.def``
     - 127,253,036
     - 80df817ab36ad47bf64241a30c33f8ab3b9210503884f711e845af83c2aac201
   * - GDS
     - ``build/views/dscd.gds``
     - 144,507,796
     - 7e1331669ba7c281d25b4083136ec2cf54ca7c22952d2e6b3fcde67ee0497137

The GDS's checksum changes with every stream, since the stream writer puts
the date in its header.

Open and untested
-----------------

* clk_core skew at ss, 5 ps over its 0.6 ns target (above).
* Conformance with VESA's DSC 1.2 reference model: the block decodes a
  reduced form that the specification defines, and only the project's model
  checks it.
* Scan capture is not simulated; the scan check shifts every chain.
* Three mutants of the sign-off draw survive without a killing test or a
  finished proof (``runs/mutants.rst``).
* The timing models leave out the reset pins' budget and mode shift, and
  their figures, like every figure that rests on the SRAM's typical-only
  view, are estimates (``runs/views.rst``).
* The ECO stage's hold repair ran although no hold end was under its margin
  (``runs/eco.rst``).
