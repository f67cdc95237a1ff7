Release 1.2 ECO: clearable status counters
==========================================

Release 1.2 makes the drop and line-tag error counts of ``STATUS_DROPS``
clearable by a read of ``STATUS_DROPS_RC`` (0x05), as a functional ECO on
the routed layout of release 1.1. The new logic sits in ``config_registers``
on short paths of the ungated ``clk_core``: the clear is decoded from the
captured request, goes to the next-state inputs of the 32 counter bits and
to the enables of their two leaf clock gates, and the read mux gains 0x05
ahead of the response FIFO's write. This record starts with those paths as
they are before the change.

Measured on release 1.1
-----------------------

We timed the paths that the change touches on the release 1.1 layout (the
layout that commit 47ef4ee builds, ``build/flow/final.def``) with the
parasitics that sign-off extracted from it (``build/so90d/parasitics``),
in mode func, setup at ss (``ss_100C_1v60``) and hold at ff
(``ff_n40C_1v95``), one corner to a session, at both grades::

    make eco-measure ECO_MEASURE_PARASITICS=build/so90d/parasitics

The target runs ``scripts/eco_measure.tcl`` four times (about 40 s on two
threads) and writes its reports to ``build/eco/measure``. The script finds
every register, clock gate and pin by its RTL name, and it stops when a
name matches nothing or when a driver with loads has no parasitics (seen
once with the placed DEF given in place of the final one). The tables below
are from ``runs/excerpts/eco_measure_1.1.txt``.

Three of the groups have no path yet. Before the change the counters'
next state is the count plus one, and their gate enables are the pulse and
the saturation test, so neither sees the captured request, and the pulses
do not reach the counters' data inputs. The ECO creates these paths. As a
stand-in for the new clear decode we timed the write decode that already
runs from the same registers to the enables of the decoder registers' own
gates (``access-write-gates``).

.. list-table:: Worst slack by path group on release 1.1 (ns)
   :header-rows: 1

   * - from
     - to
     - setup at ss, 90 MHz
     - setup at ss, 78.75 MHz
     - hold at ff, both grades
   * - captured request
     - counter D pins
     - no path
     - no path
     - no path
   * - captured request
     - counter gate enables
     - no path
     - no path
     - no path
   * - captured request
     - response FIFO words
     - 4.519
     - 6.058
     - 0.579
   * - captured request
     - decoder register gate enables
     - 5.882
     - 7.421
     - 0.513
   * - drop and tag error pulses
     - counter D pins
     - no path
     - no path
     - no path
   * - drop and tag error pulses
     - counter gate enables
     - 7.574
     - 9.113
     - 0.481
   * - counter Q pins
     - counter D pins
     - 4.523
     - 6.062
     - 0.281
   * - counter Q pins
     - response FIFO words
     - 6.935
     - 8.474
     - 0.283

Setup is far from a concern. The worst of these paths at 90 MHz keeps
4.5 ns, so the one or two gates that the change adds on each path fit many
times over. Hold at ff is identical at both grades, as it should be.

Two groups hold by less than 0.3 ns at ff. The counters' own loop holds by
0.281 ns (``drop_count[0]`` Q through one ``inv_1`` to its own D), and the
counts into the response FIFO hold by 0.283 ns (``tag_error_count[12]`` to
``entry_data[28]``). Both meet the flow's 0.15 ns margin. The clear's
multiplexer on each counter input adds delay to the first of them. The
second does not change.

The new paths into the counters need the closest watch. The counters are
clocked behind their leaf gates and see their clock late at ff, 1.232 to
1.237 ns, while the captured request and the pulses launch as early as
1.103 to 1.118 ns. The gate cells themselves see their clock about 0.2 ns
before the counters. A path of one or two gates from the request or a pulse
into a counter's D pin will therefore hold by about 0.2 ns less than the
same logic into a gate enable, where the pulses hold today by 0.481 ns.

.. list-table:: Clock arrival at the clock pins on release 1.1 (ns, early to late with the derates)
   :header-rows: 1

   * - registers
     - pins
     - ss
     - ff
   * - ``access_valid`` (ungated)
     - 1
     - 3.001 to 3.317
     - 1.118 to 1.236
   * - ``access_write``, ``access_address`` (request gate)
     - 9
     - 3.060 to 3.386
     - 1.106 to 1.226
   * - ``drop_pulse``, ``tag_error_pulse``
     - 2
     - 3.038 to 3.375
     - 1.103 to 1.246
   * - ``drop_count`` (its leaf gate)
     - 16
     - 3.011 to 3.332
     - 1.115 to 1.235
   * - ``tag_error_count`` (its leaf gate)
     - 16
     - 3.038 to 3.360
     - 1.118 to 1.237
   * - response FIFO words
     - 128
     - 3.006 to 3.373
     - 1.128 to 1.260
   * - ``u_drop_gate`` clock pin
     - 1
     - 2.467 to 2.727
     - 0.931 to 1.029
   * - ``u_tag_gate`` clock pin
     - 1
     - 2.493 to 2.755
     - 0.933 to 1.031

Free sites
~~~~~~~~~~

The layout is filled, so a site counts as free where only filler and decap
cells cover it. Taps, antenna diodes and every other cell hold their sites,
and no site in these windows is left without a cell. Distances are measured
from each group's centroid (the mean of its cells' centres) to the centre
of each 0.46 um site. The soft placement blockages of the floorplan are not
taken out.

.. list-table:: Cell groups and free sites on release 1.1
   :header-rows: 1

   * - group
     - cells
     - bounding box (um)
     - centroid (um)
     - free within 10 um
     - 20 um
     - 40 um
   * - ``drop_count``
     - 16
     - (1745.7, 772.5) (1846.0, 810.6)
     - (1794.6, 794.9)
     - 90
     - 321
     - 1322
   * - ``tag_error_count``
     - 16
     - (1763.6, 620.2) (1841.8, 704.5)
     - (1815.2, 656.4)
     - 159
     - 513
     - 2245
   * - ``u_drop_gate``
     - 1
     - (1778.8, 786.1) (1787.1, 788.8)
     - (1783.0, 787.4)
     - 85
     - 342
     - 1325
   * - ``u_tag_gate``
     - 1
     - (1760.0, 661.0) (1768.2, 663.7)
     - (1764.1, 662.3)
     - 93
     - 523
     - 2260
   * - captured request
     - 10
     - (1725.5, 497.8) (1752.6, 641.9)
     - (1737.9, 539.1)
     - 48
     - 232
     - 945
   * - FIFO bit 0 flops
     - 4
     - (1721.8, 546.7) (1741.6, 560.3)
     - (1731.7, 554.2)
     - 72
     - 249
     - 1001
   * - FIFO bit 1 flops
     - 4
     - (1741.1, 511.4) (1763.2, 522.2)
     - (1753.5, 516.1)
     - 47
     - 166
     - 965
   * - drivers of the ``drop_count`` D nets
     - 16
     - (1750.3, 777.9) (1838.6, 807.8)
     - (1793.6, 795.6)
     - 88
     - 314
     - 1318
   * - drivers of the ``tag_error_count`` D nets
     - 16
     - (1763.2, 625.6) (1834.5, 701.8)
     - (1814.0, 657.7)
     - 151
     - 542
     - 2296
   * - driver of the ``u_drop_gate`` enable
     - 1
     - (1787.1, 783.4) (1788.9, 786.1)
     - (1788.0, 784.7)
     - 65
     - 340
     - 1359
   * - driver of the ``u_tag_gate`` enable
     - 1
     - (1760.0, 658.2) (1762.7, 661.0)
     - (1761.3, 659.6)
     - 98
     - 426
     - 2098
   * - driver of the FIFO bit 0 D net
     - 1
     - (1733.7, 554.9) (1735.1, 557.6)
     - (1734.4, 556.2)
     - 46
     - 227
     - 971
   * - first logic driver of FIFO bit 0
     - 1
     - (1734.7, 797.0) (1737.9, 799.7)
     - (1736.3, 798.3)
     - 65
     - 281
     - 1169
   * - driver of the FIFO bit 1 D net
     - 1
     - (1741.6, 658.2) (1742.9, 661.0)
     - (1742.2, 659.6)
     - 92
     - 379
     - 1647
   * - first logic driver of FIFO bit 1
     - 1
     - (1743.9, 802.4) (1747.1, 805.1)
     - (1745.5, 803.8)
     - 72
     - 325
     - 1242

Every group has at least 46 free sites within 10 um and several hundred
within 20 um, against about 45 new cells in all. The read mux ends beside
the drop counters (near y = 800 um), 250 to 290 um north of the FIFO words,
and the last stretch is two inverters of timing repair. The gate for 0x05
therefore belongs beside the first logic driver, not beside the FIFO.

Names in the netlist
~~~~~~~~~~~~~~~~~~~~

A register's instance is its RTL name with a suffix from synthesis
(``u_config_registers.drop_count[0]$_DFF_PP0_``), and its Q net carries the
RTL name alone (``u_config_registers.drop_count[0]``). This holds for all
172 registers of these groups. D nets and gate enable nets have synthesized
names (``_006171_`` on ``drop_count[0]``, ``_036778_`` on the
``u_drop_gate`` enable), or names from timing repair (``net12536``,
``antnet29896``). The clock gates are ``u_config_registers.u_drop_gate.u_cell``
and ``u_config_registers.u_tag_gate.u_cell`` (``sdlclkp_4``). The script
never names a synthesized net or cell, and prints these only as found.

Bits 0 and 1 of the four response FIFO words each share one D net. Behind
it lie two inverters that timing repair put in place of a buffer, and then
the first logic cell of the read mux.

.. list-table:: Response FIFO bits 0 and 1
   :header-rows: 1

   * - bit
     - D net of all four entries
     - back to the logic driver
     - logic driver
     - other loads of its tree
   * - 0
     - ``net12536``
     - ``inv_1``, ``inv_2``
     - ``remap26648`` (``o221ai_1``), net ``net25849``
     - none
   * - 1
     - ``net11835``
     - ``inv_2``, ``inv_1``
     - ``_081817_`` (``o2111ai_1``), net ``_036325_``
     - none

Past buffers and delay cells alone, the first driver of each D net is an
inverter (``rebuffer12536``, ``rebuffer11835``). A walk that stops at every
cell other than a buffer would take those for the logic.

The Q nets of ``access_address[1]`` and ``[2]`` each carry two loads, one of
them a scan input.

.. list-table:: Loads of two captured address bits
   :header-rows: 1

   * - Q net
     - loads
     - scan input
   * - ``u_config_registers.access_address[1]``
     - buffer ``rebuffer6342`` (``buf_2``) to six decode gates
     - ``access_address[3]`` SCD, directly
   * - ``u_config_registers.access_address[2]``
     - inverters ``rebuffer6343``, ``rebuffer6344`` to three decode gates
     - ``access_write`` SCD, directly

A cell that hold repair puts on one of these Q nets would delay the scan
path as well, so any repair of the new decode must sit on its own branch.

Not measured
~~~~~~~~~~~~

The tt corner, setup at ff, hold at ss and the shift mode were not timed
here. The paths that the change creates (request and pulses into the
counters, request into the counter gates) cannot be timed before the
change, so the figures above bound them only through the stand-in paths
and the clock arrivals.

The ECO
-------

``make eco-layout`` runs ``eco/status_clear.tcl`` on the database that the
flow's finish stage writes (``build/flow/final.odb``), and writes the
changed block to ``build/eco``: database, DEF, netlist, SPEF at both
corners, GDS and ``changes.txt``, the list of every cell and net that it
added or changed. It finds registers by their Q nets, which carry the RTL
names, the two counter gates by their instance names, and the response FIFO
words through their D pins, so it serves any rebuild of the frozen commit.

The new logic is mapped by hand to kit cells, 50 in all:

.. list-table:: Cells of the ECO
   :header-rows: 1

   * - function
     - cells
   * - address decode, two gates deep
     - ``or4_2`` (an upper bit set), ``nand4bb_4`` (not 0x05), ``or4b_2``
       (not 0x01), ``nor4b_2`` (the clear), ``buf_6`` for the clear, four
       ``buf_2`` for address bits 0 to 3
   * - 0x05 read as 0x03
     - ``o21bai_2`` on address bit 1 and ``o21a_2`` on bit 2, ahead of their
       functional loads (the scan inputs keep the register's own output)
   * - version 2
     - ``o21a_4`` and ``o21bai_4`` on bits 0 and 1 of the read data, ahead of
       the four response FIFO words
   * - counters
     - one ``buf_4`` of the clear and one ``or2_1`` gate enable for each
       counter, ``mux2_1`` on bit 0 (clear loads the pulse), ``and2b_1`` on
       bits 1 to 15 (clear loads zero)
   * - drop pulse
     - ``inv_2``: the pulse's nearest copy to the drop counter is inverted

The pulses are taken from the copy of their net, through the buffers and
inverters that timing repair put behind the register, that runs nearest to
the counter. Taken from the register itself, the tag pulse grew a 1 mm wire
and a 2.5 ns slew in an early run. A cell that takes over a pin starts
beside that pin's cell, and the rest start between the cells that they
connect to. The script then removes the filler and decap cells within
30 um and five rows of every new cell (1,390), legalizes the new cells with
every other cell locked (the farthest moved 17.5 um), takes the wires off
the nets whose pins changed and routes them again, and puts the fill back.
No hold pad was needed, and the script would add delay cells only ahead of
the new ends. It stops on any router, antenna or wiring fault and on any
slew, capacitance or fanout miss that the block did not have before.

With the low address bits and the clear on their own buffers, a first
version of 44 cells grew to 50: the address registers are ``sdfxtp_1``
flops, and the decode's inputs on their Q nets raised their slew to 0.83 ns
at ss, over the 0.75 ns limit.

.. list-table:: Worst slack of each path group, release 1.1 and release 1.2, sign-off's parasitics (ns)
   :header-rows: 1

   * - group
     - setup at ss, 90 MHz, 1.1
     - setup at ss, 90 MHz, 1.2
     - hold at ff, 1.1
     - hold at ff, 1.2
   * - captured request to counter D pins
     - no path
     - 4.531
     - no path
     - 0.543
   * - captured request to counter gate enables
     - no path
     - 4.901
     - no path
     - 0.798
   * - captured request to response FIFO words
     - 4.519
     - 1.855
     - 0.579
     - 0.421
   * - pulses to counter D pins
     - no path
     - 7.466
     - no path
     - 0.357
   * - pulses to counter gate enables
     - 7.574
     - 7.005
     - 0.481
     - 0.575
   * - counter Q to counter D
     - 4.523
     - 4.165
     - 0.281
     - 0.347
   * - counter Q to response FIFO words
     - 6.935
     - 6.928
     - 0.283
     - 0.285

The release 1.2 figures come from ``make eco-measure LAYOUT_DIR=build/eco``
on the parasitics that sign-off extracted from the changed block in its
record run (``runs/excerpts/eco_measure_1.2.txt``). The read path loses
2.66 ns at 90 MHz, most of it in the ``or4_2`` of the upper address bits
(2.18 ns at ss into five loads up to 150 um apart), and keeps 1.855 ns. At
78.75 MHz it keeps 3.394 ns.

Clock tree and trunk report
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No clock cell, place or sink changes, and sign-off's ``frozen`` check holds
the clock tree. The router still moves wires of three clock nets by a track
or two where it makes way for the new nets (``clknet_0__000623_`` and two
leaves of the request capture gate). ``make trunk-compare`` extracts the
frozen layout and the changed block by the same rules and compares their
trunk reports line by line:

.. list-table:: Trunk reports at 90 MHz, frozen layout and release 1.2 (ns)
   :header-rows: 1

   * - figure
     - frozen
     - release 1.2
   * - clk_core insertion and skew at ss
     - 3.463, 0.539
     - 3.463, 0.539
   * - clk_core insertion and skew at ff
     - 1.293, 0.236
     - 1.293, 0.236
   * - ungated region at ss, earliest and latest
     - 2.971, 3.390
     - 2.973, 3.398
   * - clk_cfg insertion and skew at ss
     - 1.777, 0.236
     - 1.779, 0.237

Nineteen of the report's lines differ, by 1 to 8 ps, and the largest
difference at one clock pin is 10.7 ps at ss (the request capture
registers). The clock nets around the request registers gain coupling to
the new wires, and their branch arrives later. We tried three ways to keep
the clock wires as they were: the plain incremental route, the clock nets
given to the router first and, in another run, held under dont_touch (the
router moved the same nets), and three times the usual spacing on every
changed net, which made the router move 58 clock nets. None made the
reports equal, so the comparison fails and the item is open in
``signoff/pending``. Both reports meet the specification's limits.

Equivalence
~~~~~~~~~~~

``make eco-equivalence`` proves the ECO netlist equal to the patched RTL
(verdict EQUIVALENT, with scan held off and the scan outputs taken off both
sides). Sign-off's ``equiv`` (against a synthesis of the patched RTL) and
``rtl`` run in the release runs (``runs/release_1.2.rst``).

Not checked here
~~~~~~~~~~~~~~~~

Setup at ff, hold at ss and the shift mode of the new paths were not timed
by ``make eco-measure``. Sign-off's ``slack`` check times every path in both
modes at ss, tt and ff.
