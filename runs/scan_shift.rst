Scan shift through every chain
==============================

``make check-scan`` takes the newest stitched netlist of the flow, holds
``scan_mode`` and ``scan_en`` high and the reset pins inactive, and runs all
four clocks in phase at 50 ns. The simulator runs in four states with the
kit's functional cell models, a 1 ns clock-to-output delay on the flops
(``UNIT_DELAY``) and no specify blocks, so every flop starts unknown and can
only be filled through its scan input. Each chain gets its own random
pattern, as long as the longest chain (2,267 bits), so that every flop
carries both values many times over.

After rising edge n, ``scan_out[i]`` must show pattern bit n - L, where L is
the chain's length in the flow's stitching report. Before edge L it must
still be unknown, because a known value there means a shorter path. The
script also traces each chain through the netlist, from ``scan_out`` back
through the output buffers and the flops' SCD pins to ``scan_in``, and fails
when that count differs from the report.

Results
-------

The placed netlist of the gate cluster run and the first routed netlist both
pass. The chain lengths agree with the stitching report on both::

    chain 0: 2267 flops, 2267 bits compared, 0 wrong, 0 unknown, 0 known before arrival, first bad bit -1: pass
    ...
    chain 7: 258 flops, 2267 bits compared, 0 wrong, 0 unknown, 0 known before arrival, first bad bit -1: pass
    FIGURE scan_chains_passed 8
    SCAN PASS: 8 of 8 chains shift, 13090 flops

Seen failing
------------

A copy of the placed netlist had one link cut: the SCD pin of
``g_decoder[1].u_slice_decoder.u_color_history.entry[9][7]`` was tied low
instead of taking the previous flop of chain 2. The trace stopped at the cut,
and the simulation found zeros arriving 513 cycles in, well before the
pattern, and wrong bits from the first one on::

    chain 2: 2267 flops, 2267 bits compared, 1131 wrong, 0 unknown, 1754 known before arrival, first bad bit 0: FAIL
    FIGURE scan_chains_passed 7
    FAIL chain 2: net 1'b0 has no driver on the way to scan_in[2]
    SCAN FAIL: 7 of 8 chains shift

.. list-table::
   :header-rows: 1

   * - netlist
     - chains passed
     - flops
     - exit
   * - placed
     - 8 of 8
     - 13,090
     - 0
   * - placed, one link cut in chain 2
     - 7 of 8
     - 13,090 in the report
     - 1
   * - routed
     - 8 of 8
     - 13,090
     - 0

The shift covers the scan path only. Capture in functional mode, the
``scan_mode`` bypass of the reset synchronizers and the shift at the
routed clock tree's real delays are not simulated here, since the cells run
without delays apart from the flops' 1 ns.
