The known risks, measured on the signed-off layout
==================================================

The released layout
-------------------

On the release layout (built by commit 135ed0b, whose clock taps have the
finer driver steps of ``runs/clock_insertion.rst`` and whose ECO split two
trunk drivers, ``runs/eco.rst``), with the parasitics that sign-off
extracted from it, ``make risks`` gives the figures below
(whole report in ``runs/excerpts/risks.txt``). The regional gates see their
clock at 0.410 ns (early, ss), and the registers that launch their enables
are clocked at 3.27 to 3.37 ns, so each enable gives up 2.86 to 2.96 ns.

.. list-table:: Risks at ss on three layouts (ns)
   :header-rows: 1

   * - figure
     - layout of cf8083e
     - layout of 6211e88
     - release layout (135ed0b)
   * - output gate enable, worst slack
     - 1.207
     - 2.833
     - 2.071
   * - decoder 0 gate enable
     - 2.218
     - 3.864
     - 3.161
   * - decoder 1 gate enable
     - 3.067
     - 3.827
     - 3.103
   * - parser gate enable
     - 3.536
     - 2.818
     - 2.260
   * - given up by the leaf launch
     - 3.05 to 3.14
     - 2.69 to 2.97
     - 2.86 to 2.96
   * - into the reconstruction loop registers
     - 0.914
     - 0.557
     - 1.294
   * - loop registers to loop registers
     - 1.190
     - 0.994
     - 1.318
   * - history select into the lanes
     - 3.825
     - 3.988
     - 3.946
   * - line-store half-cycle reads (estimate, typical-only view)
     - 3.943
     - 3.940
     - 3.887
   * - met2 / met3 use, colour history of decoder 0 (%)
     - 94.1 / 94.4
     - 93.0 / 94.6
     - 92.9 / 94.6
   * - met2 / met3 use, whole core (%)
     - 61.3 / 59.0
     - 61.1 / 58.5
     - 61.1 / 58.4

The enables lost 0.5 to 0.8 ns against the layout of 6211e88. The core
reset synchronizer, which launches the worst enable path of every gate, is
now clocked 0.2 ns later (3.310 against 3.106 ns), because its tap is
padded closer to the latest sink. The rest of the loss lies in the paths'
own delay and was not traced further. Every enable still has more than
2 ns in hand.

The worst enable path of every gate still starts at the core's reset
synchronizer. The rest of this record describes the first run, on the
layout of cf8083e.


The requirements name four risks: the regional gate enables, which launch
at the leaves and lose most of the clock tree's delay before any logic; the
reconstruction loop with the history select; the half-cycle line-store
reads; and met2 and met3 crowding around the colour history and where the
stream fans out to the two decoders. ``make risks`` measures each of them
on a routed layout, with sign-off's parasitics for the timing and the
flow's global-route database for the routing. The same run also measures
the clock insertion at every corner, the port slack and the pin placement
that the integration notes quote.

The run
-------

At commit 8313119, and again at 546e6f5 (which added the pasted tables and
gave the same report), on the layout of commit cf8083e, the build of the
``make signoff`` run that gave SIGNOFF PASS (``runs/closing_signoff.rst``)::

    make risks THREADS=2 FLOW_DIR=/var/cache/clean2-build/flow \
        SIGNOFF_PARASITICS=/var/cache/clean2-build/signoff/dscd/parasitics

It takes about 45 s on two cores: one layout-tool session for each of ss,
tt and ff on the routed DEF and sign-off's SPEF of that corner, in mode
func, and one on the global-route database. The whole report is in
``runs/excerpts/risks_cf8083e.txt``. The run also writes the clock insertion and
port tables of the integration notes as reStructuredText
(``integration_tables.rst``), and the tables in the notes are that file
unchanged.

The timing sessions agree with sign-off where they overlap. The worst path
into the loop registers (0.914 ns, from ``g_decoder[1].u_slice_decoder.qr_vector[0]``
to ``u_color_history.entry[1][17]``) is the worst setup path of sign-off's
func ss report, start, end and slack alike. The latest clk_core arrival at
ss (3.507 ns) equals the trunk report's, and the mean arrivals at the
registers are within 1 ps of sign-off's ``clock_arrival`` figures (3.211
against 3.210 ns for clk_core at ss). The trunk report, timed by
OpenROAD rather than the layout tool, gives the latest clk_rx arrival at
ss as 2.387 ns where this run gives 2.389 ns; the 2 ps were not traced.

Regional gate enables
---------------------

Each gate's clock pin sees the clock at 0.297 ns (early, ss), while the
registers that drive its enable are clocked at 3.35 to 3.44 ns (late). The
enable therefore loses 3.05 to 3.14 ns of the 12.698 ns period before it
leaves its register, more than the 2.5 ns that the requirements expected,
because every tap was padded up to the latest sink. All four enables still
meet setup with at least 1.2 ns:

.. list-table:: Worst enable path of each gate, ss
   :header-rows: 1

   * - gate
     - slack (ns)
     - launched by
     - from its own region (ns)
     - launched by
     - given up (ns)
   * - decoder 0
     - 2.218
     - core reset synchronizer
     - 3.419
     - ``u_substream_demux.desc_read_pointer[2]``
     - 3.139
   * - decoder 1
     - 3.067
     - core reset synchronizer
     - 3.955
     - ``u_substream_demux.desc_read_pointer[0]``
     - 3.100
   * - output
     - 1.207
     - core reset synchronizer
     - 1.879
     - ``u_scaler.g_lane[0].u_lane.head_valid``
     - 3.049
   * - parser
     - 3.536
     - core reset synchronizer
     - 4.586
     - ``u_stream_fifo.read_gray[1]``
     - 3.099

The worst enable of every gate comes from the ``in_reset`` term, which the
ungated branch launches from ``u_reset_core.synced_n``. That register is
padded like the leaves (3.386 ns), so it gives up 3.089 ns too. The output
gate is the tightest, since its enable ORs every decoder's enable with the
scaler and writer flags and crosses the middle band from the east end.

Reconstruction loop and line-store reads
----------------------------------------

.. list-table:: Decoder paths at ss
   :header-rows: 1

   * - paths
     - decoder 0 (ns)
     - decoder 1 (ns)
   * - every clk_core path into the lanes and the colour history
     - 1.190
     - 0.914
   * - loop registers back to loop registers
     - 1.190
     - 1.369
   * - history select into the lanes (``left``)
     - 3.825
     - 4.172
   * - line-store read, worst of three macros (estimate)
     - 3.943
     - 3.956
   * - line-store read address (estimate)
     - 8.314
     - 8.518

The loop closes with 0.914 ns to spare. Its worst paths end in the colour
history's move-to-front update, not in the history select, which has
nearly 4 ns left. The line-store read has half a period (6.349 ns) from the
macro's falling edge to the register beside it and uses about 2.4 ns of
it. These slacks rest on the memory's typical-only view with a 10% derate,
so they are estimates.

Routing at global route
-----------------------

The global-route database keeps, for each cell of about 6.9 um and each
layer, the tracks and the tracks taken. The taken count includes the share
that the flow holds back on each layer (a free cell reads exactly 9 of 20
met1 tracks at the 45% adjustment), so use near 100% means the tracks that
the router may take are all taken. Cells over macros are left out.

.. list-table:: met2 and met3 use at global route
   :header-rows: 1

   * - region
     - met2 use
     - met2 cells over
     - met3 use
     - met3 cells over
   * - whole core
     - 61.3%
     - 252
     - 59.0%
     - 662
   * - colour history, decoder 0
     - 94.1%
     - 171
     - 94.4%
     - 227
   * - colour history, decoder 1
     - 89.5%
     - 28
     - 90.4%
     - 71
   * - stream FIFO and parser
     - 74.4%
     - 6
     - 80.1%
     - 281
   * - rate buffer 0 to decoder 0
     - 69.1%
     - 0
     - 71.2%
     - 157
   * - rate buffer 1 to decoder 1
     - 63.4%
     - 2
     - 76.2%
     - 16

The colour history is the crowded place, as expected. Decoder 0's history
(about 450 x 330 um under the north line stores) holds 171 of the core's
252 met2 cells over capacity. In this floorplan the 128-bit stream does not
itself fan out to the decoder regions: the parser narrows it to 32-bit
rate-buffer writes in the west strip, and each decoder reads its own rate
buffer. The crowding of that path is in the 40 um channel between the two
rate buffers, where the parser's writes to both pass: the core's worst
cells are at its west end, at (190, 1314) um with 18 of 15 met2 tracks
taken, and along it, with 13 of 10 met3 tracks taken. The flow's congestion report agrees on the places (313
of its 946 horizontal entries lie in decoder 0's history box and 417 in the
stream box). Detailed routing cleared all of it: sign-off found no router
violation and no DRC marker on this layout.

Seen failing
------------

``make risks`` with ``SIGNOFF_PARASITICS`` pointing at an empty folder
stopped before any session with "sign-off's ss parasitics ... are missing
or older than the layout" and exit status 2 from make. Given the routed
DEF in place of the global-route database, the congestion session failed
(the tool refused the file as a database) and the script stopped with
"the session ... failed" and exit status 1. A dump that does not end in its
closing line, a missing region or a missing port group also stops it.

Limits of this run
------------------

* The risk paths are timed at ss only, as the risks are stated; tt and ff
  give the clock insertion and the hold slack.
* Synthesis keeps hierarchical names on registers only, so each region's
  box is drawn around its registers and macros (2% cut at each side), not
  around its combinational cells.
* The database's track counts are read as they stand. That the taken count
  includes the held-back share was inferred from the free cells, not from
  the tool's documentation.
* The global-route figures are those of the flow's last incremental route,
  after repair, and not those of a fresh global route.
* ``m_axi_bresp[0]`` is not read by the logic (an error is flagged on
  ``bresp[1]`` alone), and its pin sits at y = 21 um on the east edge, away
  from the other AXI pins. The integration notes say so.
* No entry went into ``runs/runs.csv``, whose rows are layout runs.
