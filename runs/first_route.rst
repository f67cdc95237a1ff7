First routed layout
===================

This is the first run of the whole flow to GDS: the tree and its repair
(``flow/cts.tcl``), global route with repair and antenna diodes
(``flow/groute.tcl``), detailed route with repair on extracted wires, fill and
the antenna check (``flow/route.tcl``), extracted timing at ss and ff
(``flow/finish.tcl``) and the stream (``flow/gds.py``). The whole flow from
synthesis to GDS takes under three minutes on eight threads, detailed routing
about ten seconds of it.

Routing
-------

Signals use met1 to met4, and trunk nets, which reach no register, met3 and
met4 at twice the width and spacing. Global routing keeps back 45% of met1
and met2, 35% of met3 and 10% of met4. It ends with no edge over its real
track count, though 1,148 gcell edges are over the reduced capacity::

    [INFO GRT-9010] 1148 gcell edges exceed the adjusted capacity by 1654 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (220.8, 1297.2) (248.4, 1324.8) um: 104% of what detailed routing can fill

The tightest spot is at the corner of decoder 0's rate buffer. Detailed
routing converges to no violation by its fifth pass. Repair on the global
routes added 96 antenna diodes and the detailed router 515 jumpers and 23
diodes; ``check_antennas`` then finds nothing and ``check_wiring`` finds no
open. The rows are filled with decap and fill cells.

Timing
------

The first routed run estimated wires from the technology LEF up to global
route, where clk_core met setup by 0.52 ns. Extracted with the kit's max
rules, it missed by 0.99 ns (TNS -30.3 ns), in the decoders' reconstruction
loop::

    g_decoder[1].u_slice_decoder.pq_bits[7]$_DFFE_PP_/D   14.94   15.92   -0.99 (VIOLATED)

The stages from the tree on now estimate with the extraction rules. Setup
repair at the tree and at global route keeps 0.05 ns in hand, hold repair
0.15 ns at both corners, and after routing a repair on extracted wires runs
again.

.. list-table:: Worst slack after routing, extracted (ns)
   :header-rows: 1

   * - clock
     - setup ss, LEF estimates
     - setup ss, now
     - hold ff, now
   * - clk_core
     - -0.987
     - 0.744
     - 0.186
   * - clk_rx
     - 5.137
     - 1.969
     - 0.161
   * - clk_mem
     - 1.990
     - 1.050
     - 0.192
   * - clk_cfg
     - 15.042
     - 15.791
     - 0.186

Sign-off's timing checks on the first layout with the new tree (``--only
slack,electrical,clocks``) passed the clocks check and every functional
corner: setup 0.721 ns at ss, hold 0.151 ns at ff. Two faults stood:

* Slew on scan enable pins, up to 1.68 ns against 0.75. The scan_en tree was
  built after the first placement, and repair folded its buffers away, since
  case analysis holds the net constant in both modes. The tree is now built
  again after the final placement and kept out of repair.
* Shift mode misses setup and recovery by up to 19.95 ns on paths from the
  reset pins into another domain, for example ``rst_rx_n`` to
  ``u_chunk_parser.issue_pointer[9]``. The pin's input delay of 20 ns on its
  own clock falls under the 12.698 ns bounds of the crossings. This is a
  matter of the shift constraints and is open.

Scan chains are stitched again after the final placement, since links of
the first placement's order had grown to 2 mm.

Not checked here
----------------

DRC, LVS, power and IR drop ran only in a whole sign-off run. The antenna
check covers what the macro's LEF copy states.
