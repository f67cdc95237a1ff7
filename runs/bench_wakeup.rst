Wake-up and power-up checks in the testbench
============================================

Two gaps in the testbench were closed. The wake-up requirement (a stopped
decoder's clock runs again by the fourth core cycle after its first
rate-buffer write) was covered only by the RTL assertion and the ``WAKE``
register, both of which look at the gate's enable and not at its output,
and neither exists in the same form in a netlist. And no port was judged
between the first and the last reset release at power-up.

Where the clocks are seen
-------------------------

The testbench may not reach inside the design, and the gate-level
simulation flattens the netlist into generated net names, so the only
objects with stable names in all three views are the SRAM macros. Their
model is the testbench's own, so it now counts, in a package, the rising
edges at ``clk1`` of each rate buffer (its decoder's gated clock), at
``clk0`` of decoder 0's rate buffer (the parser's) and at ``clk0`` of the
window buffer (the output region's), and the writes that each rate buffer
registers. In the RTL these pins are the gates' outputs. In the flattened
netlists the same pins sit on the net that the gate cell drives, since the
simulation has no delay and the clock buffers join it. The model tells the
instances apart by the names ``rate_buffer``, ``decoder[0]``,
``decoder[1]`` and ``window_buffer``, which both netlists keep, and a run
fails if it does not find all three.

A first attempt bound a probe into the macro model with ``bind``. Sign-off's
``design`` check refused it as reaching inside the design::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/clock_probe.sv:79 bind sky130_sram_2kbyte_1rw1r_32x512_8

Wake-up rule
------------

``tb/clock_monitor.sv`` samples the counts at every falling edge of
``clk_core``. A write registered at an edge where the decoder's clock has no
edge starts a count, and the first edge of the decoder's clock ends it. A
run fails when the fifth edge after the write is reached without one. A
clock that comes back before the write, and still runs at it, counts as 0.
Every run ends with a line such as::

    WAKE-UP worst clk_core cycles from the first write into a stopped decoder to its clock: decoder0 0 over 52 wakes (52 with the clock back 1 to 1 cycles ahead of the write); decoder1 0 over 49 wakes (49 with the clock back 1 to 1 cycles ahead of the write), 3 wakes with no write; limit 4

In every wake of every run the parser's descriptor brought the clock back
one cycle before the first payload word was written, so the worst count is
0 for both decoders.

.. list-table:: Worst wake-up count (limit 4 ``clk_core`` cycles)
   :header-rows: 1

   * - view
     - starts
     - decoder 0
     - decoder 1
     - wakes (decoder 0 / 1, each start)
   * - RTL
     - one
     - 0
     - 0
     - 185 / 175
   * - synthesized netlist
     - three random, all ones
     - 0
     - 0
     - 185 / 175
   * - routed netlist (layout of commit cf8083e)
     - three random, all ones
     - 0
     - 0
     - 185 / 175

The idle run now also counts the edges at each regional gate from the
fourth ``clk_core`` edge after ``rst_core_n`` rises, when the core's
internal reset has released, to the end of its 5 us window with nothing
bound and the stream quiet, and fails on any edge. The other pins are
released later in that run, up to 2.8 us after the core's. On the RTL and on
both netlists from all four starts::

    IDLE regional clock edges after reset: decoder0 0, decoder1 0, parser 0, output 0

Ports at power-up
-----------------

``tb/power_up_checker.sv`` judges the ports from power-on to the end of
start-up, where the other checkers take over. It counts the edges of each
port's clock from the pins alone:

* ``s_axis_tready`` is low from the second ``clk_rx`` edge after
  ``rst_rx_n`` falls and from the third after ``rst_core_n`` falls, until
  the fourth after each rises. Once both have acted and risen it is high,
  since the FIFO is empty.
* ``m_axi_awvalid`` and ``m_axi_wvalid`` are low from the fall of
  ``rst_mem_n`` to the end of start-up, since nothing has been decoded.
* ``ring_out_valid`` follows ``ring_in_valid`` one ``clk_cfg`` cycle later
  from the first edge on, and a packet for another node, or one already
  done, leaves unchanged. A packet for node 10 leaves unchanged from the
  third edge after ``rst_cfg_n`` or ``rst_core_n`` falls until the fourth
  after it rises. Otherwise a taken packet must have the form the interface
  gives it.

The ring master sends filler packets in every free slot during start-up
(writes for node 10 to the unmapped address 0x0F, reads for other nodes,
packets already done), and neither retries nor checks them. A run fails
when a rule never met its case. Start-up now releases the four pins in a
random order, with one of three spacings chosen by seed: close (gaps up to
100 ns), spread (gaps of 0.2 to 1.5 us) or one pin 1.5 to 3 us after the
others. The pins still fall together. Over the twelve runs each pin is
released first and last at least once.

.. list-table:: Release order at power-up
   :header-rows: 1

   * - run
     - spacing
     - order
   * - workload, seed 1
     - spread
     - core, cfg, rx, mem
   * - idle, seed 2
     - one late
     - core, cfg, mem, rx
   * - reset_core, seed 3
     - close
     - mem, core, rx, cfg
   * - reset_rx, seed 4
     - spread
     - mem, cfg, core, rx
   * - reset_mem, seed 5
     - one late
     - core, mem, cfg, rx
   * - reset_cfg, seed 6
     - close
     - mem, core, rx, cfg
   * - reset_all, seed 7
     - spread
     - rx, cfg, core, mem
   * - ring, seed 8
     - one late
     - cfg, mem, rx, core
   * - axi_backpressure, seed 9
     - close
     - mem, cfg, rx, core
   * - rebind, seed 10
     - spread
     - core, mem, rx, cfg
   * - malformed, seed 11
     - one late
     - rx, mem, core, cfg
   * - lines, seed 12
     - close
     - cfg, mem, core, rx

From the idle run on the routed netlist, the same in every start::

    power-up (one late): pins fell at 0.300 ns, released rst_core_n, rst_cfg_n, rst_mem_n, rst_rx_n at 515.550, 3280.550, 3291.050, 3356.800 ns
    power-up checks: s_axis_tready 170 closed and 18 open, AXI 238 closed, ring 46 blocked, 17 passed, 4 taken

Runs
----

* ``signoff run build/dscd_clean2.toml --only gatesim -j 3 --out build/so_gatesim``,
  where the copy of ``signoff/dscd.toml`` points ``[files]`` at copies of the
  synthesized netlist and routed DEF of commit cf8083e: gatesim PASS, 24 of
  24 items (12 runs, each from three random starts and all ones, on each
  netlist), 433 s.
* ``signoff run signoff/dscd.toml --only design,bench,coverage -j 3 --out build/so_bench``
  on the RTL: design PASS (14 of 14), bench PASS (18 of 18), coverage PASS
  (lines 97.564%, branches 96.02%). The twelve runs took 7.4 s together as
  the simulator reports them (7.9 s before these changes, on a busier
  machine), against the 40 s allowed.

Seen failing
------------

Each new rule was seen to fail once, with the RTL patched in a copy outside
the repository (each patch switched on by a plusarg in that copy) or with a
wrong expectation in a copy of the checker:

.. list-table::
   :header-rows: 1

   * - rule
     - bad input
     - first error
   * - wake-up
     - decoder gates take their enable six edges late, while ``WAKE`` and
       the RTL assertion still see the prompt enable
     - ``decoder 0 clock had no edge within 4 clk_core cycles of its first
       rate-buffer write`` (worst count 5)
   * - idle trees
     - output gate opened for one edge in 64
     - ``output clock ran 10 edges with nothing bound and the stream quiet``
   * - ``s_axis_tready`` closed
     - core flag taken off the stream FIFO's write half (reset_all, seed 7,
       where ``rst_rx_n`` rises first)
     - ``s_axis_tready high 4 clk_rx edges after rst_rx_n rose and 32 after
       rst_core_n fell``
   * - ``s_axis_tready`` open
     - checker expects the port open at the third edge
     - ``s_axis_tready low 3 clk_rx edges after rst_rx_n rose and 80 after
       rst_core_n rose``
   * - AXI valid
     - ``m_axi_awvalid`` set by the port reset
     - ``AWVALID 1 WVALID 0 at power-up, with rst_mem_n low``
   * - ring, node 10 in reset
     - node takes writes whatever its reset flag and ``node_live`` say
       (workload, seed 1, where the core leaves reset first)
     - ``packet 2a0fa9cdf49d for node 10 left as aa0fa9cdf49d while the node
       or the core is in reset``
   * - ring, other nodes
     - checker expects such packets changed
     - ``packet 38b600000000 for another node or done left as 38b600000000``
   * - ring, one cycle
     - checker compares with ``ring_in_valid`` of the same edge
     - ``ring_out_valid 0 one cycle after ring_in_valid 0``
   * - macro instances found
     - checker expects four
     - ``the SRAM models found 3 of the 3 instances they report on``

Open points
-----------

* No run writes into a stopped decoder before its clock returns, so the
  counting path of the wake-up rule is exercised only by the patched copy.
  The measured 0 says that the descriptor wakes the decoder ahead of the
  data. It does not show how much of the four-cycle reserve a later change
  could use.
* The probes sit at the macros' clock pins, not at the gate cells. Only a
  zero-delay simulation makes them the same net, so the figures are counts
  of cycles, not arrival times.
* Only ``AWVALID`` and ``WVALID`` are judged on the AXI port at power-up;
  the interface gives ``BREADY`` no value in reset. The pins always fall
  together at power-up, and only their releases are varied.
* The idle window moved from 843 to 3,803 ns in the idle run, because
  start-up now lasts longer. ``make check-power`` and the sign-off
  ``mutants`` check were not rerun with this testbench.
