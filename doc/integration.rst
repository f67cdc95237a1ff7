Integration notes
=================

These notes are for the chip team that places Degu-DSCD. The ports and
registers are specified in the interface document, and the design itself in
the specification.

Clocks and resets
-----------------

All four clocks must run while their resets are low, because every reset is
sampled by its own domain and takes effect only at that domain's clock
edges. Each reset must stay low for at least its minimum length (16
``clk_core`` periods, 8 periods of each other clock). The four resets may be
asserted in any order and at any time, alone or together.

``rst_rx_n`` is the stream interface's reset and is expected to reset the
network receiver's transmit side too. ``rst_mem_n`` is ARESETn of the AXI
write port and must also reset the DRAM controller's write port, so that no
burst stays open across it. ``rst_cfg_n`` only affects the ring node, and the
configuration survives it. ``rst_core_n`` clears the configuration.

``clk_core``'s ports are timed against the mean clock arrival at our
registers, since the chip balances the display engine to our insertion
delay. ``clk_rx`` and ``clk_mem`` arrive with their partners' data, so the
``s_axis_*`` and ``m_axi_*`` ports are timed against the clock pin, and our
own insertion delay counts in their budgets.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - timed against
   * - ``s_axis_*``
     - ``clk_rx``, 20 ns
     - 9.0 ns
     - 9.0 ns (``s_axis_tready``)
     - clock pin
   * - ``m_axi_*``
     - ``clk_mem``, 16 ns
     - 8.8 ns
     - 8.0 ns
     - clock pin
   * - ``ring_*``
     - ``clk_cfg``, 40 ns
     - 16 ns
     - 16 ns
     - mean arrival

Every port is driven by a ``sky130_fd_sc_hd__buf_2`` (clocks by a
``clkbuf_8``) and loads 10 fF, the AXI outputs 20 fF.

Placement in the chip
---------------------

The stream pins are on the west edge, the AXI pins on the east edge, and the
ring, clocks, resets and scan pins on the south edge, with ``clk_core`` at
its middle. Signals use met1 to met4 only. The supply is fed from block pins
on met5, and the static IR-drop share of this block is judged with 8 mW for
each active SRAM.

Register ring
-------------

The block is node 10 on the ring. It forwards every packet one ``clk_cfg``
cycle later, and the ring master must resend any packet for node 10 that
comes back without its done bit, reads included, because a read's data
returns in a later pass of the same packet.

Scan
----

Mode ``shift`` holds ``scan_en`` and ``scan_mode`` high and runs every clock
at 20 MHz. There are eight chains, ``scan_in[i]`` to ``scan_out[i]``: chains
0 to 4 on ``clk_core``, 5 on ``clk_rx``, 6 on ``clk_mem`` and 7 on
``clk_cfg``. ``scan_mode`` hands every flop's reset to the reset pins.

Memory timing
-------------

The kit ships a typical Liberty view only for the SRAM macro, so every
figure that depends on the macros' timing or power is an estimate, and the
memories carry a 10% derate in the constraints.
