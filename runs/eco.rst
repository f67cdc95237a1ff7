ECO stage on the routed layout
==============================

The ECO stage (``flow/eco.tcl``) sits between route and finish. It starts
from ``route.odb``, extracts the routed wires as finish does (the kit's max
rules for the slow corner, min rules for the fast one), and times them
against the margins of ``flow/config.mk``: 0.05 ns of setup and 0.15 ns of
hold slack at both corners, and the slew, capacitance and fanout limits with
the scan ports' case analysis lifted. When nothing misses, the routed
database, DEF and netlist are copied through unchanged. Otherwise the stage
removes the fill, repairs slew and load (10% slew margin), sizes up clock
drivers whose loads see more than 90% of the slew limit, repairs setup and
then hold, and legalizes the new and resized cells with every other cell
locked. The wires of every net whose pins changed or moved are then taken
off, and those nets are routed again. It then repairs antennas, runs
OpenROAD's antenna check with diodes as the route stage does, places the
fill again and connects the supplies. The stage stops without writing
``eco.odb`` if the router, the antenna check or the wiring check reports a
fault.

``build/flow/eco_changes.txt`` gives the figures before and after the
repair, and then every cell added, removed, resized or moved and every net
added, removed or rerouted. It comes from a comparison of ``eco.def`` with
``route.def`` (``flow/eco_changes.py``), so nets that the router moved on
its own are listed as well. Fill and decap cells are only counted.

We put the stage ahead of finish, not after it, because finish only
extracts the layout and writes the final views (DEF, netlist, SPEF) that
the stream and sign-off read. Fill is placed at route, so the ECO takes it
out and puts it back itself. Run after finish, the ECO would leave finish's
SPEF and timing describing a layout that no longer exists. Finish now
starts from ``eco.odb``.

Routed layout of commit cf8083e
-------------------------------

The build of commit cf8083e, whose sign-off passed, was copied into this
worktree's build folder (``synth/`` and ``flow/``). ``make -n route`` lists
every stage, because each stage's stamp is remade on every call and make
cannot know without running it that the stamp will not change. We therefore
ran each stamp's command by hand into a scratch file: all eight stamps, from
synthesis to route, came out equal to the copied ones, so nothing before
route would rerun. The copied cell view that ``flow/cell_lef.py`` writes is
older than the checked-out script, so make rebuilds it by date, with the
same content, which changes no stamp.

Our own edit of ``tools/tools.mk`` (the equivalence job) did change two
stamps: synthesis and the floorplan both hash that file. ``make eco`` then
synthesized again and rebuilt the floorplan, about a minute in all; the
floorplan database came out byte-identical, so the grid stamp held and
nothing later ran. Note also that ``THREADS`` is part of the synthesis
stamp, so a call with another thread count synthesizes again. Our runs kept
``THREADS`` at 6 and were held to four cores with ``taskset``. For the same
reason the stage adds no setting to ``flow/config.mk``: synthesis and five
layout stages stamp that file whole, so one more line there would rebuild
the whole flow. It uses the margins already there.

``make eco`` on that layout found nothing to repair, in 53 to 82 s::

    ECO: before repair setup_slack_slow 0.634 setup_ends_slow 0 hold_slack_slow 0.660 hold_ends_slow 0
    setup_slack_fast 4.910 setup_ends_fast 0 hold_slack_fast 0.175 hold_ends_fast 0 slew_violations 0
    capacitance_violations 0 fanout_violations 0
    ECO: nothing to repair

Its report has status ``unchanged`` and zero in every count, and
``eco.odb`` is byte-identical to ``route.odb``. ``make finish`` then ran
from ``eco.odb`` (its stamp names the new input) and wrote ``final.def``,
``final.v``, both SPEF files and ``final_timing.txt`` byte-identical to
those of the signed-off build. ``make equivalence-eco`` proved the ECO's
netlist equal to the RTL in about a minute (``Verdict: EQUIVALENT (exit
0)``, with 385,584 physical-only cells of the netlist set aside).

Planted misses
--------------

``tests/cases/eco_plant.tcl`` plants misses on a scratch copy of the same
``route.odb``, and routes the touched nets again:

* the seven cells of the worst setup path made smaller (``inv_2`` to
  ``inv_1``, ``fa_2`` to ``fa_1`` and so on)
* the five hold buffers on the five nearest hold paths that had any, taken
  out
* the drivers of the three signal nets with the most loads behind a ``buf_8`` or
  ``buf_16`` turned into ``buf_1``
* the clock buffer with the most loads (``clkbuf_leaf_38`` below a decoder 1
  tap) turned from ``clkbuf_16`` into ``clkbuf_1``

The stage was then run on that copy, with the same environment as
``make eco`` but ``FLOW_DIR`` set to the scratch folder. It took four
minutes. The report begins::

    status repaired
    setup_slack_slow             -0.719      0.142
    setup_ends_slow                 103          0
    hold_slack_slow              -0.379      0.664
    hold_ends_slow                    8          0
    setup_slack_fast              4.910      4.910
    setup_ends_fast                   0          0
    hold_slack_fast              -0.193      0.175
    hold_ends_fast                   24          0
    slew_violations                 101          0
    capacitance_violations            4          0
    fanout_violations                 0          0
    clock_drivers_sized               0          1
    router_violations                 -          0
    antenna_violations                -          0
    wiring_faults                     -          0
    cells_added 509
    cells_removed 0
    cells_resized 120
    cells_moved 4
    nets_added 509
    nets_removed 0
    nets_rerouted 958

and lists the cells and nets, for example::

    resized clkbuf_leaf_38_clock_tap_decoder1_1_1_out sky130_fd_sc_hd__clkbuf_1 to sky130_fd_sc_hd__clkbuf_4 at 1214.400 892.160 N
    resized hold27504 sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__dlygate4sd1_1 at 3004.720 943.840 S
    moved input21342 sky130_fd_sc_hd__buf_2 from 10.120 1025.440 FS to 27.600 1033.600 N

.. list-table:: Planted copy, flow extraction unless named
   :header-rows: 1

   * - figure
     - routed
     - planted
     - after the ECO
   * - setup slack, slow (ns)
     - +0.634
     - -0.719
     - +0.142
   * - hold slack, fast (ns)
     - +0.175
     - -0.193
     - +0.175
   * - hold slack, slow (ns)
     - +0.660
     - -0.379
     - +0.664
   * - slew / capacitance violations
     - 0 / 0
     - 101 / 4
     - 0 / 0
   * - router, antenna, wiring faults
     - 0, 0, 0
     - not checked
     - 0, 0, 0
   * - sign-off setup / hold slack (ns)
     - +0.914 / +0.167
     - not run
     - +0.450 / +0.173

The routed column's sign-off figures come from the sign-off run of that
layout (``runs/closing_signoff.rst``), the last row's from the run below.

The clock driver went from ``clkbuf_1`` to ``clkbuf_2`` and then
``clkbuf_4``, where its slowest load's slew (0.706 ns after the first step)
fell under 0.675 ns. The four moved cells were moved by the timing repair
itself, not by legalization, and their nets were routed again. The router
moved 958 existing nets, about 250 more than the stage took the wires off,
because it shifts neighbours to make room. ``make equivalence-eco`` on the
repaired copy proved it equal to the RTL (``EQUIVALENT (exit 0)``).

The sign-off command's slack and electrical checks were run on the
repaired copy's DEF (``signoff run --only slack,electrical`` with a scratch
copy of ``signoff/dscd.toml`` whose ``def`` names that DEF, four cores,
nine minutes). Both passed, with 42 of 42 slack items and 19 of 19
electrical items::

    PASS  electrical   19 of 19 items passed, 553 s
    PASS  slack        42 of 42 items passed, 555 s
    figures: period_ns=12.698 setup_slack_ns=0.45039 hold_slack_ns=0.17288

Sign-off reads setup 0.31 ns better than the flow's extraction (+0.450
against +0.142 ns) and hold within 2 ps (+0.173 against +0.175 ns). Slack
through the SRAMs rests on their typical-only view, so those paths are
estimates. The other sign-off checks (DRC, LVS, antennas, clocks and the
rest) were not run on the repaired copy.

To see the equivalence job fail, the buffer that drives ``m_axi_awvalid``
in the checker's copy of an ECO'd netlist was turned into an inverter
(``clkbuf_2`` to ``clkinv_2``). The checker answered ``Verdict:
NOT-EQUIVALENT (exit 1)`` after 6.5 minutes, which stops make.

Weaknesses and what was not checked
-----------------------------------

* Hold repair was generous: for 24 ends under the 0.15 ns margin it added
  509 buffers and resized 116 cells, because the repair also pads ends that
  meet the margin narrowly. It now buffers only the ends under the margin
  (last section), through an option of the layout tool's own that
  ``tools/repair_options.tcl`` holds. Ends repaired so come out close to
  the margin, with little hold slack in hand.
* The clock sizing only moves a driver up within its own cell family, one
  size per round, until its loads meet 90% of the 0.75 ns limit. It does
  not restore the tree's balance: the planted tap came back at
  ``clkbuf_4``, not ``clkbuf_16``, so that tap's insertion delay differs
  from the rest, and the trunk report was not run on the repaired copy.
  Sign-off's 150 ps clock slew limit at typical is not checked by the stage.
* The stage triggers on the electrical limits themselves. Pins between 90%
  and 100% of the slew limit start no repair, though a repair, once
  started, works to the 10% margin.
* The stage repairs timing and electrical misses only. It applies no
  netlist change from RTL (no patch in ``eco/``), and no flow file names an
  instance of one layout (``flow/eco_sizes.tcl`` is gone, last section).
* Hold is not repaired again after the second padding, which moves the
  clocks of the taps behind a split once more (on run 90d six memory taps,
  by up to 0.11 ns); sign-off's hold check passes on that layout (+0.144 ns
  at ff). A tap behind a split with no other tap on its clock has no target
  to be padded to: the stage would then stop with an error rather than
  write a layout. clk_mem has a single register tap; no split of its
  driver happened on this layout.
* Its timing is the flow's extraction. On the layout of cf8083e that agrees
  with sign-off to 0.28 ns of setup and 0.008 ns of hold at the worst path
  (flow +0.634 / +0.175 ns, sign-off +0.914 / +0.167 ns).
* The planted run was driven by hand with the stage's environment, not by
  make, since its scratch folder has no earlier stages. DRC, LVS and the
  sign-off antenna check were not run on it, only the stage's own router,
  antenna and wiring checks (all zero).

On the release layout
---------------------

On the routed layout of commit 6211e88 the stage found two pins over the
slew limit on its own extraction (slow corner) and repaired them. Once a
repair starts, the stage runs the whole sequence, so hold repair added
buffers as well, although no end was under the hold margin:

::

    status repaired
    hold_slack_slow               0.654      0.674
    hold_slack_fast               0.176      0.176
    slew_violations                   2          0
    router_violations                 -          0
    antenna_violations                -          0
    cells_added 500
    cells_resized 68
    cells_moved 4
    nets_rerouted 838

Of the 500 cells added, 451 are ``clkbuf_1`` and 41 ``buf_1`` from the hold
repair. They cost area and power and no timing target: at 3.75 um2 each the
492 buffers alone take 1,847 um2. The change report of that run gave no
area. The figures that this record first quoted for it, 861,210 against
861,190 um2, are sign-off's cell area of the layout of 6211e88 after its ECO
and of the layout of commit 6b1b2dc, which was placed and routed anew, so
their difference of 20 um2 says nothing about the stage. The change report
now counts the area itself (last section). That the hold repair ran when
only the electrical limits failed was a weakness of the stage then. ``make equivalence-eco``
proved the stage's netlist on this layout equal to the RTL (exit 0).

A list of hand sizes was also tried on this layout: four early clock taps
got a clkbuf_8 driver to bring clk_core skew on sign-off's parasitics under
0.6 ns. Routed again, those taps came out 0.3 to 0.4 ns later, and clk_core
insertion rose to 3.534 ns, so the list was emptied again
(``runs/clock_insertion.rst``).

The release layout, with the finer tap steps (built by commit d6b3e7a), gave
the stage the same two slew misses, and the same whole repair followed:

::

    status repaired
    setup_slack_slow              0.923      0.923
    hold_slack_slow               0.652      0.685
    hold_slack_fast               0.177      0.177
    slew_violations                   2          0
    router_violations                 -          0
    antenna_violations                -          0
    cells_added 475
    cells_resized 77
    cells_moved 0
    nets_rerouted 790

Of the 475 cells added, 428 are ``clkbuf_1`` and 30 ``buf_1`` from the hold
repair, and 3 are antenna diodes.

``make equivalence-eco`` proved the stage's netlist on this layout equal to
the RTL (``Verdict: EQUIVALENT (exit 0)``, scan enable held low).

Clock slew on the trunks
------------------------

The release run of d6b3e7a failed sign-off's ``electrical`` check on two
pins at ss, both loads of one trunk driver of decoder 1:

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst antload92/A 0.77 ns (at most 0.75),
              clock_macro_decoder1_3_1_pad29918/A 0.77 ns (at most 0.75)

That clkbuf_16 carries three memory trunks, 4,400 um by the trunk plan and
0.468 pF of wire on sign-off's extraction, and its own output slew was
already 0.727 ns. A buf_16 or a bufbuf_16 in its place did no better on the
same parasitics (0.774 and 0.775 ns). The flow's extraction put the slew at
0.733 ns, under the limit but over the limit less the margin, and the ECO
stage's clock sizing had no larger cell to give it.

Two changes were tried. Limiting each driver to 3,500 um of trunk wire in
the plan rebuilt the tree from scratch and left it slower: clk_core
insertion 3.592 ns and skew 0.858 ns on sign-off's parasitics, and another
trunk driver still over the limit (0.808 ns), so the limit went back to
5,000 um. The ECO stage now splits instead. A clock driver of the largest
size whose loads stay over the limit less the margin gets a twin beside it,
which takes the farther half of its loads, and both nets are routed again
with the trunk's rule. On the release layout it split two drivers:

::

    ECO: clock driver clock_driver_decoder0_2 split, slew 0.691 ns
    ECO: clock driver clock_driver_decoder1_2 split, slew 0.733 ns

The split cleared the slew, but it left decoder 1's three memory taps
behind that driver 0.1 ns earlier, at 2.82 ns (early), and they became the
earliest clk_core sinks. The extra drivers also load the decoder gates and
made decoder 0 0.03 ns later. Skew went to 0.608 ns and insertion to
3.468 ns. The last delay cell of each of those three taps was therefore
sized one step slower by the stage's hand-size list
(``flow/eco_sizes.tcl``), which brought them to 2.98 ns.

.. list-table:: Sign-off's figures at ss on the release layout and its ECOs
   :header-rows: 1

   * - figure
     - no split (d6b3e7a)
     - split
     - split and hand sizes (135ed0b)
   * - worst trunk slew (limit 0.75 ns)
     - 0.770
     - passes
     - passes
   * - clk_core insertion (ns)
     - 3.442
     - 3.468
     - 3.441
   * - clk_core skew (ns)
     - 0.540
     - 0.608
     - 0.510
   * - worst setup / hold slack (ns)
     - 1.057 / 0.170
     - 1.057 / 0.170
     - 1.057 / 0.170

On the release layout of 135ed0b the stage's report reads:

::

    status repaired
    hold_slack_slow               0.652      0.686
    slew_violations                   2          0
    clock_drivers_sized               0          2
    router_violations                 -          0
    antenna_violations                -          0
    cells_added 376
    cells_resized 69
    cells_moved 1
    nets_rerouted 664

Of the 376 cells added, 2 are the drivers' twins (clkbuf_16), 335
``clkbuf_1`` and 24 ``buf_1`` are hold buffers, and 5 are antenna diodes.
``make equivalence-eco`` proved this netlist equal to the RTL as well
(``Verdict: EQUIVALENT (exit 0)``).

Padding behind a split, and hold at the missing ends
----------------------------------------------------

The hand sizes of 135ed0b named three instances of the release layout, so
they held for that layout alone: a new placement renames or moves the taps
that they fixed. The stage now pads those taps itself. When it splits a
driver, it finds every tap whose trunk passes through the driver or its
twin and pads it with the clock stage's own procedure (``pad_tap`` in
``flow/taps.tcl``), to the latest sink of its clock among the taps that the
split left alone. It does so once before setup and hold repair, with the
timer's estimate on the changed nets and the extraction on the rest, and
once more after the changes are routed and extracted, before hold is
repaired again. ``flow/eco_sizes.tcl`` is gone, and no flow file names an
instance.

The hold buffers on the release layout came from the layout tool's hold
repair itself: with no end under the margin it reported no violation and
then padded 957 ends that met hold narrowly. Every buffer went to an end
that already met the 0.15 ns margin (the worst fast-corner end stayed at
0.177 ns). The stage now asks for buffers at the ends under the margin
alone, with the option in ``tools/repair_options.tcl``. The change report
counts cell area as sign-off does: standard cells and diodes from their LEF
sizes, without fill, decap, well taps or macros.

On main's layout (run 90d, ``runs/speed_grade_90.rst``) the stage found 7
slew misses on its own extraction, split two clock drivers
(``clock_driver_decoder0_2`` at 0.698 ns, ``clock_driver_decoder1_2`` at
0.787 ns), padded the six memory taps behind them to 3.442 ns and, after
routing, to 3.448 ns, and found no hold end under the margin:

::

    status repaired
    setup_slack_slow              0.764      0.764
    hold_slack_slow               0.602      0.601
    hold_slack_fast               0.154      0.154
    slew_violations                   7          0
    clock_drivers_sized               0          2
    router_violations                 -          0
    antenna_violations                -          0
    cells_added 9
    cells_resized 12
    cells_moved 3
    nets_rerouted 53
    cell_area_before_um2 868341.6
    cell_area_after_um2 868394.1

The 9 cells added are the two drivers' twins (clkbuf_16), three delay
cells of the memory taps, two slew buffers and two antenna loads; the same
layout's earlier ECO (run 90a, whole hold repair) added 373. Clock skew on
sign-off's parasitics is 0.539 ns against 0.680 ns on run 90a.
``make equivalence-eco`` proved this netlist equal to the RTL in 28 s
(``Verdict: EQUIVALENT (exit 0)``, scan enable held low, the run starting
from all four resets). On the release layout, run through the stage with
both padding passes while it was written, the same job had ended
inconclusive at its 900 s budget, and so had a later rerun on the release
netlist that had been proved equal before; why those runs did not decide
was not found.
