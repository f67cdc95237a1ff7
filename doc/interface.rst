Degu-DSCD interface
===================

Degu-DSCD takes compressed slices on a 128-bit AXI4-Stream from the network
receiver, decodes them in up to two slice decoders, scales each source and
writes the scaled windows into a frame buffer through a 128-bit AXI4 write
master. It is configured through registers on the chip's register ring.
This document gives everything that a testbench sees at the ports and
registers. The coding rules that make the pixels are in the Degu-DSCD
specification, section Coding, and the Python model in ``model/`` gives
every decoded pixel and every frame-buffer byte. It describes release
2.1, which repairs three faults of releases 1.4 and 2.0 and changes nothing
else at the ports or registers. What earlier releases did differently is
listed in Earlier releases at the end.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - 78.75 MHz (12.698 ns), chip clock generator, decoders and registers
   * - ``clk_rx``
     - in
     - 50 MHz (20 ns), from the network receiver with the stream
   * - ``clk_mem``
     - in
     - 62.5 MHz (16 ns), from the DRAM controller with the write master
   * - ``clk_cfg``
     - in
     - 25 MHz (40 ns), register ring
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_mem_n``, ``rst_cfg_n``
     - in
     - asynchronous, active low, one for each clock

The clocks are mutually asynchronous and every clock must run while its
reset pin is low. Each reset pin is synchronized in its own domain. The
internal reset asserts at the (D + 1)-th rising edge of the domain's clock
after the pin falls and releases at the third rising edge after the pin
rises. D is 12 for ``clk_core``, 6 for ``clk_rx`` and ``clk_mem`` and 4 for
``clk_cfg``. Each domain also sees its own pin at its second edge and then
stops its halves of the crossings. Every neighbouring domain sees the pin
through a flag that asserts at its own k-th edge and releases at its third
edge after the pin rises, with k from the specification's reset timing
table (3 in ``clk_rx``, 4 in ``clk_mem`` and 2 in ``clk_cfg`` for
``rst_core_n``; 7 and 6 in ``clk_core`` for ``rst_rx_n`` and ``rst_mem_n``).

.. list-table:: Minimum reset length
   :header-rows: 1

   * - pin
     - minimum low time
   * - ``rst_core_n``
     - 16 ``clk_core`` periods (203.2 ns)
   * - ``rst_rx_n``
     - 8 ``clk_rx`` periods (160 ns)
   * - ``rst_mem_n``
     - 8 ``clk_mem`` periods (128 ns)
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` periods (320 ns)

The resets may be asserted alone or together, in any order. What each one
does at the ports is given with each interface below and summed up in
Resets at the ports. ``scan_mode`` high bypasses every synchronizer and
flag, so the reset pins then act directly.

Stream input
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``s_axis_tdata[127:0]``
     - in
     - four 32-bit words, word k in bits 32k+31 to 32k
   * - ``s_axis_tkeep[15:0]``
     - in
     - byte enables, four set bits for each present word
   * - ``s_axis_tvalid``
     - in
     - beat valid
   * - ``s_axis_tready``
     - out
     - beat taken on a rising ``clk_rx`` edge with both high
   * - ``s_axis_tlast``
     - in
     - last beat of a chunk
   * - ``s_axis_tid[3:0]``
     - in
     - source number, constant within a packet
   * - ``s_axis_tuser[0]``
     - in
     - on the first beat, first chunk of a picture

The port is timed with 9.0 ns of input delay and 9.0 ns of output delay on
``s_axis_tready``, against the ``clk_rx`` pin.

Chunk framing
~~~~~~~~~~~~~

Each packet carries one chunk, the compressed data of one line of one
slice. ``tkeep`` is all ones except on the last beat, whose present words
are contiguous from word 0 and may be none (``tkeep`` 0). The first word is
the header. Packets must not be interleaved. Every beat of a packet comes
before the first beat of the next, because the parser follows ``tlast``
alone.

.. list-table:: Chunk header
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - ``y_words``, Y segment length in words
   * - 17:9
     - ``co_words``, Co segment length in words
   * - 26:18
     - ``cg_words``, Cg segment length in words
   * - 27
     - ``column``, slice column (0 or 1)
   * - 31:28
     - ``line_tag``, line number modulo 16

The Y, Co and Cg segments follow the header in that order. The declared
payload is ``y_words + co_words + cg_words`` and must be at most 480 words.
Segments of zero words are legal. Every ``s_axis_tuser[0]`` packet starts a
picture in the decoder it reaches. Each slice column of a source has its own
first chunk, so a two-column source sends two chunks with ``tuser`` set for
each picture.

Steering and errors
~~~~~~~~~~~~~~~~~~~

Chunks are taken one at a time, in arrival order. A chunk goes to the
decoder whose ``BIND`` is enabled with the chunk's ``tid`` and header
``column`` (decoder 0 when both are), as ``BIND`` reads when the header is
taken. The parser treats each packet as follows.

.. list-table::
   :header-rows: 1

   * - packet
     - outcome
     - ``STATUS_DROPS``
   * - no decoder bound to (``tid``, ``column``)
     - dropped whole
     - drops + 1
   * - declared payload over 480 words
     - dropped whole
     - drops + 1
   * - shorter than declared
     - completed with zero words and decoded
     - drops + 1
   * - longer than declared (a present word after the declared payload)
     - extra words dropped, chunk decoded
     - drops + 1
   * - exactly the declared words, then a last beat with ``tkeep`` 0
     - decoded
     - unchanged
   * - ``line_tag`` not 0 on a first chunk, or not the previous tag of that
       decoder plus one (modulo 16)
     - decoded as it is
     - tag errors + 1

The decoder numbers its lines by the chunks it receives, counting from the
first chunk of the picture, and never by the tag. A dropped chunk therefore
moves every later line of that picture up by one. The previous tag is that of
the last chunk that reached the decoder, so a chunk dropped whole leaves it
unchanged, and one wrong tag is also counted on the next chunk unless that
one starts a picture.

Back-pressure
~~~~~~~~~~~~~

``s_axis_tready`` is low while the 8-entry stream FIFO is full. The parser
writes one word per ``clk_core`` cycle into the rate buffer of the chunk's
decoder and waits while that buffer holds 512 words or the decoder's four
descriptors are in use. Because chunks pass one at a time, a decoder that
is behind holds up chunks for the other decoder too.

AXI4 write master
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - address handshake
   * - ``m_axi_awaddr[31:0]``
     - out
     - burst start, a multiple of 16
   * - ``m_axi_awlen[7:0]``
     - out
     - beats minus one, 0 to 15
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - data handshake
   * - ``m_axi_wdata[127:0]``
     - out
     - byte k of the beat in bits 8k+7 to 8k
   * - ``m_axi_wstrb[15:0]``
     - out
     - byte strobes
   * - ``m_axi_wlast``
     - out
     - last beat of a burst
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - response handshake
   * - ``m_axi_bresp[1:0]``
     - in
     - any value is accepted, 2 (SLVERR) and 3 (DECERR) set ``STATUS.axi_error``

Bursts are INCR with 16-byte beats and one ID. AWSIZE (4) and AWBURST
(INCR) are the interface defaults and have no ports, and there are no read
channels. The outputs come from flops and are timed with 8.0 ns of output
delay and 8.8 ns of input delay against the ``clk_mem`` pin.

Frame-buffer format
~~~~~~~~~~~~~~~~~~~

A decoder's scaled window is packed RGB888, 3 bytes per pixel with red at
the lowest address. Scaled line n of a window starts at byte
``WBASE + n * WSTRIDE`` and holds ``floor(width / h)`` pixels. Scaled line n
comes from decoded line ``n * v``, and each pixel is the rounded average
``(sum + h / 2) >> log2(h)`` of ``h`` decoded pixels per colour.

A line goes out in bursts that end at every 256-byte address boundary and
at the line's end, so a burst has up to 16 beats and never crosses a 4 KB
boundary. Every beat has all strobes set except the line's last beat, whose
strobes cover only the line's own bytes. For example, a window of 25 pixels
per line (75 bytes) at a 256-byte aligned base is written as one burst of
five beats per line, the last with strobes ``0x07ff``. A line of 640 pixels
(1,920 bytes) starting at offset 0x80 of a 256-byte block is written as one
burst of 8 beats, seven of 16 and one of 8.

``WBASE`` and ``WSTRIDE`` are multiples of 16, so the two slice columns of a
source sit side by side in one frame-buffer line: at 2 x 2, column 1's
``WBASE`` is column 0's plus 1,920.

Order
~~~~~

A burst's W beats may go out once its address is offered
(``m_axi_awvalid``), before the slave takes it, and they follow the previous
burst's beats, so the W channel keeps the order of the AW channel. A slave
may take every beat of a burst before its address. The address of the next
burst may be issued before the previous burst's response. Within one
decoder, bursts go out in line order and in address order within a line.
Between the two decoders the order of bursts is free.

``STATUS[15:8]`` counts bursts queued for the write master (up to four wait
in its command FIFO) and not yet answered. Bursts that the master finishes
after a core reset are not counted.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ring_in_valid``
     - in
     - packet present
   * - ``ring_in_data[47:0]``
     - in
     - packet
   * - ``ring_out_valid``
     - out
     - packet present, one ``clk_cfg`` cycle after ``ring_in_valid``
   * - ``ring_out_data[47:0]``
     - out
     - packet, passed on or changed by this node

The ring ports are timed with 16 ns of input and output delay. The ring has
no back-pressure. The node's number is 10.

.. list-table:: Ring packet
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - data (write data, or read data in a reply)
   * - 39:32
     - register address
   * - 40
     - reserved, 0
   * - 41
     - write (1) or read (0)
   * - 45:42
     - node number
   * - 46
     - reply, set with read data
   * - 47
     - done

Every packet leaves one ``clk_cfg`` cycle after it arrives. A packet for
another node, or one with ``done`` already set, leaves unchanged. A packet
for node 10 with ``done`` clear is handled as follows.

.. list-table::
   :header-rows: 1

   * - packet
     - condition
     - packet leaves
   * - write
     - request FIFO has room, neither the node nor the core in reset
     - with ``done`` set, and the write is queued
   * - write
     - otherwise
     - unchanged, and the master sends it again
   * - read
     - no read outstanding, request FIFO has room, neither side in reset
     - unchanged, and the read is queued and becomes outstanding
   * - read
     - same address as the outstanding read, data returned
     - with ``done`` and ``reply`` set and the data in bits 31:0, and the
       read is no longer outstanding
   * - read
     - any other case
     - unchanged

The master sees a write as complete when it comes back with ``done``, and a
read when it comes back with ``reply``. Until then it keeps sending the same
packet. Requests reach the registers in the order the node takes them, so a
read taken after a write returns the written value. A reply carries the
register's value at the time the read reached the registers, which may be a
few ``clk_core`` cycles after the node took it.

Registers
---------

All registers are 32 bits on ``clk_core``, cleared by ``rst_core_n`` and
kept through the other resets. Reserved bits read as 0, unmapped addresses
read as 0, and writes to read-only or unmapped addresses are ignored.
Decoder d has its block at ``0x10 + 0x10 * d`` (0x10 and 0x20 as built).
``CONFIG[7:0]`` reads version 3, by which software tells this block from
earlier releases (see Earlier releases).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x44534344
   * - 0x01
     - ``CONFIG``
     - RO
     - 7:0 version (3), 15:8 ``DECODER_COUNT``
   * - 0x02
     - ``STATUS``
     - RO
     - 0 parser clock on, 1 output clock on, 3:2 decoder clocks on, 4
       ``axi_error``, 15:8 outstanding bursts (see Order). ``axi_error`` is
       sticky, cleared by ``rst_core_n`` and by a read of 0x06, and kept
       through ``rst_mem_n``, ``rst_rx_n`` and ``rst_cfg_n``
   * - 0x03
     - ``STATUS_DROPS``
     - RO
     - 15:0 dropped or repaired chunks, 31:16 line-tag errors, each
       saturating at 65,535. A read clears nothing.
   * - 0x04
     - ``WAKE``
     - RO
     - 7:0 and 15:8, largest wake-up delay of decoders 0 and 1 in
       ``clk_core`` cycles, from the first rate-buffer write of an idle
       decoder to its first clock
   * - 0x05
     - ``STATUS_DROPS_RC``
     - RC
     - the fields of ``STATUS_DROPS``, and the read zeroes both counts
   * - 0x06
     - ``ERROR_RC``
     - RC
     - 4 ``axi_error``, other bits 0, and the read clears the flag
   * - +0x0
     - ``BIND``
     - RW
     - 0 enable, 4:1 source, 5 slice column
   * - +0x1
     - ``SLICE``
     - RW
     - 10:0 width in pixels (3 to 1280)
   * - +0x2
     - ``RATE``
     - RW
     - 5:0 target bits per group, 11:8 initial qp
   * - +0x3
     - ``SCALE``
     - RW
     - 0 horizontal factor (0 for 2, 1 for 4), 1 vertical factor
   * - +0x4
     - ``WBASE``
     - RW
     - 31:4 window base byte address, 3:0 read as 0
   * - +0x5
     - ``WSTRIDE``
     - RW
     - 23:4 scaled line stride in bytes, 3:0 read as 0
   * - +0x6
     - ``LINES``
     - RO
     - 15:0 lines decoded in the current picture, 31:16 pictures started

Every regional clock is off in an idle block (nothing bound, the stream
quiet, no burst outstanding), so ``STATUS[3:0]`` reads 0. The registers and
the ring stay reachable because they run on the ungated clock. A decoder's
clock runs by the fourth ``clk_core`` edge after the first rate-buffer write
of a chunk for it, and ``WAKE`` must never read more than 4.

Status counts
~~~~~~~~~~~~~

The two counts of ``STATUS_DROPS`` follow the parser's table in Steering
and errors. Each stops at 65,535, so a field that reads 65,535 means at
least that many. ``rst_core_n`` clears them, and that reset also clears
every binding.

A read of ``STATUS_DROPS_RC`` (0x05) returns both counts as
they stand in the ``clk_core`` cycle in which the read is performed, and
zeroes them in that same cycle. A driver that reads 0x05 from time to time
therefore gets the errors counted since its previous read, and the sum of
its reads is the number of errors, unless a field reached 65,535 in
between. An error counted in the cycle of the clear is not in the reply,
and its field reads 1 afterwards, so the next read reports it. For
example, with 7 drops counted, a read of 0x05 performed in the cycle of
the eighth drop returns 7, and the next read returns 1 plus the drops
after it. Writes to 0x03 and 0x05 are ignored, so no write clears a count.

A read of ``STATUS_DROPS`` (0x03) never clears, so a diagnostic tool can
watch the counts without taking them from the driver. Every read of 0x05
takes the counts away from any other reader, so one driver should own it.

AXI error flag
~~~~~~~~~~~~~~

``STATUS.axi_error`` is set by a write response with ``m_axi_bresp[1]``
high (SLVERR or DECERR) and stays set until it is cleared.

A read of ``ERROR_RC`` (0x06) returns the flag in bit 4 as it stands in
the ``clk_core`` cycle in which the read is performed, and clears it in
that same cycle. The other bits read 0, and writes to 0x02 and
0x06 are ignored, so no write clears the flag. An error that reaches the
flag in the cycle of the clear wins. The flag stays set, the reply leaves
that error out, and the next read of 0x06 returns it. A driver that reads
0x06 from time to time therefore finds every error in the first read
performed after that error has set the flag, and never loses one.

An error reaches the flag some time after its response. The response
handshake is registered at a ``clk_mem`` edge, the error pulse rises at the
next one, and the flag is set at the third ``clk_core`` edge that follows
(two synchronizer stages and the flag). A response with an error taken up
to 54.1 ns before the read at 78.75 MHz (49.3 ns at 90 MHz) can therefore be
missing from the reply and set the flag after the clear. For example, a
SLVERR taken 20 ns before a read of 0x06 that finds the flag clear is not
in that reply, which reads 0, and the next read returns 1.

The synchronized error lasts one or two ``clk_core`` cycles. When it lasts
two and a read is performed in the cycle after the flag was set, that read
returns 1 and the flag stays set, so the next read returns 1 for the same
error. A set bit means at least one error since about the previous read of
0x06, and one error can be reported twice.

A read of ``STATUS`` (0x02) never clears the flag, so a diagnostic tool
can watch it without taking it from the driver. Every read of 0x06 takes
the flag away from any other reader, so one driver should own it.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - test mode, bypasses the reset synchronizers and flags
   * - ``scan_in[7:0]``
     - in
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - chain outputs

In function mode ``scan_en`` and ``scan_mode`` are low and ``scan_in`` is
ignored. In shift mode both are high and every clock runs at 50 ns. A chain
never mixes clock domains.

Where requests meet
-------------------

This section lists every place where two requests can meet on one address
or resource, with the outcome or a statement that the order is free.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - rate buffer of a decoder
     - parser write on port 0, decoder read on port 1
     - never the same address. The parser writes only words that the
       decoder has freed (fewer than 512 held), and the decoder reads only
       words already written and not yet freed. Words of a chunk are freed
       when its line is decoded.
   * - line store of a lane
     - write of the current line, read of the previous line
     - never the same address. The read runs at least five groups ahead of
       the write, or past the line's last group, and an RTL assertion checks
       this.
   * - window buffer, port 0
     - packed writes of both scaler lanes
     - one word per cycle, round robin. The order between lanes is free,
       and each lane owns 256 words.
   * - window buffer, both ports
     - lane write, burst read
     - never the same address. A lane writes only words already read out,
       and the burst reader reads only complete beats.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - full or empty
     - one side in reset
   * - stream FIFO, ``clk_rx`` to ``clk_core`` (8 beats)
     - ``s_axis_tready`` low while full, parser waits while empty
     - both halves restart empty. Beats in the FIFO are lost.
   * - ring requests, ``clk_cfg`` to ``clk_core`` (4)
     - packets for node 10 pass unmarked while full
     - both halves restart empty. Queued requests are lost, even writes
       whose packet already left with ``done``.
   * - ring responses, ``clk_core`` to ``clk_cfg`` (4)
     - never full, with one read outstanding
     - both halves restart empty. The outstanding read is forgotten and
       the master's next retry starts it again.
   * - burst commands and data, ``clk_core`` to ``clk_mem`` (4 commands, 8
       beats)
     - the writer waits while full
     - both halves restart empty. See Resets at the ports for the bursts.
   * - completion count, ``clk_mem`` to ``clk_core``
     - not applicable
     - the count restarts at zero on both sides.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - stream
     - AXI
     - ring and registers
   * - ``rst_core_n`` alone
     - ``s_axis_tready`` falls at the third ``clk_rx`` edge after the pin
       falls and stays low until the fourth ``clk_rx`` edge after it rises.
       Beats taken after the pin falls are lost.
     - every burst whose address was offered is finished, taken by the
       slave or not, with zero strobes on beats whose data was lost, and its
       response is discarded. No new burst starts until they are complete.
     - every register is cleared and every binding is off. From the node's
       third ``clk_cfg`` edge after the pin falls, packets for node 10 pass
       unmarked while the core is in reset (a write taken at the second edge
       is cleared with the registers). An outstanding read is forgotten.
   * - ``rst_rx_n`` alone
     - ``s_axis_tready`` is low from the second ``clk_rx`` edge after the pin
       falls until the fourth edge after it rises. The receiver shares this
       reset and sends nothing meanwhile. Only the beats still in the
       stream FIFO are lost. The parser finishes the beat that it holds,
       and a chunk whose remaining words were still in the FIFO is completed
       with zero words up to its declared length and counted as a drop. A
       chunk whose declared words the parser had all taken from the FIFO is
       whole. A cut chunk is never continued with beats of a later packet.
     - unchanged
     - unchanged
   * - ``rst_mem_n`` alone
     - unchanged
     - the pin is ARESETn of the DRAM controller's write port too, so no
       burst stays open. ``m_axi_awvalid``, ``m_axi_wvalid`` and
       ``m_axi_bready`` fall as soon as the pin falls. The valids stay low
       until the second ``clk_mem`` edge after the pin rises, and
       ``m_axi_bready`` rises at the fifth. Every burst queued for the
       write master until the ``clk_core`` flag asserts is lost unless the
       port took it whole (address and every beat) before the pin fell.
       At most eight bursts are lost: three held by the master (one waiting
       on ``m_axi_wready`` for its last beat, one whose address was taken
       and one offered), four in the full command FIFO, and one that the
       writer queues in the room left by a command that the master still
       takes after the pin falls. The outstanding count drops to zero.
       Later lines are written in full.
     - unchanged. ``STATUS.axi_error`` is kept, with every error whose
       response was taken before the pin fell
   * - ``rst_cfg_n`` alone
     - unchanged
     - unchanged
     - the node's request state is cleared and the configuration is kept.
       The pass-through register has no reset, so packets for other nodes
       always leave one cycle later, and it forwards at the latest from the
       first ``clk_cfg`` edge after the pin rises. Packets for node 10 pass
       unmarked from the node's third ``clk_cfg`` edge after the pin falls
       (a packet at the second edge may still be taken) until its internal
       reset releases. The ring FIFOs are not cleared by this reset, so a
       write taken before the node stopped is still performed, and read
       data for the forgotten read is discarded. A read of 0x05 or 0x06
       lost this way has still cleared the counts or the flag (see Status
       counts and their clear, and AXI error flag and its clear).

A packet for node 10 in the first cycles after a reset either passes
unmarked or is taken, and it is never lost. A ring write that left with
``done`` before a core reset took hold is cleared by the reset like every
other register value. A ring reset alone loses no write that left with ``done``.

Status counts and their clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a read of 0x05 and the ring master's retries of it
     - the node queues the read once and answers every retry from the
       outstanding read, so the read reaches the registers exactly once and
       the counts are cleared once. The reply carries the counts that this
       clear removed.
   * - a read of 0x05 and a ring reset (``rst_cfg_n``) before its reply
       leaves the node
     - a read that the node has taken is still performed, because a ring
       reset clears neither ring FIFO, so the counts are zeroed. Its reply
       is discarded, and the master's retry starts a new read that returns
       only the errors counted after the clear. The counts of the first
       read are lost, and nothing at the ring marks the loss.
   * - a read of 0x05 and a core reset (``rst_core_n``)
     - the reset zeroes the counts itself and forgets the outstanding read.
       The retry returns the errors counted since the reset.
   * - a clear and an error in one ``clk_core`` cycle
     - the error is counted after the clear. The reply leaves it out, the
       field reads 1, and the next read of 0x03 or 0x05 includes it.
   * - a clear and a saturated field
     - the field restarts from 0, or from 1 with an error in the same
       cycle.
   * - reads of 0x03 and of 0x05
     - performed one at a time in the order the node takes them, since the
       node holds one read outstanding. A read of 0x03 returns the counts
       since the last read of 0x05 or the last core reset, and clears
       nothing.
   * - a write to 0x03 or 0x05 and the counts
     - the write is ignored and both counts are unchanged.

AXI error flag and its clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a read of 0x06 and the ring master's retries of it
     - the node queues the read once and answers every retry from the
       outstanding read, so the flag is cleared once. The reply carries
       the flag as it stood before that clear.
   * - a read of 0x06 and a ring reset (``rst_cfg_n``) before its reply
       leaves the node
     - the read that the node has taken is still performed and clears the
       flag. Its reply is discarded, and the master's retry starts a new
       read that returns only errors after the clear. An error reported by
       the lost reply is lost, and nothing at the ring marks the loss.
   * - a read of 0x06 and a core reset (``rst_core_n``)
     - the reset clears the flag itself and forgets the outstanding read.
       The retry returns the errors since the reset.
   * - a clear and an error reaching the flag in one ``clk_core`` cycle
     - the error wins. The reply leaves it out, the flag stays set, and the
       next read of 0x02 or 0x06 returns it.
   * - a clear and an error in the synchronizer (response taken up to
       54.1 ns before the read, 49.3 ns at 90 MHz)
     - the reply may leave the error out. The flag is set after the clear,
       and the next read returns it.
   * - a clear in the cycle after the flag was set, with the synchronized
       error two cycles long
     - the reply returns 1 and the flag stays set, so the next read
       returns the same error again.
   * - reads of 0x02 and of 0x06
     - performed one at a time in the order the node takes them, since the
       node holds one read outstanding. A read of 0x02 clears nothing.
   * - reads of 0x05 and of 0x06
     - each clears only its own counts or flag.
   * - a write to 0x02 or 0x06
     - ignored, and the flag is unchanged.
   * - an error and a memory-port reset (``rst_mem_n``)
     - the flag is kept through the reset with every error whose response
       was taken before the pin fell. The port gives no response while its
       reset is low.

Configuration during a picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``BIND`` applies from the next chunk header that the parser takes. A
decoder takes ``SLICE``, ``RATE``, ``SCALE``, ``WBASE`` and ``WSTRIDE`` when
it starts a picture, that is when it takes a chunk with ``tuser`` set, so a
write during a picture applies from the next one. After ``rst_core_n``, the
first chunk that reaches a decoder starts a picture as if its ``tuser`` were
set. A write that meets the start of a picture applies either to that
picture or to the next, and which one is free.

Rebinding a decoder in the middle of a picture does not restart it. Later
chunks of the old source are dropped, and chunks of the new source without
``tuser`` are decoded as the next lines of the current picture, with their
tags checked. The next chunk with ``tuser`` restarts the decoder at line 0
with a cleared history, ``qp = RATE.init_qp`` and fullness 0. A picture
that never receives all its lines (for example after a rebind or a dropped
chunk) leaves the decoder at its last line, and the next first chunk
restarts it the same way.

Earlier releases
----------------

The ports and their timing budgets are those of release 1.3. Release 1.4
made the AXI error flag clearable as a metal-only change of the release 1.3
layout, and release 2.0 builds the same logic from its RTL. Releases 1.4,
2.0 and 2.1 read version 3. Every release before 2.1 differs from this
document in three ways:

* The write master waits for ``m_axi_awready`` before it asserts
  ``m_axi_wvalid`` for a burst, so a slave that takes an address only with
  its data never gets a burst.
* At ``rst_rx_n`` the parser drops the beat that it holds, so a whole chunk
  held while it waits for a descriptor, or still being unpacked, is lost or
  zero-filled and counted as a drop.
* A packet whose last beat carries no word after exactly its declared words
  counts as a drop.

Software tells the earlier releases apart by ``CONFIG[7:0]``, and their
registers differ as follows.

.. list-table::
   :header-rows: 1

   * - version
     - releases
     - registers against version 3
   * - 1
     - 1.0, 1.1
     - as version 2, without ``STATUS_DROPS_RC``, so 0x05 reads 0 as well
   * - 2
     - 1.2, 1.3
     - 0x06 is unmapped, reads 0 and clears nothing, and ``rst_mem_n``
       alone clears ``STATUS.axi_error``
   * - 3
     - 1.4, 2.0, 2.1
     - the current block

In release 1.3 only a reset clears the flag: ``rst_core_n``, or
``rst_mem_n`` alone. A memory-port reset clears it at the sixth
``clk_core`` edge after the pin falls (63.5 to 88.9 ns after the fall at
78.75 MHz, 55.6 to 77.8 ns at 90 MHz), and it reads 0 after the reset,
although every other register is kept. The flag there means an error since
the last core or memory-port reset. A driver that serves several releases
should read ``CONFIG[7:0]`` first and use 0x06 only on version 3, because on
version 2 it reads 0 and would hide every error.
