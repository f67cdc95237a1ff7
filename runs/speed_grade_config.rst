Speed-grade configuration and the bench at both periods
=======================================================

The block now has two speed grades of clk_core on one RTL and one layout,
90 MHz (11.111 ns, setup uncertainty 0.333 ns) and 78.75 MHz (12.698 ns,
0.381 ns). Each grade has its own design file and sign-off configuration
(``design90.json`` with ``signoff/dscd90.toml``, ``design.json`` with
``signoff/dscd.toml``), and both configurations include
``signoff/dscd_shared.toml`` for everything else. Make's ``SPEED_GRADE``
picks the grade for the constraints, the configuration and the project's
own checks, and ``make signoff`` runs the sign-off command and those checks
at each grade of ``SIGNOFF_GRADES`` on the one layout. Nothing here changes
the RTL or the layout flow.

Before this change, sign-off took the bench's period from ``design.json``.
A 90 MHz configuration that named that file would have run the bench at
12.698 ns and measured 271.8 Mpixel/s against the grade's 276.0. The power
check and the four-state harness read the same fixed period, and the
floorplan check failed any netlist outside 46 +/- 0.5% of the frozen core.

Bench at both periods
---------------------

We ran ``signoff run signoff/dscd90.toml --only bench --out build/so_bench90
-j 4`` and the same with ``signoff/dscd.toml`` into ``build/so_bench78`` on
the RTL of commit 2b5f72b, which has the reset flags at k = 7 and 6. Both
passed 18 of 18 items in about 35 s. The workload's command line in the
dscd90 log ends in ``+test=workload +seed=1 +period_ns=11.111``, and the
dscd log's ends in ``+period_ns=12.698``
(``runs/excerpts/bench_grades.txt``).

.. list-table::
   :header-rows: 1

   * - configuration
     - bench period (ns)
     - workload cycles
     - ``mpixel_s``
     - goal (Mpixel/s)
     - reset runs (``test=reset_*``)
   * - ``dscd90``
     - 11.111
     - 11,867
     - 310.6
     - 276.0 or more
     - core, rx, mem, cfg and all pass
   * - ``dscd``
     - 12.698
     - 11,867
     - 271.8
     - 241.5 or more
     - core, rx, mem, cfg and all pass

The cycle count is the same at both periods, so the rate scales with the
clock as the grade's goal assumes.

Own checks on the release layout
--------------------------------

The layout built for 90 MHz does not exist yet. To try the changed checks we
ran them on a copy of the release layout (commit 135ed0b) and on its views,
rebuilt by ``make views``. Their lines are in
``runs/excerpts/speed_grade_checks.txt``. Every printed figure names its
grade, and each timing session must report the grade's clk_core period or
the check fails.

* ``make check-grades`` passes. On a copy whose ``design90.json`` had a
  different bench time it failed with
  ``design.json (78.75 MHz) differs from design90.json (90 MHz) at /bench/seconds``.
* The view constraints at 78.75 MHz are equal to the release's
  ``dscd_func.sdc`` and ``dscd_shift.sdc``. Those at 90 MHz differ only in
  the six crossing bounds, and in func also in clk_core's period and setup
  uncertainty.
  ``signoff run ... --only rebuilt`` passed 6 of 6 with either configuration.
  The Liberty models are made at make's grade. Built at 90 MHz, clk_core's
  minimum period in them is 0.048 ns shorter (11.727 ns at ss against
  11.775 ns), which at ff is 1.3% and fails the 1% bar against models built
  at 78.75 MHz, so the committed models were rebuilt at 90 MHz.
* ``make check-views`` passes at both grades, worst 4.9 ps at ss over 884
  port checks. The three view faults of the configurations, each planted in
  a copy, were caught at both grades.
* The trunk report gives the same figures at both grades (clk_core 3.441 ns
  insertion and 0.510 ns skew at ss), and the ``resistive_trunk`` fault was
  caught at 90 MHz in a copy.
* ``make check-xprop`` passes 2,195 checks at both periods, and
  ``tests/faults/wlast_reset.patch`` still fails it at 90 MHz.
* ``make check-power`` at 90 MHz drove the bench and the power session at
  11.111 ns and gave an idle ratio of 3.7% (3.710 of 99.286 mW, estimate),
  against 4.0% (3.48 of 87.1 mW) at 78.75 MHz in the release run.

``make risks`` at 90 MHz on the release layout shows what the grade costs
before any fix. Each full-cycle clk_core path loses 1.539 ns, and the
half-cycle line-store reads lose 0.745 ns.

.. list-table:: ``make risks`` on the release layout (ns, ss)
   :header-rows: 1

   * - figure
     - 78.75 MHz
     - 90 MHz
   * - gate enable slack, worst gate (output)
     - +2.071
     - +0.532
   * - into the reconstruction loop registers
     - +1.294
     - -0.245
   * - loop registers to loop registers
     - +1.318
     - -0.221
   * - history select into the lanes
     - +3.946
     - +2.407
   * - line-store read (estimate)
     - +3.887
     - +3.142

Floorplan check (finding G2)
----------------------------

The check now holds the outline to the frozen one. The die must be
3,179.98 x 2,273.92 um, the rows must span the ``FROZEN_CORE_WIDTH`` and
``FROZEN_CORE_HEIGHT`` core of ``flow/config.mk`` at the flow's margins, and
the utilization is printed beside the 46.00% of the freeze. Its other checks
are unchanged.

.. list-table:: ``check_floorplan.py`` on changed copies of the release floorplan
   :header-rows: 1

   * - floorplan
     - before
     - after
   * - as built (46.00%)
     - pass
     - pass
   * - 6,000 more ``buf_16`` cells (48.32%)
     - fail, outside the 46% band
     - pass, 48.32% printed beside 46.00%
   * - die one site wider (3,180.44 um)
     - pass
     - fail, not the frozen outline

Not run
-------

The power check, the trunk report and the risks at the grade were not run
on a layout built for 90 MHz, since none exists yet. The figures above come
from the release layout and only show that the checks work. The whole
``make signoff`` loop over both grades was not run end to end, and no full
sign-off run was made with either configuration. The configurations' faults
were tried by hand in copies of the tree, not through the sign-off command.
The output-rate unit testbench (``tests/unit/output_rate_tb.sv``) still
counts at 78.75 MHz against 241.5 Mpixel/s. It measures pixels per cycle
against a goal that scales with the clock, so it holds at both grades.
