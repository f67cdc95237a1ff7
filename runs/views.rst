Hand-off views of the layout of commit cf8083e
==============================================

``make views`` writes the block's hand-off views into ``build/views`` from
the signed-off layout (``final.odb``, ``final.def``, ``final.gds``) and
committed files only. One layout session writes the abstract, both netlists
and the parasitics at three corners. Each timing model is then written in a
session of its own with only its corner loaded, and each mode's constraints
in another. The first run took 4 min 19 s on three cores, with the reruns
below, and each later rebuild 2 min 38 s to 2 min 48 s. A rebuild with
nothing changed only recomputes the stamp (7 s).

The run below is on a copy of the build of commit cf8083e. Because
``tools/tools.mk`` gained the view sessions, and synthesis and the floorplan
hash that file, the first ``make views`` reran synthesis and the floorplan.
Both came out byte-equal to the copy (netlist and ``floorplan.odb`` by
SHA-256), so no later stage ran. The GDS stream also reran, because its
script is older in the build than in the checkout. Its output differs from
the signed-off GDS in 2,562 bytes, all of them in the date fields of the
library and structure headers.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - holds
     - bytes
     - committed
   * - ``dscd.lef``
     - outline 3,179.98 x 2,273.92 um, 471 pins as the DEF places them
       (signals on met2 and met3 at the edges, VPWR and VGND straps on
       met5), obstructions on eight layers with every pin shape cut out
     - 250,013
     - ``views/``
   * - ``dscd_func_ss.lib``, ``_tt``, ``_ff``
     - mode func at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the
       max, nom and min extraction rules. Setup and hold of each input,
       clock to output of each output, insertion of the four clocks, pin
       capacitance, maximum transition, the die's area and the leakage
     - 1,129,600, 1,203,862, 1,243,022
     - ``views/``
   * - ``dscd_func.sdc``, ``dscd_shift.sdc``
     - each mode's constraints as the routed block reads them, with the
       mean-arrival budgets resolved to a register's clock pin
     - 170,856, 229,444
     - ``views/``
   * - ``dscd.v``, ``dscd_pg.v``
     - the final netlist, without and with VPWR and VGND
     - 32,739,610, 59,261,322
     - no
   * - ``dscd_ss.spef``, ``_tt``, ``_ff``
     - the kit's max, nom and min rules, with the kit's cut resistances
     - 136,314,667, 133,707,507, 129,329,230
     - no
   * - ``dscd.def``, ``dscd.gds``
     - copies of the final layout
     - 128,509,762, 146,200,256
     - no

The views that are not committed have their size and SHA-256 in
``build/views/manifest.txt``. Three whole rebuilds gave byte-equal views,
SPEF and netlists included, and sign-off's ``rebuilt`` check passed the six
committed files against the last build (``--only rebuilt``, 6 of 6).

The layout tool writes the abstract with the met5 obstruction laid over
the whole core, supply straps included, so ``scripts/abstract_lef.py``
cuts each pin shape out of the obstructions of its layer. The written model
has no leakage and gives the placed cells' area, so the model session adds
the block's leakage from its power report and puts in the die's area.

.. list-table:: Clock insertion in the models (ns, at the smallest input slew, early to late)
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - clk_core
     - 3.096 to 3.301
     - 1.679 to 1.814
     - 1.104 to 1.203
   * - clk_rx
     - 1.958 to 2.152
     - 1.050 to 1.197
     - 0.693 to 0.804
   * - clk_mem
     - 1.731 to 1.768
     - 0.962 to 0.981
     - 0.637 to 0.652
   * - clk_cfg
     - 1.489 to 1.547
     - 0.794 to 0.841
     - 0.528 to 0.560

Leakage is 703.8 uW at ss, 160.8 uW at tt and 161.5 uW at ff. The memory
contributes 160 uW at every corner from its typical view, so these figures
are estimates.

Checks
------

``make check-views`` runs three checks, and ``make signoff`` runs it with
the project's other checks.

* The LEF's size, pin names, directions, uses, layers and shapes equal the
  final DEF's, the supply pins lie on met5 only, and no pin shape lies
  wholly under an obstruction of its layer. All 514 pin shapes passed.
* The ports of both netlists equal those of the RTL's top module, read by
  a small parser of the module header (35 ports, 469 bits, plus VPWR and
  VGND in the netlist with supplies).
* At each corner, every port's worst setup and hold slack under the budgets
  of ``constraints/func.sdc`` is taken twice in the timing tool: on the
  final netlist with that corner's SPEF, and on the model inside a wrapper
  of the same ports. The two must agree within 50 ps.

.. list-table:: Model against the flat block, per corner (model minus flat)
   :header-rows: 1

   * - corner
     - port checks compared
     - worst setup difference
     - worst hold difference
   * - ss
     - 884
     - -4.5 ps (``m_axi_awaddr[21]``)
     - -2.1 ps (``m_axi_awaddr[13]``)
   * - tt
     - 884
     - -2.6 ps (``m_axi_awaddr[16]``)
     - -1.0 ps (``scan_out[4]``)
   * - ff
     - 884
     - -1.8 ps (``m_axi_awaddr[19]``)
     - -1.5 ps (``scan_out[5]``)

The model session reads the block's 5% derates, but the written arcs come
out nominal. With the derates taken off in the wrapper, the outputs read
180 to 320 ps optimistic at ss. With the derates of ``func.sdc`` applied
to the model, as a chip applies its own, they agree as above.

Each check was seen to fail once, through the three ``[[fault]]`` entries
of ``signoff/dscd.toml``, which damage a built view
(``tests/faults/damage_view.py``). ``signoff run --only faults -j 3`` passed
all three in 59 s:

* the abstract as the tool writes it: 45 faults, one for each supply strap
  (``VGND: met5 (10.12 27.3 2530.92 30.5) lies under an obstruction``)
* the netlist without ``scan_in``: ``FAIL build/views/dscd.v: scan_in missing``
* the ff model replaced by the ss one: 881 faults, such as
  ``FAIL ff m_axi_awaddr[10] hold: flat 1.1429, model 3.4297 (+2286.8 ps)``.
  This is the error that a model written with several corners loaded
  makes, and it hides hold misses at the chip.

Not checked, and weak points
----------------------------

* The four reset pins' 10 ns bound ignores clock latency. At the time of
  this run the models did not hold it and the check only listed their
  figures. Both have changed since (see "Reset pins in the models" below).
* The ring ports and ``scan_out`` are budgeted against the mean clock
  arrival. A model has no registers to average, so the check takes these
  budgets at the clock port on both sides, and the comparison holds. The
  SDC views name the register nearest the mean arrival (``-reference_pin``),
  which a chip that reads only the model cannot resolve.
* Models exist for mode func only. Mode shift has its SDC view but no
  model.
* The layout tool notes that the model leaves out the exceptions with
  ``-to`` (the crossing bounds between clocks). These bind no port path
  of this block.
* Nothing checks that the obstructions cover all of the block's metal,
  or that a top can join the met5 straps.
* The views' ss extraction has 1,954,908 pieces of metal, the flow's own
  ``final_slow.spef`` 1,955,480. The difference has not been traced.
* The GDS stream wrote dates at the time of this run, so the GDS's SHA-256
  in the manifest changed whenever the stream was rebuilt. It is now
  written without them (``runs/gds_repeatable.rst``).

Reset pins in the models
------------------------

The four reset pins are bounded by ``set_max_delay 10.0
-ignore_clock_latency`` in ``constraints/func.sdc``, so the flat block
checks the delay from the pin to each first flop plus that flop's setup
against 10 ns, with no clock tree on either side. The written models gave
each reset pin one ``setup_rising`` arc per clock that it reaches, taken
with the clock tree propagated. Such an arc is measured against the clock
port and so has the capturing flop's insertion delay taken off. A chip
that applies the same bound to the model (as the check does) then sees
the reset paths early by that insertion. At ss the arc of ``rst_cfg_n``
against ``clk_cfg`` was -0.807 ns at the smallest slews, where the path
with its setup takes 0.721 ns.

Liberty has no arc for a bound that ignores latency, but a setup arc
written with ideal clocks carries exactly that figure. ``flow/timing_model.tcl``
now writes a second model after the first, with ``unset_propagated_clock``,
and takes each reset pin's group from it. The two models number their
lookup tables apart, so the tables that these pins use are copied in as
``reset_template_N``. Every other pin of the model is left byte for byte as
before. The second model took the session at ss from 14.1 to 14.8 s to
16.2 to 16.8 s on two threads (two runs each).
``scripts/check_timing_model.py`` now holds the reset pins to its 50 ps
limit like every other port.

Both were tried on the views of the release layout (commit 135ed0b) with
that layout's model constraints. The three models were written again, and
the check was run on the old and new models with the release's
constraints:

.. list-table:: Reset pins, setup slack under the 10 ns bound (ns)
   :header-rows: 1

   * - corner
     - pin
     - flat block
     - old model
     - new model
   * - ss
     - ``rst_core_n``
     - 2.980
     - 4.432
     - 2.947
   * - ss
     - ``rst_rx_n``
     - 7.414
     - 10.404
     - 7.386
   * - ss
     - ``rst_mem_n``
     - 7.388
     - 9.075
     - 7.363
   * - ss
     - ``rst_cfg_n``
     - 8.991
     - 10.521
     - 8.952
   * - tt
     - ``rst_core_n``
     - 6.309
     - 7.126
     - 6.291
   * - tt
     - ``rst_rx_n``
     - 8.669
     - 10.315
     - 8.654
   * - tt
     - ``rst_mem_n``
     - 8.666
     - 9.607
     - 8.652
   * - tt
     - ``rst_cfg_n``
     - 9.502
     - 10.344
     - 9.479
   * - ff
     - ``rst_core_n``
     - 7.607
     - 8.157
     - 7.602
   * - ff
     - ``rst_rx_n``
     - 9.142
     - 10.236
     - 9.138
   * - ff
     - ``rst_mem_n``
     - 9.144
     - 9.774
     - 9.140
   * - ff
     - ``rst_cfg_n``
     - 9.683
     - 10.241
     - 9.676

With the old models the check now fails, as it should::

    FAIL ss rst_rx_n setup: flat 7.4139, model 10.4037 (+2989.8 ps)
    12 faults

With the new ones it passes 888 port checks at each corner::

    ss worst setup difference -39.7 ps at rst_cfg_n (flat 8.9913, model 8.9516)
    0 faults

The new arcs are 4 to 40 ps pessimistic. With ideal clocks each flop's
setup is taken at the clock port's slew rather than the tree's, and we
left that small error on the safe side. A chip that times the reset pins
as ordinary clocked inputs instead of by the bound gets arcs that are
pessimistic by the insertion delay. The model session wrote the same
bytes twice at ss, and OpenSTA reads all three models without a message.

The committed models in ``views/`` are still those of the release and do
not carry the bound. They are renewed by the next ``make views``, because
``flow/timing_model.tcl`` is among the views' inputs. No Makefile change is
needed for this.
