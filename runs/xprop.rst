Four-state run after reset
==========================

``make check-xprop`` runs the RTL of ``design.json`` with the memory and
clock gate models in four states, so every register starts unknown. The
harness runs the four clocks at their own periods with their first edges
apart, takes all four reset pins low together at 1 ns and releases each one
after its minimum length from the specification (16 ``clk_core``, 8
``clk_rx``, 8 ``clk_mem`` and 8 ``clk_cfg`` periods). The stream stays quiet
and the write channels are always ready. Once every pin has risen, the ring
carries reads of ``ID`` and writes of decoder 0's ``BIND`` to the block, and
packets for another node, in three of every four ``clk_cfg`` cycles.

For 400 ``clk_cfg`` cycles after the release, each control output is
sampled at every falling edge of its own clock and must be neither X nor Z:
``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_wlast``,
``m_axi_bready``, ``ring_out_valid``, and the done bit of every valid ring
packet. At least one packet must come back with its done bit set, so that
the check sees the node take an access.

Results
-------

::

    FIGURE xprop_checks 2195
    FIGURE xprop_unknown 0
    FIGURE xprop_done_set 148
    XPROP PASS: 2195 checks, no control output unknown after reset

The design's assertions are switched off until the pins have risen. Without
that, the window buffer's assertion in ``mosaic_writer`` fails at the first
six ``clk_core`` edges, before any reset has reached its flops. Its
``disable iff (!rst_n)`` is unknown while ``rst_n`` is, which does not
disable it. The clock control's assertion uses ``rst_n !== 1'b1`` and stays
quiet. No assertion fails after the release.

Seen failing
------------

A copy of ``axi_write_master.sv`` had the reset taken off the flop that
holds ``m_axi_wstrb`` and ``m_axi_wlast``. With no burst it is never
loaded, so it stays unknown::

    ERROR at 333.9 ns: m_axi_wlast is unknown
    FIGURE xprop_unknown 998
    XPROP FAIL: 998 unknown control outputs, simulator status 1

.. list-table::
   :header-rows: 1

   * - RTL
     - checks
     - unknown
     - exit
   * - as designed
     - 2,195
     - 0
     - 0
   * - reset removed from the WLAST flop
     - 2,195
     - 998
     - 1

The run covers reset from power-on with the stream quiet. Unknowns that
only a stream or a burst would bring out, and data outputs, are not judged.
