Integration notes
=================

Degu-DSCD is one flat sky130hd block of 3,179.98 x 2,273.92 um, with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and four asynchronous clocks.
The stream comes in on the west edge, the AXI4 write master leaves on the
east edge, and clocks, resets, the register ring and scan sit on the south
edge. The ports and registers are specified in the interface document, and
the design itself in the specification.

Release 2.1 comes in two outlines, built from the same RTL. The standard
outline is the block above, and its pins equal those of releases 1.3 to 2.0
in layer, rectangle and order, so a top built on release 1.3's LEF takes
release 2.1's without a change. The compact outline is a derivative
of about 5.51 mm2 (die 2,778.40 x 1,982.88 um) for a smaller floorplan
slot. It has the same ports and registers, with every interface on the same
edge and in the same pin order along it, but the pins sit at other places
along the edges. A chip takes the views of one outline: ``views/`` for the
standard outline and ``views/compact/`` for the compact one. Both keep the
top module name ``dscd``, so the netlists, LEF macro and SDC of the two
must not be mixed in one chip.

The figures below are those of release 2.1's standard outline. Its one
layout (final DEF SHA-256 7f213852...) serves both speed grades of
``clk_core``: 90 MHz (11.111 ns) and 78.75 MHz (12.698 ns). Each table
names the run that made it. The clock and port tables come from
``make risks``, run in the 90 MHz release run's clean clone at commit
56aa6f0 on the layout and sign-off parasitics of that run. It writes them
in ``integration_tables.rst`` beside its report, and the tables here are
that file with the layout named in the caption. The port budgets do not
follow ``clk_core``'s period, so the 78.75 MHz grade has the same port
slack or more. The power, IR-drop and scan figures come from the release
runs of both grades (run record "Release 2.1"). The compact outline's
figures are in the section "Compact outline" below.

The layout carries spare cells for metal-only fixes (specification, section
Spare cells). Chip integration sees them only as cells inside the block. In
the standard layout of release 2.1 they are 55 groups of 13 gates with a tie
cell and 117 spare flops, 1,004 cells and 9,010 um2 in all (about 1% of the
standard-cell area), as in release 1.3. They add no port, their outputs are
open and their inputs tied, so they change no port timing, and the spare
flops are clocked from leaf nets of their region's tree without adding a
level. They appear in the netlists, the DEF, the GDS and the leakage of the
Liberty models, and the spare flops are outside the scan chains. A
metal-only fix of the block changes its GDS and netlist but not its outline
or pins, so the top's floorplan stands through such a fix.

Pins
----

Signals use met1 to met4. Met5 carries only the supply. The pins keep their
edges and layers from release 1.1, but the pin placer put several at other
places along their edges for the new netlist (``s_axis_*`` and ``m_axi_*``
by up to 70 um, ``rst_core_n``, ``rst_rx_n`` and ``scan_mode`` by up to
800 um), so a top built on release 1.1's LEF must take release 1.3's.
Release 2.1's standard outline, like 2.0's, places every pin where release 1.3 has it,
and the compact outline's pin places are in the section "Compact outline".

.. list-table:: Pin placement (``make risks`` at commit 00110ad, standard layout of release 2.0; release 2.1 places every pin from the same plan)
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place along the edge (um)
   * - ``s_axis_*``
     - west
     - met3
     - y 747 to 1,151
   * - ``m_axi_*``
     - east
     - met3
     - y 781 to 1,378
   * - ``clk_core``
     - south
     - met2
     - x 1,590 (the middle of the edge)
   * - ``clk_cfg``, ``rst_cfg_n``, ``ring_*``, ``scan_en``, ``scan_out[7:0]``
     - south
     - met2
     - x 1,549 to 1,748
   * - ``clk_rx``, ``rst_rx_n``
     - south
     - met2
     - x 25 and 157
   * - ``clk_mem``, ``rst_mem_n``
     - south
     - met2
     - x 3,070 and 2,411
   * - ``rst_core_n``
     - south
     - met2
     - x 1,722
   * - ``scan_mode``
     - south
     - met2
     - x 133
   * - ``scan_in[2:0]``, ``scan_in[7:3]``
     - south
     - met2
     - x 20 to 22, and 3,151 to 3,160
   * - ``VPWR`` (21), ``VGND`` (24)
     - over the core
     - met5
     - horizontal straps, x 10 to 3,170

``m_axi_bresp[0]`` is not used by the logic, which flags an error on
``m_axi_bresp[1]`` alone, and its pin was placed apart from the others, at
y = 21 um on the east edge. It may be left unconnected.

Clocks
------

The four clocks are mutually asynchronous, and each must run while its
reset is low. ``clk_core``'s ports are timed against the mean clock arrival
at our registers, since the chip balances its display engine to our
``clk_core`` insertion delay. ``clk_rx`` and ``clk_mem`` arrive with their
partners' data, so the ``s_axis_*`` and ``m_axi_*`` ports are timed against
the clock pin, and our own insertion delay counts in their budgets.
``clk_cfg`` is timed against the mean arrival.

Insertion is measured at every register and memory clock pin, with 5%
derates: the earliest early arrival, the mean arrival at the registers,
and the latest late arrival. The display engine should be balanced to the
``clk_core`` rows.

.. list-table:: Clock insertion in ns (``make risks`` at commit 56aa6f0, standard layout of release 2.1, 90 MHz grade)
   :header-rows: 1

   * - clock
     - period (ns)
     - ss earliest / mean / latest
     - tt earliest / mean / latest
     - ff earliest / mean / latest
   * - ``clk_core``
     - 11.111
     - 2.941 / 3.179 / 3.474
     - 1.611 / 1.756 / 1.924
     - 1.061 / 1.164 / 1.282
   * - ``clk_rx``
     - 20.0
     - 1.824 / 1.982 / 2.122
     - 1.003 / 1.093 / 1.175
     - 0.665 / 0.732 / 0.789
   * - ``clk_mem``
     - 16.0
     - 1.671 / 1.781 / 1.891
     - 0.938 / 1.001 / 1.063
     - 0.625 / 0.667 / 0.709
   * - ``clk_cfg``
     - 40.0
     - 1.426 / 1.541 / 1.668
     - 0.772 / 0.844 / 0.930
     - 0.510 / 0.557 / 0.612

The latest ``clk_core`` arrival at ss is within the specification's 3.5 ns,
and its skew over all sinks is 0.494 ns against 0.6 ns (trunk report of the
90 MHz release run, on sign-off's parasitics of the same layout). The latest
arrival, 3.475 ns in the trunk report, keeps 25 ps under the limit, less
than the 50 ps that the project keeps for extraction differences; it is a
memory clock pin of decoder 1, whose view is typical only. The trunk report
is timed apart from ``make risks`` and comes out within 1 ps of it here
(3.475 against the table's 3.474 ns). The memories' clock pins count in these rows, and their timing view
is typical only.

Port budgets
------------

Every input is driven by a ``sky130_fd_sc_hd__buf_2`` (clocks by a
``clkbuf_8``), and every output loads 10 fF, the AXI outputs 20 fF. The
slack is the worst of each group in mode func.

.. list-table:: Port budgets and slack in ns (``make risks`` at commit 56aa6f0, standard layout of release 2.1, 90 MHz grade)
   :header-rows: 1

   * - ports
     - clock
     - budget
     - timed against
     - setup, ss
     - hold, ss
     - hold, ff
   * - ``s_axis_*`` inputs
     - ``clk_rx``
     - input delay 9.0
     - clock pin
     - 4.604
     - 1.098
     - 0.266
   * - ``s_axis_tready``
     - ``clk_rx``
     - output delay 9.0
     - clock pin
     - 6.265
     - 3.554
     - 1.226
   * - ``m_axi_*`` inputs
     - ``clk_mem``
     - input delay 8.8
     - clock pin
     - 1.485
     - 1.691
     - 0.486
   * - ``m_axi_*`` outputs
     - ``clk_mem``
     - output delay 8.0
     - clock pin
     - 3.474
     - 2.716
     - 0.940
   * - ``ring_in_*``
     - ``clk_cfg``
     - input delay 16.0
     - mean arrival
     - 15.022
     - 0.737
     - 0.207
   * - ``ring_out_*``
     - ``clk_cfg``
     - output delay 16.0
     - mean arrival
     - 20.255
     - 0.658
     - 0.193
   * - ``rst_*_n``
     - own domain
     - input delay 0, at most 10.0 to every first stage
     - clock pin
     - 5.158
     - not timed
     - not timed

Every budget has a minimum delay of 0 ns. The reset pins are asynchronous,
so only their maximum delay is bounded.

In the timing models each reset pin's setup arcs give the delay to the
first flop plus its setup, with no clock tree, so the chip should bound the
reset paths with latency ignored, as the block's SDC does. Timed as
ordinary clocked inputs, the same arcs are pessimistic by the block's
insertion delay. The models committed with release 1.0 had the insertion
taken off, and were optimistic under the bound by up to 2.99 ns at ss.

Resets
------

Each reset is sampled by its own domain and takes effect only at that
domain's clock edges. The four resets may be asserted and released in any
order and at any time, alone or together, but each must stay low for at
least its minimum length, with its clock and its neighbours' clocks
running.

.. list-table:: Minimum reset length (specification, "Clocks and resets")
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_core_n``
     - 16 ``clk_core`` periods (177.8 ns at 90 MHz, 203.2 ns at 78.75 MHz)
     - configuration, parser, decoders, scaler and mosaic writer
   * - ``rst_rx_n``
     - 8 ``clk_rx`` periods (160 ns)
     - the stream FIFO's write side
   * - ``rst_mem_n``
     - 8 ``clk_mem`` periods (128 ns)
     - the AXI write master, and on the core side the count of outstanding
       bursts and the burst FIFOs' contents. ``STATUS.axi_error`` is kept
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` periods (320 ns)
     - the ring node's outstanding read

``rst_rx_n`` is the stream interface's reset and should reset the network
receiver's transmit side too. ``rst_mem_n`` is ARESETn of the AXI write
port and must also reset the DRAM controller's write port, so that no burst
stays open across it. ``rst_cfg_n`` leaves the configuration as it is, and
``rst_core_n`` clears it. Each domain leaves reset at its own third edge
after the pin rises. Note that the ports are only judged by the testbench
once every reset has been released, so at power-up the chip should release
all four before it starts traffic.

Register ring
-------------

The block is node 10 on the ring. It forwards every packet one ``clk_cfg``
cycle later, and the ring master must resend any packet for node 10 that
comes back without its done bit, reads included, because a read's data
returns in a later pass of the same packet.

``CONFIG[7:0]`` reads version 3. The wall controller's driver reads and
clears the AXI error flag with one read of ``ERROR_RC`` (0x06), so a set
bit means an error since the last read of 0x06 or core reset. A reset of
the DRAM controller's write port (``rst_mem_n``) keeps the flag.

Scan
----

Mode ``shift`` holds ``scan_en`` and ``scan_mode`` high and runs every
clock at 20 MHz. ``scan_mode`` hands every flop's reset to the reset pins,
which the tester holds inactive while it shifts. Chain i runs from
``scan_in[i]`` to ``scan_out[i]`` and never mixes clocks.

.. list-table:: Scan chains (the flow's stitching report and ``make check-scan``, release runs of release 2.1's standard layout)
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
   * - 0 to 4
     - ``clk_core``
     - 2,268, 2,268, 2,267, 2,268, 2,268
   * - 5
     - ``clk_rx``
     - 1,229
   * - 6
     - ``clk_mem``
     - 268
   * - 7
     - ``clk_cfg``
     - 258

All 13,094 functional flops are on a chain, and the 117 spare flops are
left out, since they capture nothing. The parser's two new flops make the
first and last ``clk_core`` chains one longer than in release 2.0. ``make check-scan`` shifted a pattern through each of the eight
chains on the layout's netlist at both grades. Capture was not
simulated.

Power and supply
----------------

.. list-table:: Power at tt (release runs of release 2.1's standard layout)
   :header-rows: 1

   * - case
     - standard cells at 90 / 78.75 MHz (mW)
     - memories at 90 / 78.75 MHz (mW, estimate)
     - run
   * - full load, the workload run
     - 102.4 / 89.9
     - 44.9 / 39.3
     - ``make check-power`` in the release runs
   * - idle, no slice bound and the stream quiet
     - 4.11 / 3.85
     - 0.16 / 0.16
     - ``make check-power`` in the release runs
   * - workload, as sign-off computes it
     - 96.3 / 84.7
     - 115.4 / 110.1
     - sign-off ``power`` (211.7 / 194.8 mW in all)

Idle standard-cell power is 4.0% of full load at 90 MHz and 4.3% at
78.75 MHz (release 2.0: 4.4%). The 78.75 MHz figures come from the power
ratio check rerun on the release run's clone build, after the run itself
was stopped during that check. The memories' figures rest on their typical-only view and are
estimates. Sign-off adds the 8 mW per memory that the sign-off limits state
(``power.macro_mw``) to what the view gives, so the two runs give them 44.9
and 115.4 mW at 90 MHz. The chip's supply should allow for the larger.

The grid has met1 rails, met4 straps (1.6 um) and met5 straps (3.2 um),
both at a 120 um pitch, and joins each memory's met4 ring. It is fed
through the block pins, which are the met5 straps themselves, 21 for
``VPWR`` and 24 for ``VGND``. Sign-off's static IR drop in the release
runs, with 8 mW for each active memory, is 3.17 mV on ``VPWR`` and 3.21 mV
on ``VGND`` at 90 MHz (2.97 and 3.06 mV at 78.75 MHz). That is under 0.18%
of 1.8 V on each rail (sign-off ``ir``, an estimate
because of the memories' view). The 3% allowed on each rail is shared
between the levels, so this leaves about 2.8% for the chip's grid down to
these straps.

Compact outline
---------------

The compact outline (``views/compact/``) has the same ports, registers,
clocks, resets, ring, scan chains and spare-cell plan as the standard one.
Its release 2.1 layout (final DEF SHA-256 4f1a5132...) serves both
grades and is signed off at both (SIGNOFF PASS in release runs in clean
clones at c273a2a, run record "Release 2.1"). It misses two of the specification's clock targets: ``clk_core`` arrives up to
3.678 ns after the pin at ss (target 3.5 ns), with 0.618 ns of skew (target
0.6 ns). A chip that balances its display engine to
the block's ``clk_core`` insertion should take the compact outline's clock
table below, not the standard one's.

Each interface keeps its edge and its order along the edge, at places
scaled to the smaller die from the standard plan (``flow/pins_compact.txt``):

.. list-table:: Pin placement of the compact outline (``flow/pins_compact.txt``, checked on the routed layout by ``make check-floorplan-final OUTLINE=compact``)
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place along the edge (um)
   * - ``s_axis_*``
     - west
     - met3
     - y 652 to 1,005
   * - ``m_axi_*`` (but ``m_axi_bresp[0]`` at y 21)
     - east
     - met3
     - y 682 to 1,203
   * - ``clk_core``
     - south
     - met2
     - x 1,389 (the middle of the edge)
   * - ``clk_cfg``, ``rst_cfg_n``, ``ring_*``, ``scan_en``, ``scan_out[7:0]``
     - south
     - met2
     - x 1,353 to 1,538
   * - ``clk_rx``, ``rst_rx_n``, ``scan_mode``
     - south
     - met2
     - x 25, 140 and 118
   * - ``clk_mem``, ``rst_mem_n``
     - south
     - met2
     - x 2,680 and 2,105
   * - ``rst_core_n``
     - south
     - met2
     - x 1,512
   * - ``scan_in[2:0]``, ``scan_in[7:3]``
     - south
     - met2
     - x 20 to 22, and 2,751 to 2,758

The clock and port tables come from ``make risks OUTLINE=compact`` on a
build of the same layout (DEF 4f1a5132, the one that the release runs
rebuilt byte for byte), with the sign-off command's parasitics of it, at
the 90 MHz grade. The release runs' trunk report gives the same clock
arrivals.

.. list-table:: Clock insertion in ns (``make risks``, compact layout of release 2.1, DEF 4f1a5132, 90 MHz grade)
   :header-rows: 1

   * - clock
     - period (ns)
     - ss earliest / mean / latest
     - tt earliest / mean / latest
     - ff earliest / mean / latest
   * - ``clk_core``
     - 11.111
     - 3.024 / 3.354 / 3.679
     - 1.665 / 1.847 / 2.061
     - 1.085 / 1.218 / 1.359
   * - ``clk_rx``
     - 20.0
     - 1.961 / 2.206 / 2.401
     - 1.071 / 1.207 / 1.312
     - 0.708 / 0.798 / 0.873
   * - ``clk_mem``
     - 16.0
     - 1.382 / 1.466 / 1.555
     - 0.782 / 0.834 / 0.891
     - 0.518 / 0.558 / 0.600
   * - ``clk_cfg``
     - 40.0
     - 1.461 / 1.565 / 1.681
     - 0.791 / 0.855 / 0.926
     - 0.520 / 0.563 / 0.612

.. list-table:: Port budgets and slack in ns (``make risks``, compact layout of release 2.1, DEF 4f1a5132, 90 MHz grade)
   :header-rows: 1

   * - ports
     - clock
     - budget
     - timed against
     - setup, ss
     - hold, ss
     - hold, ff
   * - ``s_axis_*`` inputs
     - ``clk_rx``
     - input delay 9.0
     - clock pin
     - 4.378
     - 1.242
     - 0.351
   * - ``s_axis_tready``
     - ``clk_rx``
     - output delay 9.0
     - clock pin
     - 6.476
     - 3.255
     - 1.134
   * - ``m_axi_*`` inputs
     - ``clk_mem``
     - input delay 8.8
     - clock pin
     - 2.329
     - 1.135
     - 0.266
   * - ``m_axi_*`` outputs
     - ``clk_mem``
     - output delay 8.0
     - clock pin
     - 4.150
     - 2.267
     - 0.790
   * - ``ring_in_*``
     - ``clk_cfg``
     - input delay 16.0
     - mean arrival
     - 14.747
     - 0.658
     - 0.161
   * - ``ring_out_*``
     - ``clk_cfg``
     - output delay 16.0
     - mean arrival
     - 19.849
     - 0.730
     - 0.199
   * - ``rst_*_n``
     - own domain
     - input delay 0, at most 10.0 to every first stage
     - clock pin
     - 5.461
     - not timed
     - not timed

.. list-table:: Power at tt (release runs of release 2.1's compact layout)
   :header-rows: 1

   * - case
     - standard cells at 90 / 78.75 MHz (mW)
     - memories at 90 / 78.75 MHz (mW, estimate)
     - run
   * - full load, the workload run
     - 104.3 / 91.5
     - 44.9 / 39.3
     - ``make check-power`` in the release runs
   * - idle, no slice bound and the stream quiet
     - 4.04 / 3.78
     - 0.16 / 0.16
     - ``make check-power`` in the release runs
   * - workload, as sign-off computes it
     - 98.7 / 86.8
     - 115.4 / 110.1
     - sign-off ``power`` (214.1 / 196.9 mW in all)

Idle standard-cell power is 3.9% of full load at 90 MHz and 4.1% at
78.75 MHz. Sign-off's static IR drop on the worst rail is 0.182% (3.27 mV)
at 90 MHz and 0.173% (3.12 mV) at 78.75 MHz, estimates for the memories'
view, as in the standard outline.

Limits of the views
-------------------

* The memory macro has a typical Liberty view only, for timing and for
  power. The constraints derate it by 10% at every corner, and every figure
  that depends on it (line-store read slack, memory power, IR drop) is an
  estimate.
* The block decodes a reduced form of DSC 1.2 that the specification
  defines bit for bit. Its bitstream is therefore its own, and conformance
  with VESA's reference model is untested. The encoder that feeds it must
  produce that form, and the project's Python model is its reference.

Earlier releases
----------------

Release 1.3 was a new layout of the same RTL with release 1.2's register
change written in, on release 1.1's outline, pin edges and grid, and it
added the spare cells. Release 1.2 was a 50-cell functional ECO on the
release 1.1 layout. Every release before 2.0 is rebuilt from its own commit
(``doc/releases.rst``).

Release 1.4 was the release 1.3 layout with a metal-only change that made
the AXI error flag clearable (specification, section Clearable AXI error
flag). The change was wired from spare gates alone. No cell was added,
removed, moved or resized, and met5 and via4 were untouched, so the
outline, pins, grid, clock tree and scan chains are those of release 1.3.
The change added no port and left the first and last registers of every
port path as they were, but release 1.4's pin and port figures were not
measured again on the changed block.
The gates that it used are no longer spare, and its release record lists
them. Release 2.0 builds the same logic from its RTL in new layouts, with
the ports and registers of release 1.4. Release 2.1 repairs three faults of
that logic in new layouts of both outlines, with the same ports, registers
and pins (interface, section Earlier releases).

.. list-table:: Hand-off views of release 1.4 against release 1.3
   :header-rows: 1

   * - view
     - release 1.4
   * - LEF
     - unchanged
   * - SDC of both modes at both grades
     - unchanged
   * - Liberty models at ss, tt and ff
     - renewed from the changed block
   * - netlists, parasitics, DEF and GDS
     - renewed from the changed block

At the ports and registers, release 1.3 differs from the current block
only as below. The registers of older releases are listed in the interface
document, section Earlier releases.

.. list-table:: Register behaviour of release 1.3
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4 and later
   * - ``CONFIG[7:0]``
     - version 2
     - version 3
   * - 0x06
     - unmapped, reads 0
     - ``ERROR_RC``: bit 4 returns ``STATUS.axi_error``, and the read
       clears it
   * - ``STATUS.axi_error`` at ``rst_mem_n`` alone
     - cleared
     - kept

On release 1.3 a memory error reported before a reset of the DRAM
controller's write port reads 0 after that reset. The flag then means an
error since the last core or memory-port reset, and only those resets
clear it. A driver that serves several releases should read
``CONFIG[7:0]`` first and use 0x06 only on version 3, because on version 2
it reads 0 and would hide every error.
