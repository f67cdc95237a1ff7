Floorplan check on the routed layout, and faults of the project's own checks
============================================================================

All runs here are on the routed layout of commit cf8083e (the layout of the
last full sign-off), copied into the build folder: ``final.def``,
``floorplan.def``, ``place.def``, ``final.v``, ``final_slow.spef`` and
sign-off's parasitics at ss and ff.

Floorplan check on the routed DEF
---------------------------------

``scripts/check_floorplan.py`` found the clock of each scan flop by walking
back from its CLK pin through cells whose names looked like buffers. The
routed DEF has the clock tree's pad cells (``clkdlybuf4s*``) between the taps
and the flops, so the walk stopped there and 5,233 flops had no clock::

    FAIL chain 7 on clk_cfg holds u_ring_node.ring_out_data\[23\]$_DFF_P_ of None
    check_floorplan: 5233 failures

The check now takes a buffer or inverter from the cell LEF (one input A, one
output, Y inverting), so the clock walk and the chain walk pass through every
repair, hold, pad and antenna buffer that routing or an ECO adds. Antenna
diodes (LEF class ``CORE ANTENNACELL``) and the buffers that antenna repair
hangs on a net with an open output are left out of the scan_en fanout. A
master that is in no LEF fails. With ``--routed`` the layout must hold routed
wires, and every signal wire must lie on met1 to met4 (li1 only under the
vias to the cells' pins), no via may reach met5, and the grid must have its
straps on met4 and met5 over met1 rails. ``make check-floorplan-final`` runs
it on ``final.def``, and ``make signoff`` runs that target with the other
project checks.

.. list-table::
   :header-rows: 1

   * - layout
     - result
     - notes
   * - placed DEF, check before and after the change
     - pass
     - after the change, scan_en drives 5 pins
   * - routed DEF, check before the change
     - 5,233 failures
     - clock walk stopped at the pad cells
   * - routed DEF, ``make check-floorplan-final``
     - pass, 20 s
     - 465,992 components (325,583 fill, 89 diodes, 60,001 taps), signal wires
       on met1 to met4 only, 698,365 vias, 178 met4 and 45 met5 straps,
       five chains of 2,267 flops and three of 1,229, 268 and 258, scan_en
       drives 1 pin

The check was seen failing on four damaged copies of the routed DEF, each
with one line changed by ``sed``:

.. list-table::
   :header-rows: 1

   * - damage
     - what the check printed
   * - decoder 0's rate buffer turned from N to S
     - ``FAIL g_decoder\[0\].u_rate_buffer.u_macro is R180, planned R0``
   * - ``s_axis_tdata[5]`` moved to the east edge and to met4
     - ``FAIL pin s_axis_tdata[5] is on the east edge, planned west`` and
       ``FAIL pin s_axis_tdata[5] is on met4``
   * - one met4 segment of net ``_000033_`` moved to met5
     - ``FAIL 1 signal wires on met5, such as on net _000033_``
   * - one ``M3M4_PR`` via of that net made ``M4M5_PR``
     - ``FAIL 1 vias M4M5_PR reach met5, such as on net _000033_``

Each exited with 1.

Faults of the project's own checks
----------------------------------

Each of the project's checks has a ``[[fault]]`` in ``signoff/dscd.toml``.
The scripts and the patch are in ``tests/faults/``. Each fault was first run
by hand in a scratch copy of the project with the files it reads, and then
through ``signoff run signoff/dscd.toml --only faults -j 2 --out
build/so_faults``.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - what is planted
     - what the check printed
   * - ``turned_rate_buffer``
     - floorplan check, placed DEF
     - decoder 0's rate buffer turned to S in ``place.def``
     - ``FAIL g_decoder\[0\].u_rate_buffer.u_macro is R180, planned R0``
   * - ``met5_signal_wire``
     - ``make check-floorplan-final``
     - the first met4 segment of a signal net moved to met5 in ``final.def``
     - ``FAIL 1 signal wires on met5, such as on net _000033_``
   * - ``scan_enable_cut``
     - ``make check-scan``
     - SCE of the write master's ``beat_index[0]`` tied low in ``final.v``
     - ``chain 6: 268 flops, 2267 bits compared, 0 wrong, 2267 unknown ...
       FAIL`` and ``SCAN FAIL: 7 of 8 chains shift``
   * - ``wlast_reset`` (patch)
     - ``make check-xprop``
     - ``m_axi_wlast`` loses its reset in ``rtl/axi_write_master.sv``
     - ``ERROR at 333.9 ns: m_axi_wlast is unknown``, 998 unknown outputs
       in 2,195 checks, ``XPROP FAIL``
   * - ``resistive_trunk``
     - ``make trunk-report TRUNK_CORNERS=fast``
     - the resistance of decoder 0's four trunk wires raised tenfold in
       the ff SPEF that the report extracts, which is then read in place of
       sign-off's
     - clk_core at ff: insertion 1.807 ns, skew 0.720 ns against 0.6
       (1.284 and 0.225 ns clean, layout of 095aee7),
       ``trunk report: 1 targets missed``
   * - ``regional_gates_always_on`` (release)
     - ``make check-power``
     - the GATE pin of the four regional gates tied high in ``final.v``
     - idle 63.296 mW against 87.922 mW at the workload,
       ``POWER FAIL: idle_power_ratio_pct  72.0% against 15%``

The placed floorplan check runs as the script itself, because ``make
check-floorplan`` rebuilds the placement when its inputs have changed. The
trunk report is judged at ff alone, which halves its time.

The trunk fault first swapped decoder 0's trunk and tap drivers in the DEF
for smaller cells and let the report extract the layout again. On the
layout of 095aee7 that extraction wrote nets with no connection section at
the swapped cells, whose pins no longer met the wires, and the timer stopped
on the SPEF. The fault now changes the parasitics and leaves the layout
alone. Sign-off's own parasitics are left out of the copies that its
``faults`` check makes, and a first form of the fault that edited them
failed to build in the release run of d6b3e7a. The fault therefore has the
report extract the fast corner first (its skew there, 0.225 ns, equals the
figure on sign-off's parasitics), raises the resistance in that SPEF, and
runs the report again on it. The clean copy finds no such SPEF and extracts
on its own.

The sign-off run passed the five faults that are not held for a release, each
with its clean copy passing first (388 s in all)::

    PASS  faults       5 of 5 items passed, 388 s
            note: 1 faults are planted only at a release
    SIGNOFF PARTIAL dscd (not signed off): 1 passed; ...

What was not run
----------------

The power fault was run only by hand (about 35 minutes, most of it building
the netlist simulation anew), not through a ``--release`` run of the sign-off
command. Its clean copy was not rerun by hand. The clean figures above (87.9 mW
at the workload, 4.1% idle) are those of the sign-off run of ``make
signoff`` on the same layout. The routed floorplan check has run on this copy
of the layout and in the faults run, not yet within a whole ``make signoff``.
The scan check read no stitching report (``scan_chains.txt`` is not among the
flow's outputs of that layout), so the chain lengths came from its own trace
of the netlist.

Checks of the metal-only ECO of release 1.4
-------------------------------------------

Three checks judge the changed block of release 1.4 against the routed
release 1.3 layout that ``make gds`` builds from main. Each was run on that
layout alone, on damaged or scripted copies of its DEF and GDS in the build
folder, and on the outputs of the ECO script of 8c83f1b, copied as soon as
they were written (``final.def`` with SHA-256 ``c6c3fb23...`` and the lists).
Its ``final.gds`` (``d13d309e...``) has the same bytes as a stream of that
DEF made here by the flow's stream script. A later ECO run after 27cc3af
(``final.def`` ``8701d574...``, twelve used spares in three groups) was
copied and checked as well, and its results follow each table.

GDS layer XOR
~~~~~~~~~~~~~

``scripts/gds_xor.py`` reads both GDS files, requires ``dscd`` as the only
top cell in each, and XORs every layer and datatype found in either. The XOR
runs in KLayout's deep mode, which keeps the hierarchy, so each standard cell
is compared once and the result is the flat difference. Layer names come from
the kit's KLayout layer properties of sky130A, and the rule follows the name,
so a pin or label datatype goes with its metal (``met2.pin`` with met2). Text
labels are not shapes, and they are compared cell by cell by string and
place. The rule:

.. list-table::
   :header-rows: 1

   * - layers
     - may change
   * - met1, via, met2, via2, met3, via3, met4
     - yes
   * - mcon
     - only inside the placed outline of a cell in ``reconnected_cells.txt``
       (place from the changed block's DEF, size from the cell LEF)
   * - via4, met5
     - no
   * - every other layer (li1, poly, diffusion, wells, implants, markers) and
       any layer that the kit's table does not name
     - no

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - release 1.3 against itself
     - ``GDS XOR PASS: 0 layers changed``, 51 layers, 168 s, 0.74 GB
   * - a 2 um poly square at the die's centre
       (``tests/faults/gds_poly_shape.py``)
     - ``FAIL poly.drawing 66/20 changed (2 shapes, 0.706 um2, 0 labels)``
   * - met2, via and one mcon inside ``spare_5_0_and2_2_0``, listed
     - ``GDS XOR PASS: 3 layers changed (mcon.drawing, via.drawing,
       met2.drawing)``
   * - the same without the list
     - ``FAIL mcon.drawing 67/44 changed outside the reconnected cells``
   * - plus one mcon outside that cell and one via4 cut
     - both named, exit 1
   * - top cell renamed, file missing
     - ``has top cells other, not dscd alone``, ``no GDS``
   * - the ECO of 8c83f1b
     - ``GDS XOR FAIL: mcon.drawing 67/44 changed outside the reconnected
       cells (8 shapes, 0 labels)``, 283 s, 1.13 GB

The ECO changes only routing layers and mcon. The table below has the
layers that changed:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes changed
     - area (um2)
   * - mcon
     - 27
     - 0.780
   * - met1 and via
     - 57 and 63
     - 17.651 and 1.417
   * - met2 and via2
     - 70 and 58
     - 26.901 and 2.320
   * - met3 and via3
     - 56 and 56
     - 410.139 and 2.240
   * - met4
     - 27
     - 291.200

Nothing changed below mcon, on via4 or on met5. Eight of the 27 mcon
changes lie outside the reconnected cells, in ``rebuffer20688``,
``rebuffer8719``, ``rebuffer12026``, ``_069681_`` and the unused spare
``spare_7_2_xor2_2_0``. Each of these cells keeps its nets but sits on a net
that the ECO rerouted (a tapped net or a group's tie net), and the router
placed its pin's contact again at another access point. Either the ECO keeps
the contacts of pins whose net it does not change, or its list of reconnected
cells names these cells as well. The check keeps the rule as the
specification states it, so the ECO fails it today.

The later ECO run fails in the same way, with 16 of its 44 changed mcon
shapes outside the reconnected cells (275 s). They lie in the same four
existing cells and in five unused spares of ``spare_7_1`` and ``spare_7_2``,
each on a tie net or tapped net that the ECO rerouted. Again nothing changed
below mcon, on via4 or on met5. The poly fault on a copy of that GDS is named
as well (``FAIL poly.drawing 66/20 changed (2 shapes, 0.706 um2, 0
labels)``). Given the ECO's list of every cell on a changed net
(``changed_net_cells.txt``, 132 cells) in place of ``reconnected_cells.txt``,
the later run passes (``GDS XOR PASS: 8 layers changed``, 283 s). That list
allows more than the specification's rule, which names only the reconnected
cells.

Deep mode used one core in every run. The time is spread over the 51
layers at 2 to 9 s each when nothing differs, and the ECO's run took longer
on the layers of the top cell that it changed (met1 41 s, met2 19 s).

Trunk comparison
~~~~~~~~~~~~~~~~

``scripts/trunk_compare.py`` no longer requires the two trunk reports to be
equal line for line. It still runs the trunk report on both layouts, each
extracted by the kit's rules in its own session at ss and ff, and fails when
either misses the specification's insertion, skew or gate limits. It then
reads the report's dump of every clock pin and requires, for every register,
clock-gate and macro clock pin of every clock, the same sink under the same
parent in both layouts, and late and early arrival within 15 ps of the frozen
layout's. clk_core insertion in the changed block must be 3.45 ns or less at
ss. It prints the sink counts, the worst sink of each clock and corner, and
writes every sink's arrivals, worst first, to ``sinks_slow.txt`` and
``sinks_fast.txt``.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - release 1.3 against itself
     - ``TRUNK COMPARE PASS: 26454 sink arrivals within 15 ps``, 13,227 sinks
       at each corner (clk_core 11,460, clk_rx 1,233, clk_mem 272, clk_cfg
       262), clk_core insertion 3.432 ns, 135 s, 1.3 GB
   * - a 100 um met2 stub on the leaf net of one register
       (``tests/faults/clock_leaf_detour.py``)
     - ``FAIL ss: 1 sinks of clk_core differ by more than 15 ps, the worst
       g_decoder\[1\].u_slice_decoder.u_line_store_y.read_data\[1\]$_DFFE_PP_/CLK
       by 47.9 ps`` and 17.7 ps at ff, both trunk reports within their
       targets, 132 s
   * - the same with a 1 mm stub
     - 339.4 ps at ss, and clk_core insertion 3.570 ns over 3.45 ns
   * - the ECO of 8c83f1b
     - ``TRUNK COMPARE PASS``, worst sink
       ``u_config_registers.drop_count\[11\]$_DFF_PP0_/CLK`` 13.6 ps later at
       ss (3.7 ps at ff), 190 sinks over 5 ps and 36 over 10 ps, clk_mem
       0.3 ps, clk_rx and clk_cfg unchanged, clk_core insertion 3.432 ns,
       111 s

The later ECO run passes as well, with the same register 10.7 ps later at
ss (3.1 ps at ff) and the largest clk_cfg and clk_mem differences at 0.1
and 0.5 ps (114 s).

The first ECO run's worst sink keeps only 1.4 ps of the 15 ps. Along its
path the difference is 3.8 ps at the clock pin of the drop counters' gate
(``u_config_registers.u_drop_gate``), 10.5 ps at its output and 13.6 ps at
the registers. The wires of these clock nets are the same in both DEFs, so
the added delay must come from coupling to the ECO's new wires beside the
gate's output net.

The fault picks the leaf net with the fewest registers that has a straight
met2 to met4 wire, so the change reaches one sink and the trunk reports stay
within their targets. The 1 mm stub was dropped because it also broke the
insertion limit. On a copy of the ECO's DEF the fault picks the same leaf net
and gives the same 47.9 and 17.7 ps (97 s). With one register's line taken
out of the changed block's ss dump, the comparison alone (run on the two
dumps from Python) gives ``clk_core has 11460 sinks in the frozen layout and
11459 in the changed block``.

Spare check with used spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check_floorplan.py --routed --used-spares LIST`` holds each cell of the
ECO's ``used_spares.txt`` to its line. It must be a member of the named group
and of the named master, and every signal pin of its LEF must be listed and
on exactly that net in the DEF. No input may be on another group's tie net,
the output must drive a load, and the cell must have left the ``dont_touch``
list. Every spare that is not listed is held as before (tied, open,
``dont_touch``). The plan and the spare flop list are read beside the
floorplan when the changed layout has none, because the ECO changes neither.
Without a list the check prints exactly what it printed before on release
1.3 (12 s).

The list and DEF were first made by a scripted change of release 1.3's DEF
(``spare_5_0_and2_2_0`` and ``spare_5_0_inv_2_0`` on new nets, the and2's
second input on the group's HI tie, and one buffer input moved onto the
inverter):

.. list-table::
   :header-rows: 1

   * - damage
     - what the check printed
   * - none
     - pass, the two cells listed with master, group and function (20 s)
   * - output of the unlisted ``spare_0_1_inv_2_0`` on a net
       (``tests/faults/spare_output_used.py``)
     - ``FAIL output Y of spare cell spare_0_1_inv_2_0 is on net
       spare_0_1_inv_2_0_used, not open``
   * - input A of the listed and2 moved onto ``spare_5_0_tie_lo``
       (``tests/faults/used_spare_pin_moved.py``)
     - ``FAIL pin A of used spare spare_5_0_and2_2_0 is on net
       spare_5_0_tie_lo in the layout, listed on _002103_``
   * - list names a cell that is not placed
     - ``FAIL used spare spare_5_0_inv_2_7 is not in the layout``, and the
       real inverter fails as an unlisted spare
   * - wrong group, wrong master, a pin left out, a line without ``=``, no
       list file
     - each named, for example ``FAIL pin X of used spare
       spare_5_0_and2_2_0 is not listed``
   * - used cells still on the ``dont_touch`` list
     - ``FAIL used spare spare_5_0_and2_2_0 is still dont_touch``

On the ECO of 8c83f1b the check passes with nine used spares: seven gates and
one ``buf_4`` in ``spare_6_3`` (``address_six``, ``clear_read``, ``clear``,
``flag_next``, ``read_four_n``, ``read_four``, ``read_zero``,
``read_zero_drive``) and the ``nor2_2`` of the error pulse in ``spare_7_2``
(16 s). The later run passes with twelve: the same group less one
``nor2_2``, three cells of ``spare_7_1`` for the read request and a second
``buf_4`` in ``spare_7_2`` to drive the error pulse (13 s). Both faults were
caught on copies of the first run's DEF as well. Input A
of the first used cell (``spare_6_3_and2_2_0``, on ``_005877_``) moved onto
``spare_6_3_tie_lo`` is named, and ``spare_0_1_inv_2_0``, which the ECO
leaves unused, fails as before.

Not run
~~~~~~~

The three checks ran by hand and have no ``[[fault]]`` in the sign-off
configurations yet, so none has run inside ``signoff run`` or ``make
signoff``. A fault of the XOR cannot pass the faults check while the ECO
fails the XOR itself, since its clean copy must pass first. The ECO writes
``changed_nets.txt`` rather than ``rerouted_nets.txt``, and none of the
three checks reads either. Only the 78.75 MHz grade was run. The rule that
no input of a used spare may sit on another group's tie net was seen only
through a list that names the wrong group, not through a DEF whose input is
on another group's tie.
