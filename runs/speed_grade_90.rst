Release layout at 11.111 ns
===========================

The release layout (the layout of commit 135ed0b) was built and signed off
for clk_core at 12.698 ns. We timed it unchanged at the 90 MHz grade
(11.111 ns, setup uncertainty 0.333 ns) in mode func at ss, with the
parasitics that sign-off extracted from it in the release run at e05591d.
Nothing was repaired or rebuilt, so this is the starting point of the grade:
every figure below is from that layout and those parasitics, at commit
9cde366 of the script.

At 11.111 ns the layout misses by 0.483 ns, with 83 failing endpoints and a
total negative slack of 10.451 ns. Every one is a clk_core setup path
inside the slice decoders or the scaler. The same command at 78.75 MHz gives
+1.056 ns (sign-off gave +1.057 ns), so the worst path moves by exactly the
1.539 ns that the grade takes from setup.

The run
-------

::

    make grade-paths SPEED_GRADE=90 FLOW_DIR=/var/cache/release3-build/flow \
        GRADE_PARASITICS=/var/cache/release3-build/signoff/dscd/parasitics

which runs::

    python3 scripts/grade_paths.py --def $(FLOW_DIR)/final.def \
        --spef $(GRADE_PARASITICS)/ss_100C_1v60.spef --corner ss \
        --hold-spef $(GRADE_PARASITICS)/ff_n40C_1v95.spef \
        --out build/checks/grade_paths_90 --tool $(LAYOUT_TOOL) --jobs 2

It took 26 s on two cores, and the 78.75 MHz run (``SPEED_GRADE=78.75``)
took 20 s. The script starts one layout-tool session at ss for setup and
one at ff for hold, with the libraries, derates, memory view and
constraints that ``make risks`` uses. A third session times the paths that
the tables show again, pin by pin and edge by edge, with each net carrying
only its pins' load, and what the data delay loses there is the path's
wire share. The whole report is in
``runs/excerpts/speed_grade_90_release.txt``.

The script stops with an error on a missing file, an unknown
``SPEED_GRADE``, a session that ends badly or reports any warning, a
record it cannot read, parasitics that leave a loaded driver bare, and a
total that does not add up. ``make grade-paths-faults`` feeds it five bad
inputs, and each one stops it::

    PASS no-grade: grade_paths: SPEED_GRADE must be one of 78.75, 90, not None
    PASS missing-spef: grade_paths: no build/checks/grade_paths_faults/none.spef
    PASS dead-session: grade_paths: the setup session ended with status 1, see build/checks/grade_paths_faults/out/setup.log
    PASS other-spef: grade_paths: the setup session reported 2 warnings or errors, the first: [WARNING STA-3366] 21095 nets have no parasitics. See report_parasitic_annotation -report_unannotated.
    PASS unparsed-line: grade_paths: build/checks/grade_paths_faults/out/setup.txt:2: unreadable line: slack of everything	-0.1
    5 passed, 0 failed

The script also takes the routed netlist (``--netlist``) in place of the
DEF. On the release layout both gave the same report.

Setup and hold
--------------

.. list-table:: Release layout, mode func, sign-off's parasitics (ns)
   :header-rows: 1

   * - figure
     - 78.75 MHz (12.698 ns)
     - 90 MHz (11.111 ns)
   * - setup WNS at ss, clk_core and overall
     - +1.056
     - -0.483
   * - setup TNS at ss, clk_core and overall
     - 0.000
     - -10.451
   * - failing setup endpoints
     - 0
     - 83, all clk_core
   * - clk_rx / clk_mem / clk_cfg worst setup
     - +3.919 / +1.495 / +14.654
     - +3.919 / +1.495 / +14.654
   * - hold WNS at ff, failing endpoints
     - +0.170, 0
     - +0.170, 0

The sum of the 83 endpoints' rounded slacks is 10.454 ns, against the
timer's 10.451 ns. Reset recovery paths and the crossing bounds do not fail.

Failing endpoints by class
--------------------------

A class is the unit of the start register and the unit of the end
register. Depth counts the cells of the class's worst path after the
launching register (buffers and inverters in brackets), and adders counts
the full and half adder cells among them with their delay in brackets. The
data delay runs from the launching clock pin to the endpoint. Skew is the
capture clock's arrival plus the reconvergence credit less the launch
clock's, as the check sees it (negative costs setup), and setup is the
capturing register's setup time.

============================  ==============================  =====  =======  ======  ======  ========  =====  ====  ======  =====
start unit                    end unit                        ends   worst    TNS     depth   adders    data   wire  skew    setup
============================  ==============================  =====  =======  ======  ======  ========  =====  ====  ======  =====
decoder 1                     decoder 1 inverse_transform     20     -0.483   -3.659  14 (1)  9 (7.59)  10.30  11%   -0.084  0.874
scaler lane 0                 scaler lane 0                   8      -0.445   -1.418  22 (3)  8 (6.61)  10.46  5%    -0.118  0.646
decoder 1 substream_demux     decoder 1 substream_demux       4      -0.412   -0.905  17 (3)  9 (7.38)  10.50  8%    -0.053  0.635
decoder 0 substream_demux     decoder 0 substream_demux       4      -0.280   -0.812  18 (3)  8 (6.18)  10.34  6%    -0.085  0.631
decoder 1 rate_control        decoder 1 recon_luma            6      -0.245   -0.680  18 (1)  8 (6.30)  10.04  8%    -0.091  0.887
decoder 0 recon_co            decoder 0 color_history         6      -0.221   -0.578  18 (2)  8 (6.29)  10.02  6%    -0.072  0.906
decoder 0 recon_cg            decoder 0 color_history         7      -0.195   -0.366  19 (2)  8 (6.66)  10.03  6%    -0.061  0.881
decoder 1                     decoder 1 color_history         6      -0.193   -0.400  26 (6)  5 (3.86)  9.87   9%    -0.192  0.912
decoder 0                     decoder 0 color_history         9      -0.171   -0.865  21 (4)  7 (5.28)  9.92   4%    -0.146  0.879
decoder 1 recon_co            decoder 1 color_history         3      -0.126   -0.252  20 (2)  8 (6.07)  9.85   8%    -0.156  0.896
decoder 1 rate_control        decoder 1 recon_cg              2      -0.098   -0.170  28 (4)  4 (3.08)  9.84   11%   -0.164  0.874
decoder 1 line_window         decoder 1 recon_luma            1      -0.072   -0.072  16 (2)  7 (6.50)  9.81   13%   -0.153  0.885
decoder 0 rate_control        decoder 0 recon_cg              1      -0.060   -0.060  21 (2)  5 (2.73)  9.86   13%   -0.101  0.873
decoder 1                     decoder 1 recon_cg              1      -0.057   -0.057  26 (7)  5 (3.86)  9.84   9%    -0.098  0.895
decoder 1                     decoder 1                       1      -0.057   -0.057  26 (7)  5 (3.86)  9.84   9%    -0.098  0.895
decoder 0 recon_co            decoder 0 recon_co              4      -0.040   -0.103  16 (1)  8 (6.29)  10.12  7%    0.000   0.701
============================  ==============================  =====  =======  ======  ======  ========  =====  ====  ======  =====

"Decoder N" stands for ``g_decoder[N].u_slice_decoder`` (registers such as
``ro_cg`` and ``qr_vector`` that sit in the slice decoder itself), "decoder N
recon_co" for ``g_decoder[N].u_slice_decoder.u_recon_co``, and "scaler lane
0" for ``u_scaler.g_lane[0].u_lane``. Times are in ns.

Decoder loops
-------------

The loop registers are those of ``LOOP_RECONSTRUCTION`` (``*u_recon_*``,
the three reconstruction lanes) and ``LOOP_RATE_CONTROL``
(``*u_rate_control*``) in ``flow/config.mk``. For each decoder the table
gives the worst clk_core path into them and the worst path from them back
to them.

=======  ==============  ============  ========  ======  ======  ======  ========  =========================================================================
decoder  loop            paths         at 78.75  at 90   skew    depth   adders    worst path at 90
=======  ==============  ============  ========  ======  ======  ======  ========  =========================================================================
0        reconstruction  into          +1.479    -0.060  -0.101  21 (2)  5 (2.73)  ``u_rate_control.qp[2]`` to ``u_recon_cg.gradient_scaled[0][10]``
0        reconstruction  loop to loop  +1.499    -0.040  0.000   16 (1)  8 (6.29)  ``u_recon_co.left[0]`` to ``u_recon_co.left[7]``
0        rate control    into          +1.987    +0.448  -0.034  24 (1)  5 (3.77)  ``xq_delta[0]`` to ``u_rate_control.qp[0]``
0        rate control    loop to loop  +2.225    +0.686  -0.036  23 (1)  5 (3.77)  ``u_rate_control.fullness[0]`` to ``u_rate_control.qp[2]``
1        reconstruction  into          +1.294    -0.245  -0.091  18 (1)  8 (6.30)  ``u_rate_control.qp[1]`` to ``u_recon_luma.gradient_scaled[1][9]``
1        reconstruction  loop to loop  +1.580    +0.041  -0.090  17 (1)  8 (6.30)  ``u_recon_luma.residual[1][1]`` to ``u_recon_luma.gradient_scaled[1][9]``
1        rate control    into          +1.567    +0.028  -0.034  25 (2)  5 (3.83)  ``xq_delta[1]`` to ``u_rate_control.qp[2]``
1        rate control    loop to loop  +1.837    +0.298  -0.028  24 (2)  5 (3.83)  ``u_rate_control.fullness[1]`` to ``u_rate_control.qp[2]``
=======  ==============  ============  ========  ======  ======  ======  ========  =========================================================================

Register names are within ``g_decoder[N].u_slice_decoder``, slack and skew
in ns. The late clock arrival at each decoder core's lane and history
registers (1,728 in each core) spreads as follows.

.. list-table:: Clock arrival at the loop registers, ss (ns)
   :header-rows: 1

   * - decoder
     - taps
     - earliest
     - latest
     - spread
     - spread within one tap
   * - 0
     - 4
     - 3.211
     - 3.332
     - 0.121
     - 0.018 to 0.069
   * - 1
     - 3
     - 3.340
     - 3.376
     - 0.036
     - 0.022 to 0.026

Regional gate enables
---------------------

.. list-table:: Setup slack into each regional gate's enable (ns)
   :header-rows: 1

   * - gate
     - at 78.75
     - at 90
     - depth
     - data
     - wire share
   * - output
     - +2.071
     - +0.532
     - 18 (15)
     - 6.950
     - 17%
   * - parser
     - +2.260
     - +0.721
     - 20 (18)
     - 6.771
     - 24%
   * - decoder 1
     - +3.103
     - +1.564
     - 17 (15)
     - 5.921
     - 15%
   * - decoder 0
     - +3.161
     - +1.622
     - 17 (15)
     - 5.930
     - 19%

Every worst enable path starts at the core's reset synchronizer
(``u_reset_core.synced_n``), whose clock arrives at 3.310 ns, while the
gates see theirs at 0.410 ns. With the reconvergence credit each enable
therefore gives up 2.862 ns to skew.

Diagnosis
---------

The failing paths are limited by their cells. In the worst path of every
class the cells take 87 to 96% of the data delay and the wires 4 to 13%.
Most of the cell delay is chains of adder cells. The worst path (decoder 1's
inverse transform) runs its carry through nine full adders, 7.59 ns of its
10.30 ns, at about 0.78 ns for each carry output of ``fa_2`` at ss. The
launching register's clock to output (0.72 to 1.10 ns) and the capturing
register's setup time take another 1.4 to 1.9 ns of every path. Most of the
endpoints (66 of the 86 in the class and loop tables) are scan flops with
an enable (``sedfxtp``), whose setup time is 0.86 to 0.94 ns, while the
flops with a reset (``sdfrtp``, their enable a mux in the data path) need
0.63 to 0.70 ns. Clock skew costs between 0 and 0.19 ns.

The same logic is mapped in different ways in its two copies, and that
decides most of the misses. Decoder 0's inverse transform meets 11.111 ns
(+0.007 ns), because its worst path carries through three full adders and
a chain of ``maj3`` cells, while decoder 1's carries through nine full
adders and misses by 0.483 ns. Scaler lane 1 has +0.303 ns where lane 0 has
-0.445 ns. The release run repaired timing against 12.698 ns only, so
nothing pushed these chains further once they met that period. Synthesis
at the grade's period, and sizing and buffering against the grade's
constraints after placement and after the tree, address exactly this,
since the adders' mapping and sizes are what is slow.

The reconstruction loop proper (lane registers back to lane registers)
misses by 0.040 ns in decoder 0 and passes with 0.041 ns in decoder 1. The
worst path into the loop comes from rate control (``qp`` into the scaled
gradient of a lane), at -0.245 ns in decoder 1 and
-0.060 ns in decoder 0. The history update from the lanes
(``u_recon_co`` to ``u_color_history``) misses by 0.221 ns. Rate control's
own loop passes with +0.298 ns or more. The worst loop paths run through
five to eight adder cells (2.7 to 6.3 ns), and their skew is -0.101 to
0 ns. On
this tree, each core's lane and history registers spread over 0.121 ns
(decoder 0, four taps) and 0.036 ns (decoder 1, three taps). Putting each
core's loop registers behind one tap would therefore win at most about
0.1 ns on these paths. The loops are limited by logic depth in the adder
chains and by the scan flops' setup time, not by wires or the clock, on
this layout. Note that the plan's budget of about -1.1 ns for the loops was
taken from the slower tree of the layout of 6211e88. The release tree puts
them at -0.245 ns, so the clock share remains a target of the clock stage
because the tree moves from one build to the next.

The gate enables are limited by the clock structure. The 2.862 ns that
each enable gives up to skew is set by the gates' place near the root, and
the reset synchronizer's net then runs through 15 to 18 buffers to reach
the four gates. The output gate keeps +0.532 ns, in line with the +0.5 ns
that the plan budgets.

Trial synthesis at 11.111 ns
----------------------------

A trial synthesis of the release 1.0 RTL with the constraints at
``SPEED_GRADE=90`` (commit 93e2ec1, ``make synth SPEED_GRADE=90``) was compared with the
release build's own synthesis at 12.698 ns (of the release layout's commit,
135ed0b). Cell area includes the nine SRAM macros.

.. list-table:: Synthesis at each period
   :header-rows: 1

   * - figure
     - 12.698 ns (release build)
     - 11.111 ns (trial)
   * - cells
     - 56,528
     - 58,146
   * - cell area (um2)
     - 3,198,441.5
     - 3,202,609.2
   * - worst slack, ideal clocks, fan-out-only wires, before repair (ns)
     - -5.342
     - -7.710
   * - the synthesis's estimate of the layout (wires, buffers, ideal clocks): period missed by (ns)
     - 2.47
     - 1.34

Synthesis at 11.111 ns maps 1,618 more cells (2.9%) in only 0.13% more
area, and its own estimate of the layout misses the shorter period by less
than the release netlist missed the longer one. That fits the diagnosis
above, since mapping for the shorter period rebuilds the adder chains. At
both periods the worst slack before repair is set by the chunk parser's
unbuffered enable net of 38 pins, which the layout's repair then buffers. Both
columns were read from the two synthesis logs.

What was not measured
---------------------

* The grade was timed at ss for setup and at ff for hold only, and in
  mode func only. The tt corner and mode shift were not timed.
* Paths through the memories rest on its typical-only view and are
  estimates. None of them fails. ``make risks`` at ``SPEED_GRADE=90`` on
  the same layout gives +3.142 ns for the worst line-store read (estimate),
  although its report still quotes the 12.698 ns half period in its text.
* The wire share is that of the shown paths only, not of every failing
  endpoint.
* This is one layout and one clock tree. The layout of 6211e88 was not
  timed at the grade here.

Closing the grade
=================

The layout was then built for the grade, with the 90 MHz constraints as the
flow's target, in the order that the plan gives. Every figure below is from
sign-off's parasitics of the run named (``signoff run --only
parasitics,electrical,clocks,slack`` at the 90 MHz grade), the trunk report
on those parasitics and ``make grade-paths``.

Synthesis at the grade's period was enough for timing (run 90a). It maps
58,427 cells (13,092 registers, 3,203,597.7 um2 with the macros), and the
layout met setup at 11.111 ns by +0.896 ns at ss with no other change. Its
misses were on the clock: decoder 1's memory taps behind a driver that the
ECO stage split came 0.2 ns early (skew 0.680 ns), and the ECO stage's hold
repair still added 359 buffers for two slew misses. The decoder loops sit
at +0.985 to +1.635 ns, with 0.08 to 0.22 ns of clock skew against them,
and the loop registers of each core span 0.136 and 0.062 ns over three
taps.

Putting each core's 1,728 lane and history registers behind one tap (run
90b) cut that spread to 0.043 ns, but the big tap became the latest
clk_core sink (3.46 ns), every other tap was padded up to it, and the paths
into the loops from the line window lost 0.34 ns of skew. Worst setup fell
to +0.394 ns and two memory address pins missed the slew limit, so the
change was taken back. Building the leaf trees without the tree builder's
wait for hold between them (run 90c) left the latest arrival where it was
(3.389 ns in the flow's estimate after the tree) and cost 0.08 ns of setup,
so it was taken back at the tree stage.

Run 90d adds the ECO stage's new padding (the taps behind a split driver
are padded again by their arrival, with no instance named in the flow) and
hold repair only at the ends that miss. It added 9 cells where run 90a's
ECO added 373, and brought the skew to 0.539 ns.

.. list-table:: Runs of the grade (sign-off's parasitics, ss unless named)
   :header-rows: 1

   * - run
     - commit
     - setup func ss (ns)
     - hold func ff (ns)
     - clk_core insertion / skew (ns)
     - ECO cells added
     - result
   * - 90a
     - 0adea5c
     - +0.896
     - +0.143
     - 3.462 / 0.680
     - 373
     - skew over 0.6 ns
   * - 90b
     - dfe51d8
     - +0.394
     - +0.143
     - 3.46 (loop taps latest)
     - 491
     - two slew misses, taken back
   * - 90c
     - 8e7b7f3
     - not routed
     - not routed
     - 3.389 (flow's estimate)
     - not run
     - no gain, taken back
   * - 90d
     - 47ef4ee
     - +0.896
     - +0.144
     - 3.463 / 0.539
     - 9
     - layout of main
   * - 90e
     - f3fa400 (branch h-clock)
     - +0.652 (flow's extraction)
     - +0.165 (flow's extraction)
     - 3.776 / 0.573 (flow's extraction)
     - 9
     - tree later, taken back

On run 90d, setup and hold at 11.111 ns are +0.896 / +0.602 ns at ss,
+3.865 / +0.282 ns at tt and +4.215 / +0.144 ns at ff in mode func, and
+7.416 / +0.602, +9.277 / +0.282 and +10.113 / +0.144 ns in mode shift.
The regional gates' clock pins are reached at 0.434 ns, and the gate
enables keep at least +2.200 ns at ss. The other clocks' insertion and
skew at ss are 2.366 / 0.397 ns (clk_rx), 1.761 / 0.132 ns (clk_mem) and
1.777 / 0.236 ns (clk_cfg). Global routing of run 90a left 332 tracks over
the adjusted capacity on 314 gcell edges, all with free tracks (the release
layout had 931), and detailed routing finished clean, so no density or
region was planned for the colour history.

The clk_core insertion of 3.463 ns stays 13 ps over the 3.45 ns that the
grade keeps for the difference between the flow's extraction and
sign-off's, though under the specification's 3.5 ns. The latest sinks are
the write master's beat FIFO behind its leaf gates (3 levels, 1.04 ns
below the gate), and the memory taps are padded to them. It is listed as
open.

Run 90e tried to lower it at its cause, the leaf-gate taps. The latest
clk_core taps are the trunks to the write master's beat FIFO gates, and
their driver beside the regional output gate carries four trunks (0.512 ns
at ss on run 90d). Each bin of leaf gates was given a driver of its own,
and the latest tap of each clock was sized to its fastest driver before the
others were padded to it. The tree came out later: the regional output
gate then drives six drivers instead of three, its output reads 0.11 ns
later, and the gate taps behind the new drivers arrive 0.1 to 0.14 ns
later. At global route the latest tap read 3.691 ns against 3.380 ns on run
90d, and on the routed layout the trunk report gave 3.776 ns and skew
0.573 ns on the flow's extraction, where run 90d reads 3.463 ns on the same
extraction (equal to its figure on sign-off's parasitics). Worst setup on
the flow's extraction fell from +0.764 to +0.652 ns. The change was taken
back; it stays on branch h-clock (f3fa400), and sign-off's parasitics were
not extracted for it.

At the 78.75 MHz grade (``signoff run signoff/dscd.toml --only
parasitics,electrical,slack``) the same layout meets setup by +1.687 ns at
ss and hold by +0.144 ns at ff, and passes the electrical limits.

Run 90d was built with ``THREADS=8`` from the clock tree on, while the
Makefile's default is 6. A clean clone of 9258d76, built by ``make gds`` at
the default, gave the same placed, tree and final DEF, byte for byte
(final DEF SHA-256 10289b8f26316b5a...), so the thread count does not change
the layout.

Release
-------

The release runs of both configurations on run 90d's layout, in clean
clones, ended SIGNOFF PASS at 90 MHz and at 78.75 MHz, and the project's own
checks passed at both grades (``runs/release_1.1.rst``). The insertion
margin above stays open.
