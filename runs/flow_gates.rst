Flow gates seen failing
=======================

Each gate of the CI flow was run once on a broken input to see that it
stops. The placed design of the first full placement served as the good
input, and passed every gate.

Floorplan and scan check. The placed DEF was changed by hand: decoder 0's
rate buffer turned to R270, and the pin ``m_axi_wlast`` moved to the west
edge. The check found all three faults and exited 1::

    FAIL g_decoder\[0\].u_rate_buffer.u_macro is R270, planned R0
    FAIL g_decoder\[0\].u_rate_buffer.u_macro overlaps g_decoder\[0\].u_slice_decoder.u_line_store_y.u_macro
    FAIL pin m_axi_wlast is on the west edge, planned east
    check_floorplan: 3 failures

On the stand-in top, built at 42% utilization so that the south row fit,
it also failed on the utilization against the 46% of the settings.

Unconstrained endpoints. With the AXI output delays left out of the
functional constraints, the placement's check_setup gate reads::

    Warning: There are 180 unconstrained endpoints.

and stops the stage.

Names that match nothing. A session that named a missing port, pin,
instance, net, clock and library cell logged STA-0366, 0363, 0349, 0361,
0351, 0354 and 0471, and the log check after the stage stopped make::

    [WARNING STA-0366] port 'nothing_h' not found.
    build/scratch/nomatch.log: a constraint matches nothing

Equivalence. See the record of the equivalence job: a netlist with one gate
changed ends without a proof, exit 2, and make stops.

.. list-table::
   :header-rows: 1

   * - gate
     - good input
     - broken input
   * - floorplan and scan check
     - pass
     - 3 failures, exit 1
   * - check_setup
     - clean
     - 180 unconstrained endpoints
   * - unmatched names
     - none
     - 7 kinds found
   * - equivalence
     - equivalent, exit 0
     - no proof, exit 2
