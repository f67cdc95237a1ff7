clk_core insertion at the slow corner
=====================================

The layout of commit cf8083e met every clock target but one: clk_core
insertion at ss was 3.507 ns against 3.5 ns on sign-off's parasitics, at a
register of decoder 0. This record breaks the clock paths down by stage,
names the cause, and follows the runs that removed it.

Where the delay goes
--------------------

The trunk report now ends with a table of the latest and the earliest sink
of every region, split by the kind of cell that ends each stage. On the
layout of cf8083e, with sign-off's ss parasitics (5% derates, pessimism
removed), it reads:

::

    clock     region     sink      pin buffer  root trunk  gate   driver  trunk and tap  padding  leaf gate  leaf levels  levels  arrival
    --------  ---------  --------  ----------  ----------  -----  ------  -------------  -------  ---------  -----------  ------  -------
    clk_core  decoder 0  latest    0.318       0.011       0.605  0.621   0.642          0.000    0.000      1.310        4       3.507
    clk_core  decoder 0  earliest  0.288       0.010       0.548  0.562   0.700          0.000    0.000      0.851        3       2.958
    clk_core  decoder 1  latest    0.318       0.011       0.517  0.582   0.256          1.811    0.000      0.000        0       3.495
    clk_core  decoder 1  earliest  0.288       0.010       0.468  0.429   0.350          0.643    0.000      0.828        3       3.017
    clk_core  output     latest    0.318       0.011       0.503  0.460   0.441          0.000    0.553      1.188        3       3.474
    clk_core  output     earliest  0.288       0.010       0.455  0.416   0.423          0.000    0.472      0.930        3       2.994
    clk_core  parser     latest    0.318       0.011       0.447  0.575   0.959          1.165    0.000      0.000        0       3.474
    clk_core  parser     earliest  0.288       0.010       0.404  0.520   0.829          0.000    0.000      1.009        3       3.060
    clk_core  ungated    latest    0.318       0.000       0.000  0.592   0.254          1.454    0.544      0.321        1       3.484
    clk_core  ungated    earliest  0.288       0.000       0.000  0.520   0.263          1.431    0.305      0.231        1       3.038
    clk_rx    all        latest    0.000       0.000       0.000  0.381   0.306          0.000    0.530      1.170        3       2.387
    clk_rx    all        earliest  0.000       0.000       0.000  0.345   0.307          0.000    0.432      0.897        3       1.981
    clk_mem   all        latest    0.000       0.000       0.000  0.354   0.543          0.000    0.000      1.016        2       1.913
    clk_mem   all        earliest  0.000       0.000       0.000  0.320   0.491          0.000    0.000      0.875        2       1.686
    clk_cfg   all        latest    0.000       0.000       0.000  0.294   0.267          0.000    0.488      0.653        2       1.702
    clk_cfg   all        earliest  0.000       0.000       0.000  0.266   0.267          0.000    0.399      0.557        2       1.488

A padded path puts its trunk wire into the first delay cell's stage, so for
those rows the padding column holds the trunk as well. The memory clock
pins are sinks with no leaf levels.

Every region ends within 35 ps of the latest sink, because each tap is
padded up to the latest sink of its clock. Padding can only follow that sink,
so the taps that carry no padding set the figure. There were seven:
decoder 0's taps 0 to 2, the parser's tap and the three taps of the output
region's leaf clock gates (the AXI beat FIFO entries).

The latest of them, decoder 0's tap 0, has a leaf tree of four levels
(1.310 ns), where the other taps of 947 registers have two or three (0.84 to
1.09 ns). Its registers span 1,058 x 985 um, against 250 to 580 um for the
other decoder taps, because the split by count left two registers near the
parser strip (x below 200 um) and a block at x 800 um in the part. The tree
builder spans the whole box, and the level it adds costs every sink of the
tap. The parser's tap has the same fault in a milder form: two clusters
1,549 um apart, three levels, 1.197 ns.

The output region's leaf gates come next at 3.474 ns. Each AXI beat FIFO
entry has a clock gate under a tap, and a three-level tree of 144 registers
below the gate (0.553 ns in the gate, 1.188 ns below it).

The padding itself was a second cause. ``trim`` chose the tap driver whose
result came closest to the target, from above as well as from below. The
drivers' sizes are coarse steps (buf_16, clkbuf_16, clkbuf_8, clkbuf_4,
clkbuf_2), so a tap that needed 0.18 ns more got a driver that added 0.27 ns
and came out 0.10 ns past the target. That tap then became the latest, and
the routed layout kept what the global route had overshot.

Tries
-----

Each try ran from the placement (or the floorplan, where the gates moved)
to global route. The figure is the latest clk_core sink after padding on
the global routes (``groute_taps.txt``), which read 3.477 ns for the layout
of cf8083e.

.. list-table:: clk_core at global route, ss (ns)
   :header-rows: 1

   * - change
     - latest sink
     - setup slack
   * - layout of cf8083e
     - 3.477
     - 0.633
   * - stray registers (over 450 um from their part's median) on taps of their own
     - 3.522
     - 0.518
   * - the same at 600 um
     - 3.484
     - 0.375
   * - the tree builder's sink clustering in the leaf trees (30 sinks, 100 um)
     - 3.504 (at the tree)
     -
   * - sink clustering (20 sinks, 50 um)
     - 3.548 (at the tree)
     -
   * - clkbuf_16 drivers beside the gates
     - 3.690
     - 0.238
   * - gate cluster in the middle of the core
     - 3.479
     - 0.344
   * - both of these
     - 3.449
     - 0.428
   * - padding that never passes the target
     - 3.493
     - 0.311
   * - padding that never passes, clkbuf_16 drivers
     - 3.794
     - 0.512
   * - padding that never passes, clkbuf_16 drivers, gates in the middle
     - 3.386
     - 0.239

Strays on taps of their own gave each region up to 15 taps, and the extra
drivers loaded the gates, so the gates' delay grew by more than the leaf
trees saved. Sink clustering made the leaf trees deeper, not shallower. A
clkbuf_16 driver has half the input load of buf_16, which speeds the gate,
but it drives a long trunk more weakly: with the gates just north of the
clock gap, the parser's trunks of 1,900 um made its tap the latest. In the
middle of the core, at the centroid of clk_core's registers, the trunks are
short enough for clkbuf_16, and the gates' clock pins move from 0.33 to
0.45 ns. The last row was taken.

The routed layout of that row (commit 42c91f4) read 3.495 ns on the flow's
extraction. The latest sinks were now memory clock pins, which came out 0.09
to 0.14 ns later than on the global route, against 0.04 ns for register
taps, because the last wire into a memory pin winds round the macro's pins.
Memory taps are now padded 0.06 ns (the difference of the two means) short
of the target at global route (``CLOCK_MACRO_ALLOWANCE``).

Sign-off's view
---------------

A first release run on the layout of commit 6b1b2dc (a clean clone, commit
bff48bb) failed two checks that the flow does not see:

::

    FAIL  crossings    8 of 9 items passed
            fail reset/rst_core_n: rst_core_n to u_flag_core_in_rx.samples[0]: stage 1 of 2
            (u_flag_core_in_rx.samples[0]) must feed one flip-flop of its own clock and
            nothing else, and feeds scan_out[5], u_flag_core_in_rx.samples[1]
    FAIL  clocks       26 of 28 items passed
            fail slew/func/tt_025C_1v80: 170.6 ps (at most 150), u_stream_fifo.ready_q$_DFF_PN0_/CLK;
            29 of 13090 pins over

The scan stitch keeps a synchronizer's first stage off the end of a chain,
but it looked only at the flop's direct driver, and repair had put a buffer
between the core's reset flag and ``u_flag_core_in_rx.samples[0]``. It now
follows buffers back to the real driver. The clock slew came from the
padding's driver sizing, which had chosen a weak driver for the 29
registers of the ``clk_rx`` reset tap. ``trim`` now refuses any driver that
leaves a register's clock pin slower than ``CLOCK_SINK_SLEW`` (0.22 ns at
ss, for sign-off's 150 ps at tt).

On sign-off's parasitics, clk_core skew also came to 0.605 ns against
0.6 ns, although the flow's extraction gave 0.562 ns. Sign-off's extraction
reads the AXI beat FIFO's leaf trees about 0.07 ns later, and those are the
latest sinks (3.451 ns). The earliest were four taps that global route had
left 0.2 ns early, because no delay cell fitted the gap without passing the
target. The ECO stage now takes a list of hand sizes (``flow/eco_sizes.tcl``),
and gives those four taps a clkbuf_8 driver in place of clkbuf_16. On the
parasitics of the unchanged layout that brings skew to 0.527 ns.

Result
------

The release layout (commit 6211e88: the gates in the middle, clkbuf_16
drivers, padding that never passes its target, the memories' allowance, the
scan and slew fixes, and no hand sizes), on sign-off's extraction of it:

::

    clock     region     sink      pin buffer  root trunk  gate   driver  trunk and tap  padding  leaf gate  leaf levels  levels  arrival
    --------  ---------  --------  ----------  ----------  -----  ------  -------------  -------  ---------  -----------  ------  -------
    clk_core  decoder 0  latest    0.397       0.058       0.519  0.644   0.267          1.492    0.000      0.000        0       3.377
    clk_core  decoder 0  earliest  0.359       0.053       0.470  0.535   0.583          0.000    0.000      0.822        3       2.822
    clk_core  decoder 1  latest    0.397       0.059       0.528  0.631   0.260          1.535    0.000      0.000        0       3.409
    clk_core  decoder 1  earliest  0.359       0.053       0.478  0.505   0.606          0.000    0.000      0.931        3       2.932
    clk_core  output     latest    0.397       0.059       0.495  0.492   0.349          0.000    0.438      1.221        3       3.451
    clk_core  output     earliest  0.359       0.053       0.448  0.499   0.552          0.000    0.000      0.926        3       2.837
    clk_core  parser     latest    0.397       0.058       0.422  0.526   0.727          0.000    0.000      1.309        4       3.439
    clk_core  parser     earliest  0.359       0.053       0.382  0.476   0.174          1.540    0.000      0.000        0       2.983
    clk_core  ungated    latest    0.397       0.000       0.000  0.712   0.218          0.985    0.436      0.651        2       3.400
    clk_core  ungated    earliest  0.359       0.000       0.000  0.622   0.424          0.000    0.000      1.404        5       2.809
    clk_rx    all        latest    0.000       0.000       0.000  0.391   0.303          0.000    0.573      1.199        3       2.466
    clk_rx    all        earliest  0.000       0.000       0.000  0.372   0.329          1.402    0.000      0.000        0       2.103
    clk_mem   all        latest    0.000       0.000       0.000  0.385   0.492          0.000    0.000      0.751        2       1.627
    clk_mem   all        earliest  0.000       0.000       0.000  0.348   0.445          0.000    0.000      0.648        2       1.441
    clk_cfg   all        latest    0.000       0.000       0.000  0.336   0.274          0.000    0.503      0.640        2       1.753
    clk_cfg   all        earliest  0.000       0.000       0.000  0.304   0.248          0.000    0.417      0.554        2       1.523

.. list-table:: Trunk report at ss on sign-off's parasitics (ns)
   :header-rows: 1

   * - figure
     - layout of cf8083e
     - release layout
     - target
   * - clk_core insertion
     - 3.507
     - 3.451
     - 3.5
   * - clk_core skew
     - 0.507
     - 0.605
     - 0.6
   * - regional gates' clock pins
     - 0.329
     - 0.455
     - 1.0
   * - clk_rx / clk_mem / clk_cfg insertion
     - 2.387 / 1.913 / 1.702
     - 2.466 / 1.627 / 1.753
     - 3.0
   * - clk_rx / clk_mem / clk_cfg skew
     - 0.388 / 0.141 / 0.185
     - 0.363 / 0.103 / 0.193
     - 0.5

Insertion now meets the specification's 3.5 ns, but not the 3.45 ns that
was aimed for to cover the difference between the flow's extraction and
sign-off's: that difference turned out not to be a fixed offset. On the
release layout the flow's extraction gives 3.465 ns and skew 0.587 ns, and
sign-off's 3.451 ns and 0.605 ns, because sign-off reads the beat FIFO's
leaf trees about 0.07 ns later and most others earlier. Skew misses its
0.6 ns by 5 ps and stands in ``signoff/pending``. Three changes were made
for it (the cluster and drivers, the padding rule with the memories'
allowance, and the ECO's hand sizes), and the last was taken back. What
limits it is the padding's step: the smallest delay cell, or a driver one
size down, moves a tap by 0.2 to 0.4 ns, so taps that need less stay early.
A finer set of tap drivers (buf_12, buf_8) in ``CLOCK_TAP_DRIVERS`` was
the next thing to try (next section).

The enable paths into the regional gates, which the gates' new place could
have moved, gained: the worst is now 2.818 ns at ss against 1.207 ns before
(``runs/risks.rst``).

Finer steps
-----------

The release layout left four clk_core taps 0.1 to 0.16 ns early at global
route (``ungated_0``, ``decoder0_0``, ``decoder0_1``, ``output_0``, all with
clkbuf_16 drivers and no padding), because the smallest delay cell or the
next driver down moved a tap by 0.2 to 0.4 ns. Two changes went into one run
from the tree on:

* The tap drivers are now chosen from buf_16, clkbuf_16, buf_12, clkbuf_8 and
  buf_8, and the last delay cell may also be a clkbuf_8 or clkbuf_16 (a
  strong buffer in front of a strong driver adds about 0.1 ns).
* Padding and driver sizing never pass the target at all. Before, both
  allowed ``CLOCK_PAD_TOLERANCE`` (0.02 ns) above it, and at global route
  the gate tap of the beat FIFO's second entry group ended 0.019 ns past the
  latest sink, which set the insertion. A tap that no choice brings under the
  target now gets its fastest driver.

At global route every clk_core register tap then ended between 3.27 and
3.37 ns (3.18 to 3.40 before). On sign-off's parasitics
(``signoff run --only parasitics,clocks,slack`` and ``make trunk-report`` on
the layout of commit 095aee7):

::

    clock     region     sink      pin buffer  root trunk  gate   driver  trunk and tap  padding  leaf gate  leaf levels  levels  arrival
    --------  ---------  --------  ----------  ----------  -----  ------  -------------  -------  ---------  -----------  ------  -------
    clk_core  decoder 0  latest    0.396       0.057       0.518  0.637   0.220          1.558    0.000      0.000        0       3.386
    clk_core  decoder 0  earliest  0.358       0.052       0.469  0.532   0.518          0.000    0.000      0.936        3       2.864
    clk_core  decoder 1  latest    0.396       0.057       0.527  0.729   0.169          1.532    0.000      0.000        0       3.410
    clk_core  decoder 1  earliest  0.358       0.052       0.476  0.409   0.181          1.442    0.000      0.000        0       2.918
    clk_core  output     latest    0.396       0.057       0.494  0.527   0.398          0.000    0.477      1.079        3       3.428
    clk_core  output     earliest  0.358       0.052       0.447  0.528   0.585          0.000    0.000      0.924        3       2.894
    clk_core  parser     latest    0.396       0.057       0.420  0.533   0.739          0.000    0.000      1.297        4       3.442
    clk_core  parser     earliest  0.358       0.052       0.380  0.482   0.179          1.567    0.000      0.000        0       3.018
    clk_core  ungated    latest    0.396       0.000       0.000  0.683   0.327          1.352    0.394      0.260        1       3.413
    clk_core  ungated    earliest  0.358       0.000       0.000  0.618   0.356          0.261    0.000      1.399        5       2.993

.. list-table:: Trunk report at ss on sign-off's parasitics (ns)
   :header-rows: 1

   * - figure
     - release layout (6211e88)
     - finer steps (095aee7)
     - target
   * - clk_core insertion
     - 3.451
     - 3.442
     - 3.5
   * - clk_core skew
     - 0.605
     - 0.540
     - 0.6
   * - regional gates' clock pins
     - 0.455
     - 0.453
     - 1.0
   * - clk_rx / clk_mem / clk_cfg insertion
     - 2.466 / 1.627 / 1.753
     - 2.419 / 1.621 / 1.753
     - 3.0
   * - clk_rx / clk_mem / clk_cfg skew
     - 0.363 / 0.103 / 0.193
     - 0.337 / 0.100 / 0.207
     - 0.5
   * - worst setup / hold slack, sign-off ``slack``
     - 0.420 / 0.173
     - 1.057 / 0.170
     - 0 / 0

At ff clk_core insertion is 1.284 ns and skew 0.225 ns. Every clock target of
the specification is met, with 58 ps of insertion and 60 ps of skew in hand,
and the skew row has left ``signoff/pending``. The worst remaining spread is
inside the leaf trees: the earliest sink of decoder 0 sits three levels
below an unpadded tap, 0.52 ns before that tap's latest.

A first run with the finer drivers alone, still with the tolerance, gave
skew 0.558 ns and insertion 3.452 ns, with the beat FIFO's leaf gates
latest.

The release layout adds the ECO stage's split of two trunk drivers, which
sign-off's slew limit asked for, and three hand sizes on the memory taps
behind them (``runs/eco.rst``). On sign-off's parasitics of that layout
(commit 135ed0b) clk_core insertion is 3.441 ns and skew 0.510 ns at ss,
1.275 and 0.200 ns at ff, with the other clocks as above.

Not checked
-----------

The estimate on unchanged parasitics that suggested the ECO's hand sizes
(0.06 ns later) was wrong by a factor of five; why was not traced. Shift
mode was not balanced for separately.
