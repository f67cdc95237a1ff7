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
