Clock trunk and leaf trees
==========================

The tree is built in ``flow/cts.tcl`` from the placed design. clk_core gets
a buffer at its pin on the south edge, which drives the 0.5 mm wire north
through the clock gap to the cluster of the four regional gates. Each gate,
and one buffer for the ungated branch, drives buffers beside it (three trunks
each at most), and from those a trunk runs to every tap. A tap is a part of
at most 1,000 registers, split by place, and the tree builder makes the leaf
tree below it. Each memory clock pin has a tap of its own beside the pin, and
leaf clock gates (register file, FIFO entries) are put on taps binned by the
delay of the tree behind them. clk_rx, clk_mem and clk_cfg get the same kind
of tree from their own pins. Every tap of a clock is then padded with delay
cells, and its driver sized, until its latest register meets the latest of
the clock: first on wires estimated from the placement, then again in
``flow/groute.tcl`` on the global routes.

All figures below are from ``scripts/trunk_report.py`` on the routed and
extracted layout, at ss with 5% derates and pessimism removed.

Estimates from the LEF's wire values read far too fast: the first routed run
met setup at global route (0.52 ns) and missed it by 0.99 ns once extracted.
From the tree on, the stages now estimate with the kit's extraction rules,
and the routed slack follows the estimate within about 0.05 ns.

Tries
-----

The tool's own tree from the pin, run on the placed design for comparison,
put the gates' clock pins at 0.50 to 1.55 ns and the registers at 3.63 to
3.79 ns (estimates), so it misses both the gate and the insertion targets.

.. list-table:: clk_core at ss after routing (ns)
   :header-rows: 1

   * - structure
     - insertion
     - skew
   * - binary trunk down to taps of 300 registers
     - 4.594
     - 0.770
   * - branch buffers, taps of 1,000, clkbuf_16 trunk
     - 3.869
     - 0.669
   * - one level of taps under drivers beside each gate, buf_16 trunk
     - 3.685
     - 0.666
   * - memory clock pins on taps of their own
     - 3.725
     - 0.626
   * - taps padded again on the global routes
     - 3.519
     - 0.447
   * - trunk nets at double width and spacing, leaf trees likewise
     - 3.469
     - 0.506
   * - root buffer at the pin instead of at the cluster
     - 3.395
     - 0.538

The rows before the last four ran on an earlier netlist of the same RTL. The
binary trunk lost because every split costs a buffer stage of 0.35 to 0.5 ns
at ss, whatever its length. Memory pins in a leaf tree had routes that wind
round the macro, which the estimate does not see, and one tree spread by
0.5 ns after routing. Padding on the global routes sees those detours.

Result
------

::

    ss      clk_core  all sinks                 11353  2.825          3.395        0.538      3.5 / 0.6
    trunk_gate_arrival_ss_ns  0.341 ns against 1.0
    trunk_rx_insertion_ss_ns  2.475 ns against 3.0
    trunk_rx_skew_ss_ns       0.395 ns against 0.5
    trunk report: PASS

.. list-table:: Final tree, ss and ff (ns)
   :header-rows: 1

   * - clock
     - insertion ss
     - skew ss
     - insertion ff
     - skew ff
     - target
   * - clk_core
     - 3.395
     - 0.538
     - 1.256
     - 0.225
     - 3.5 / 0.6
   * - gate clock pins
     - 0.341
     -
     - 0.147
     -
     - 1.0
   * - clk_rx
     - 2.475
     - 0.395
     - 0.903
     - 0.156
     - 3.0 / 0.5
   * - clk_mem
     - 1.776
     - 0.138
     - 0.678
     - 0.057
     - 3.0 / 0.5
   * - clk_cfg
     - 1.675
     - 0.271
     - 0.613
     - 0.105
     - 3.0 / 0.5

The margin on clk_core insertion is small. Small changes upstream moved it by
about 0.05 ns from run to run: keeping the scan_en tree out of repair, with
the root buffer still at the cluster, gave 3.523 ns, and the report then
failed with exit 1 on::

    trunk_core_insertion_ss_ns  3.523 ns against 3.5  MISS
    trunk report: 1 targets missed

That run is the failing input that the check was seen on. The latest taps are
the output region's leaf-gated FIFO storage and the parser, both about
1.4 mm from the cluster, with a leaf gate of 0.45 ns in the way of the first.

Not checked
-----------

Shift mode uses the same tree and was not balanced for separately. The
report takes the kit's extraction rules itself unless sign-off has left
parasitics newer than the layout.
