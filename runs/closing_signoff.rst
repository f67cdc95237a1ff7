Closing the first sign-off's misses
===================================

The first full sign-off (``runs/first_signoff.rst``) left three items open:
four nets over their antenna ratio, 34 npc.2 DRC markers and 123 pins over
the 0.75 ns slew limit. This record covers the runs that closed them, all
on the frozen RTL and outline, each on a copy of the flow's outputs taken
aside before the sign-off command read it.

Antennas
--------

The kit's cell view gives the antenna diode ``diode_2`` a gate area as well
as its diffusion area. The layout tool's antenna check, reading that view,
counts the diode as a gate as well, so a net with a diode passes there at a
higher ratio than sign-off's check allows it. The two failing nets that the
first sign-off's excerpt names were of that kind: both had diodes (allowed
ratios near 3,000, against 400 without one), and were 0.3% and 5% over.

The flow now reads a run-time copy of the cell view without the diode's
gate area (``flow/cell_lef.py``), so that its repair and check judge as
sign-off does. Two repairs were tried on it:

* Run A, diodes alone at an 80% margin: sign-off's antenna check passed,
  but repair hung up to 49 diodes on one net (36 on a 179 um net into an
  SRAM address pin), and sign-off's electrical check found 116 pins over
  the slew limit, worst 1.029 ns at an SRAM address pin behind such a net.
  The diodes barely help a long met4 run into one small gate, since the
  ratio allowed with a diode grows slowly with its area.
* Run B, the tool's full repair (jumpers to a higher layer, repeaters in
  long runs, diodes) at a 30% margin, at global route and again after the
  first detailed route: no net carries more than four diodes, and
  sign-off's antenna check passed (runs B2 and B3 below).

After the routed repair, OpenROAD's own antenna check reads the routed DEF
on the same cell view, and a diode goes beside any gate it names; in runs
B2 and B3 it named none.

Slew on the held scan nets
--------------------------

Case analysis holds scan_en, scan_mode and scan_in in both modes, so
timing sees no transition on them or on the scan-enable tree, and repair
leaves them alone. Sign-off holds those nets to the slew limit all the
same. Three ways were tried:

* Run B, case analysis lifted around the routed repair: the repair then
  timed shift-mode paths against the functional clock (setup -2.48 ns),
  undid each of its three rounds, and kept nothing. No sign-off run.
* Run B2, ``repair_design -case_ports``: that repairs the ports' own nets
  only. Sign-off found 54 pins over the limit, all on the scan-enable tree
  (worst 1.018 ns at ``u_chunk_parser.desc_write_pointer[2]$_DFFE_PP0P_/SCE``).
* Run B3 (commit 1109ef6), case analysis lifted for ``repair_design`` alone
  at global route, with the tree's buffers free to be resized: 45 buffers in
  35 nets at global route. The flow's final report, which now also lists
  the limits with the case analysis lifted, shows no pin over a limit, and
  sign-off's electrical and antenna checks passed (19 of 19 and 1 of 1
  items).

Slew repair keeps 10% of each limit in hand, for the difference between the
flow's extraction and sign-off's.

npc.2
-----

Two changes went in together from the tree on: ``and2_0`` gives way to
``and2_1``, a cell of the same size, and the tie cell ``conb_1`` keeps a site
clear on each side in every legalization after the tree. With both, the
sign-off DRC of run A found no marker of any rule (3 of 3 items). Which of
the two cleared the 34 markers was not isolated, and the old markers were
not read at their places; the layout they stood in was not kept.

Clock trunk
-----------

Commit 0e4d317 also limited each trunk driver beside a gate to 3,000 um of
trunk wire. On run B3's layout the trunk report (on sign-off's parasitics)
then missed clk_core insertion at ss: 3.906 ns against 3.5, since decoder
0's regional gate drove nine buf_16 drivers and its output arrived at
1.14 ns. The report also stopped on an antenna load inverter
(``clkinvlp_2``, output open) that repair had hung on a trunk net; it now
passes over such cells as loads. Settings tried from the tree on, judged by
the trunk report on the flow's own extraction (which read 0.044 ns later
than sign-off's on run B3):

.. list-table::
   :header-rows: 1

   * - drivers
     - other settings
     - clk_core insertion / skew at ss (ns)
     - pins over a limit (flow)
     - clk_core setup at ss (ns)
   * - 3 trunks, 3,000 um (B3)
     - trunk step 2,000 um, leaf trees of 1,000 sinks
     - 3.950 / 0.556
     - 0
     - +0.175
   * - 3 trunks, no wire limit
     - as B3
     - 3.555 / 0.476
     - 10 (parser driver's trunks, 0.81 ns)
     - +0.190
   * - 4 trunks, 5,000 um (D2, commit cf8083e)
     - as B3
     - 3.541 / 0.502
     - 0
     - +0.634
   * - 4 trunks, 5,000 um
     - leaf trees of 700 sinks
     - 3.803 / 0.788
     - 2
     - +0.439
   * - 4 trunks, 5,000 um
     - trunk step 1,400 um
     - 3.988 / 0.649
     - not read
     - not read

D2 went into the flow. On sign-off's parasitics its clk_core insertion at
ss is 3.507 ns, 7 ps over the target, at the latest sink of decoder 0; skew
is 0.507 ns and every other clock target is met (``runs/excerpts/trunk_report.txt``).
That miss stands in ``signoff/pending``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - antenna
     - slew (sign-off, ss)
     - DRC
     - flow setup / hold at ss (ns)
   * - A (diodes at 80%)
     - pass
     - 116 pins over
     - pass, no npc.2
     - +0.380 / +0.582
   * - B (case analysis lifted for the routed repair)
     - not run
     - not run
     - not run
     - +0.138 / +0.461
   * - B2 (``-case_ports``)
     - pass
     - 54 pins over
     - stopped before its end
     - +0.192 / +0.678
   * - B3 (commit 1109ef6)
     - pass
     - pass
     - not run to its end (stopped for D2)
     - +0.175 / +0.686

The flow is repeatable: a clean clone's build of commit 1109ef6 wrote the
same final DEF, byte for byte, as run B3, and one of commit cf8083e the same
as run D2.

Whole sign-off
--------------

``make signoff`` ran in a clean clone: synthesis and the layout were built
at commit cf8083e, the clone was fast-forwarded to commit 22f4c7b (run
records only: the figures of ``runs/signoff.csv``, which the command's
``record`` check compares), and ``make signoff`` again found every stage
current and ran the sign-off command (-j 8) and the project's checks. The
whole took 100 minutes, 73 of them in DRC.

The verdict is SIGNOFF PASS: 29 checks pass, and lock, frozen, rebuilt,
levels and faults have nothing to judge (the clone has no locked limits
beside it to compare; ``signoff lock`` passes in the working repository).
Worst slack after extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - ss_100C_1v60
     - +0.914
     - +0.645
   * - func
     - tt_025C_1v80
     - +4.105
     - +0.286
   * - func
     - ff_n40C_1v95
     - +4.927
     - +0.167
   * - shift
     - ss_100C_1v60
     - +8.527
     - +0.645
   * - shift
     - tt_025C_1v80
     - +10.600
     - +0.286
   * - shift
     - ff_n40C_1v95
     - +11.519
     - +0.167

Other figures: DRC 0 markers, LVS match, 0 antenna nets, no slew,
capacitance or fanout miss, static IR drop 0.17% (3.07 mV, an estimate on
the SRAMs' typical view), power 193.9 mW at tt, cell area 880,128 um2,
wire 3.84 m. The project's checks: scan shift 8 of 8 chains, four-state run
with no unknown control output in 2,195 checks, idle power 4.1% of full
load (3.59 of 87.9 mW, estimate), and the trunk report with one target
missed (above), so ``make signoff`` ends with one failed step.
