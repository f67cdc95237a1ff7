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

* The four reset pins are timed by a 10 ns bound that ignores clock
  latency. A Liberty model cannot hold that, because its arcs are taken
  against the clock pin through the tree. The check lists their figures
  but does not hold them to the limit. The model is optimistic by the
  insertion delay, up to 2.39 ns at ss (``rst_mem_n``: flat 6.061 ns,
  model 8.451 ns), 1.30 ns at tt and 0.85 ns at ff, so the chip must time
  the resets on the netlist or by the bound in the SDC view.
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
