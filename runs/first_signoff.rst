First full sign-off
===================

The whole sign-off command ran on the routed layout of the committed flow at
commit ff7008c (the layout, netlist and GDS were copied aside first, so that no
later build could change them during the run), in modes func and shift at
ss, tt and ff. It took 35 minutes on 7 cores, most of it in DRC. The
verdict was SIGNOFF FAIL: 26 checks passed and three failed. The full list
of lines is in ``runs/excerpts/first_signoff.txt`` and the trunk report
in ``runs/excerpts/trunk_report.txt``.

An earlier run on a layout from 07:45 failed in the shift mode on reset
paths (worst setup -19.95 ns from ``rst_rx_n``) and on scan_out's
functional budget. The shift constraints now hold the reset pins inactive
by case analysis, since the tester never moves them while it shifts, and
scan_out's budget counts from the mean clock arrival. Both checks pass here.

.. list-table:: Slack after extraction (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - ss_100C_1v60
     - 0.872
     - 0.606
   * - func
     - tt_025C_1v80
     - 3.976
     - 0.272
   * - func
     - ff_n40C_1v95
     - 4.922
     - 0.144
   * - shift
     - ss_100C_1v60
     - 8.466
     - 0.395
   * - shift
     - tt_025C_1v80
     - 10.588
     - 0.165
   * - shift
     - ff_n40C_1v95
     - 11.526
     - 0.074

Other figures: static IR drop 3.07 mV (0.17%), power 192.3 mW with the nine
macros at 8 mW each estimated from their typical view, router violations 0,
utilization 49.1% after the tree and repairs, 666,216 vias.

The failing lines::

    FAIL  antenna      0 of 1 items passed
            fail nets: 4 nets break an antenna rule: net10485 on met4 ... (ratio 3140.83, at most 3130.28),
            net10512 on met4 at u_clock_control.g_wake[1].edges[0]$_DFFE_PP0P_/SCD (ratio 3099.05, at most 2952.08) ...
    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 123 pins over; worst scan_enable_tree_1_40/A 1.567 ns (at most 0.75)
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 34 of 'npc.2 : min. npc spacing ...'

Each stands in ``signoff/pending``. The antenna and slew misses need a
scripted ECO on the routed database (one more antenna repair, and a deeper
scan-enable tree), and the npc.2 markers need their places read first. None
was attempted in this run. The trunk report passes every clock target at ss
and ff (clk_core insertion 3.395 ns, skew 0.538 ns, gates at 0.341 ns).
