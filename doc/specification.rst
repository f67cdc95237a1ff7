Degu-DSCD specification
=======================

Degu-DSCD decodes compressed video slices arriving on a 128-bit AXI4-Stream,
scales each decoded source down by 2 or 4 in each direction, and writes the
scaled windows into a frame buffer through a 128-bit AXI4 write master. It is
one flat sky130hd block (top module ``dscd``) with ``DECODER_COUNT`` slice
decoders (1 or 2, 2 as built) and nine ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. Release 2.1 lays the block out in two outlines, the standard
outline of this specification and a compact derivative (see Compact
outline). Each layout serves two speed grades of ``clk_core``, 78.75 MHz and
90 MHz, each at ss, 1.60 V, 100 C. The logic is that of release 1.4 with
three faults repaired, and what earlier releases did differently is listed
in Earlier releases.

The coding tools follow DSC 1.2 (VESA Display Stream Compression Standard,
version 1.2, sections 6.3 to 6.8) in a reduced form that is defined exactly
below. The bitstream is therefore this block's own, and conformance with
VESA's reference model is untested here. The project's Python model
(``model/``) is the reference for every bit and every frame-buffer write.

Data flow
---------

The network receiver drives the stream into the west edge on ``clk_rx``.
Each packet is one chunk, the compressed data of one line of one slice. The
stream FIFO carries the beats to ``clk_core``, where the chunk parser checks
each chunk header, finds the decoder bound to the chunk's source and slice
column, pushes a chunk descriptor to that decoder, and writes the payload
words into the decoder's rate buffer. Chunks for no bound decoder are dropped.

Each slice decoder reads one chunk at a time, decodes one group of three
pixels per clock, and passes RGB pixels to its lane of the scaler. The scaler
averages 2 or 4 pixels horizontally and keeps every 2nd or 4th line. The
mosaic writer packs the scaled pixels at 24 bits into the window buffer and
issues bursts of up to 16 beats, which cross to ``clk_mem`` and leave through
the AXI write master on the east edge. Configuration registers are reached
through the register ring on ``clk_cfg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period (ns)
     - source
   * - ``clk_core``
     - 78.75 or 90 MHz
     - 12.698 or 11.111
     - chip clock generator
   * - ``clk_rx``
     - 50 MHz
     - 20.0
     - network receiver, with the stream
   * - ``clk_mem``
     - 62.5 MHz
     - 16.0
     - DRAM controller, with the write master
   * - ``clk_cfg``
     - 25 MHz
     - 40.0
     - register ring

The four clocks are mutually asynchronous. Each domain has an active-low
reset pin. Every clock must run while its reset pin is low.

Each reset pin is sampled by its own domain like any other asynchronous
input, so every internal reset and every flag changes on its own clock's
edge, and no live logic changes between edges. A one-sided reset of domain
A goes through three steps, timed so that they never overlap:

1. Stop. A's own two-flop synchronizer of its pin (``reset_seen``) asserts at
   A's second edge, at the latest 3 T(A) after the pin falls. From then on
   A's halves of its crossings neither push nor pop.
2. Close. Each neighbour B samples A's pin through a flag that asserts at
   B's k-th edge, at the earliest (k - 1) T(B) after the pin falls, which is
   after step 1. While the flag is asserted, B's half of the crossing holds
   its pointers and synchronizer stages at their reset values, and B takes
   no transfer that would depend on A.
3. Reset. A's internal reset asserts at A's (D + 1)-th edge, at the earliest
   D T(A) after the pin falls, which is after every neighbour's flag has
   asserted (at the latest (k + 1) T(B)). Only then do A's pointers move.

On release, A's internal reset falls at A's third edge after the pin rises
and each flag at the neighbour's third edge. The halves then restart from
zero together, since a half held at reset only samples pointers that count
up from zero.

.. list-table:: Reset timing (edges of the clock named in each column)
   :header-rows: 1

   * - reset
     - D (own clock)
     - k in clk_core
     - k in clk_rx
     - k in clk_mem
     - k in clk_cfg
   * - ``rst_core_n``
     - 12
     - n/a
     - 3
     - 4
     - 2
   * - ``rst_rx_n``
     - 6
     - 7
     - n/a
     - n/a
     - n/a
   * - ``rst_mem_n``
     - 6
     - 6
     - n/a
     - n/a
     - n/a
   * - ``rst_cfg_n``
     - 4
     - none
     - n/a
     - n/a
     - n/a

For example, ``rst_rx_n`` stops the stream FIFO's write half by 60 ns, the
core flag asserts between 76.2 and 101.6 ns at 78.75 MHz, and the ``clk_rx``
pointers are reset no earlier than 120 ns. The ring FIFOs have no flag for
``rst_cfg_n`` because a ring reset alone does not clear them.

The counts hold at both speed grades of ``clk_core``. The table below gives
each step's window after the pin falls, in ns, with the faster grade's
figures in the same row where they differ. Each row's close window must
start after its stop and end before its reset.

.. list-table:: Reset windows after the pin falls (ns, 78.75 / 90 MHz)
   :header-rows: 1

   * - reset
     - stop, by
     - close, in clk_core
     - close, in clk_rx
     - close, in clk_mem
     - close, in clk_cfg
     - reset, from
   * - ``rst_core_n``
     - 38.1 / 33.3
     - n/a
     - 40 to 80
     - 48 to 80
     - 40 to 120
     - 152.4 / 133.3
   * - ``rst_rx_n``
     - 60
     - 76.2 to 101.6 / 66.7 to 88.9
     - n/a
     - n/a
     - n/a
     - 120
   * - ``rst_mem_n``
     - 48
     - 63.5 to 88.9 / 55.6 to 77.8
     - n/a
     - n/a
     - n/a
     - 96

With the earlier counts (k = 6 for ``rst_rx_n`` and 5 for ``rst_mem_n``)
the core's flags could assert at 55.6 and 44.4 ns at 90 MHz, before the
``clk_rx`` and ``clk_mem`` halves had stopped. One more edge on each flag
removes that overlap, and both flags still assert before the own resets at
either grade.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_core_n``
     - 16 ``clk_core`` periods (203.2 ns at 78.75 MHz, 177.8 ns at 90 MHz)
   * - ``rst_rx_n``
     - 8 ``clk_rx`` periods (160 ns)
   * - ``rst_mem_n``
     - 8 ``clk_mem`` periods (128 ns)
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` periods (320 ns)

Each length covers D + 2 own edges and k + 1 edges of every neighbour.

With ``scan_mode`` high, every reset synchronizer and flag is bypassed and
the reset pins act directly.

What each reset alone does:

* ``rst_core_n`` clears the configuration registers (all bindings off), the
  parser, the decoders, the scaler and the mosaic writer. ``s_axis_tready``
  falls at the third ``clk_rx`` edge after the pin falls, as the ``clk_rx``
  flag asserts. The ring node passes every packet on unmarked while the core
  is in reset, so the ring master retries it. An accepted read whose data
  has not been delivered is forgotten and its retry starts it again. The
  write master finishes every burst whose address it has offered, taken by
  the slave or not, with zero strobes on beats whose data was lost, discards
  the responses of those bursts, and takes no new command until they are
  complete.
* ``rst_rx_n`` is the stream interface's reset, shared with the receiver. It
  clears the stream FIFO's write side. ``s_axis_tready`` is low while the
  ``clk_rx`` internal reset or the core flag is asserted, and changes only on
  ``clk_rx`` edges. Only the beats still in the stream FIFO are lost. The
  parser finishes the beat that it holds, with any header in it. If the core
  flag asserts while a packet is open (its last beat not yet taken), the
  beat last taken from the FIFO ends the packet, and the chunk's words that
  would have come from the FIFO are replaced with zero words up to its
  declared length, so the decoder's framing holds. That chunk counts one
  drop. A chunk whose declared words have all been taken is whole and counts
  none. The parser keeps the cut until the held beat is used up, so a cut
  chunk never continues with beats of a later packet.
* ``rst_mem_n`` is the AXI interface reset (ARESETn) and resets the DRAM
  controller's write port with the master, so no burst stays open across
  it. As AXI4 requires, AWVALID and WVALID fall as soon as the pin falls,
  and BREADY falls with them. Their flops are cleared by a conventional
  reset synchronizer (asynchronous assert, release at the second edge),
  while the crossing halves follow the delayed internal reset. The core side
  drops its count of outstanding bursts and the burst FIFOs' contents.
  Frame-buffer writes in flight are lost.
  ``STATUS.axi_error`` is kept (see Clearable AXI error flag).
* ``rst_cfg_n`` stops the ring node taking packets from its third
  ``clk_cfg`` edge after the pin falls (a packet at the second edge may
  still be taken), and clears its outstanding read. The configuration is
  kept. The two ring FIFOs are not cleared by a ring reset,
  because only ``rst_core_n`` restarts their ``clk_cfg`` halves, so a write
  taken before the node stopped is still performed, and read data that
  arrives for a forgotten read is discarded. A read of ``STATUS_DROPS_RC``
  or ``ERROR_RC`` lost this way has still cleared the counts or the flag
  (see Registers). The node's
  pass-through register has no reset and forwards from the first
  ``clk_cfg`` edge after the pin rises.

Modes
-----

Mode ``func`` runs the four clocks at their own periods with ``scan_en`` and
``scan_mode`` low. Mode ``shift`` has ``scan_en`` and ``scan_mode`` high and
every clock at 50 ns. ``scan_en`` drives the test enable of every clock
gate. Scan chains never mix clock domains.

Chunk framing
-------------

A chunk is one AXI4-Stream packet (ended by ``tlast``). ``s_axis_tid`` is the
source (0 to 15) and ``s_axis_tuser[0]`` on the packet's first beat marks the
first chunk of a picture. Each beat carries up to four 32-bit words, word k in
``tdata[32k+31:32k]``. A word is present when its four ``tkeep`` bits are
set. ``tkeep`` must be all ones except on the last beat, whose present words
are contiguous from word 0 and may be none (``tkeep`` 0). The first word of
the chunk is its header.

.. list-table:: Chunk header word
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

The payload follows the header: the Y segment, then Co, then Cg. The declared
payload is ``y_words + co_words + cg_words`` words and must be at most 480.

The parser treats chunks as follows:

* A header whose declared payload exceeds 480 words, or that has no bound
  decoder for (``tid``, ``column``), drops the whole packet. The drop counter
  in ``STATUS_DROPS`` counts it.
* A packet shorter than its declared length is completed with zero words. A
  longer one, with a present word after the declared payload, has its extra
  words dropped. Both count as drops too. A last beat without words after
  exactly the declared words leaves the packet whole.
* A ``line_tag`` out of sequence (not the previous tag plus one, or not 0 on
  a picture's first chunk) is counted, and the chunk is decoded as it is.

Coding
------

Colour and groups
~~~~~~~~~~~~~~~~~

Pixels are 8-bit RGB. The encoder converts each pixel to YCoCg-R
(``co = r - b``, ``t = b + (co >>> 1)``, ``cg = g - t``, ``y = t + (cg >>> 1)``)
and codes the components Y (0 to 255), Co' = co + 256 and Cg' = cg + 256
(0 to 511). The decoder's inverse transform takes the reconstructed
components, forms ``co = Co' - 256``, ``cg = Cg' - 256``,
``t = Y - (cg >>> 1)``, ``g = cg + t``, ``b = t - (co >>> 1)``, ``r = co + b``
in signed arithmetic, and clamps r, g and b to 0 to 255.

A slice is ``width`` pixels (3 to 1280) wide. Its height is not
configured: a picture runs from a chunk marked first-of-picture to the next
one, and its lines are numbered in the order their chunks arrive. A
line is ``groups = ceil(width / 3)`` groups of three pixels. Positions past
``width`` in the last group repeat the line's last pixel in the encoder, are
decoded like the others, and are never output.

Each component is a lane. Y has ``max = 255`` and midpoint 128, Co' and Cg'
have ``max = 511`` and midpoint 256.

Quantization and rate control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``qp`` is 0 to 15. The Y lane uses ``ql = qp >> 1`` and the chroma lanes
``ql = (qp + 1) >> 1``. The encoder quantizes a prediction error e as
``q = (e + h) >> ql`` for e >= 0 and ``q = -((-e + h) >> ql)`` otherwise,
with ``h = (1 << ql) >> 1``. The decoder reconstructs
``x = clamp(p + (q << ql), 0, max)``.

At a picture's first line, ``qp`` starts at ``RATE.init_qp`` and
``fullness`` at 0. After every group, with ``bits`` the group's total coded
bits over the three segments and ``target`` from ``RATE.target``:

* ``fullness = clamp(fullness + bits - target, -8192, 8191)``
* ``bucket = clamp((fullness >>> 6) + 4, 0, 7)``
* ``step`` is +1 when ``bits > target + 8``, -1 when ``bits < target - 8``,
  else 0
* ``qp = clamp(qp + step, qp_min[bucket], qp_max[bucket])``

with ``qp_min = 0, 0, 0, 1, 2, 4, 6, 8`` and
``qp_max = 2, 4, 6, 8, 10, 12, 14, 15``. The new ``qp`` applies from the
next group. Rate control state carries over from line to line of a picture.

Prediction
~~~~~~~~~~

For group h (0 to groups - 1) of line y, pixel i (0 to 2) sits at
x = 3h + i. ``up[x]`` is the reconstructed value of the previous line at x.
``a`` is the reconstructed value of pixel 2 of group h - 1; for h = 0 it is
``up[0]`` on lines after the first and the midpoint on the first line.

Median-adaptive prediction (MMAP). On the first line of a picture every
pixel is predicted as ``a``. On later lines, with ``c = up[3h - 1]``
(``up[0]`` for h = 0) and ``b_i = up[3h + i]``:

* ``p0 = clamp(a + b0 - c, min(a, b0), max(a, b0))``
* ``p1 = clamp(a + b1 - c, min(a, b0, b1), max(a, b0, b1))``
* ``p2 = clamp(a + b2 - c, min(a, b0, b1, b2), max(a, b0, b1, b2))``

Block prediction (BP) with vector v (3 to 10) predicts pixel i as the
reconstructed value at x - v on the same line. Positions before the line's
start read as the midpoint.

Indexed colour history (ICH). Each decoder keeps a history of 32 whole
pixels (Y, Co', Cg'), all set to (0, 256, 256) at the start of each
picture. An ICH group gives each pixel an index: the Y segment carries the
index of pixel 0, Co of pixel 1 and Cg of pixel 2. The history is updated
after every group:

* in an ICH group, pixel 0 takes entry ``idx0`` and that entry moves to the
  front (entries 0 to idx0 - 1 move down one place); pixel 1 then takes entry
  ``idx1`` of the updated history and moves it to the front; pixel 2 the
  same with ``idx2``
* in any other group, the reconstructed pixels 0, 1 and 2 are pushed to the
  front in that order (pixel 2 ends at entry 0), and entries 29 to 31 fall out

Group coding (DSU-VLC)
~~~~~~~~~~~~~~~~~~~~~~

Each segment is read as a bit string, most significant bit of each word
first. Bits past the end of a segment read as 0. The Y unit of a group
starts with its mode:

.. list-table::
   :header-rows: 1

   * - code
     - mode
   * - ``0``
     - MMAP
   * - ``10`` then 3 bits k
     - BP with v = 3 + k
   * - ``11``
     - ICH

In MMAP and BP groups each unit (Y after its mode, Co, Cg) holds a size
prefix and then three residuals of ``size`` bits each in two's complement,
pixel 0 first (no bits when size is 0). The size is coded against the lane's
predicted size ``ps``, which is the previous MMAP or BP group's size in that
lane, and 0 at the start of each line. With ``d = size - ps``, the prefix is
``z`` ones and a zero, where ``z = 2d - 1`` for d > 0 and ``z = -2d``
otherwise. Sizes are at most 9 for Y and 10 for chroma. A prefix that gives
a size outside 0 to that maximum is clamped to the range, and the clamped
size is the one read and predicted from. A prefix holds at most 18 ones in
Y and 20 in Co and Cg. The bit after that many ones ends it, whatever its
value. In ICH groups each
unit holds a 5-bit index, and ``ps`` is unchanged.

The encoder picks for each lane the smallest size that holds all three
quantized residuals, chooses ICH when every pixel of the group is found
exactly in the history, else BP when its total bits are fewer than MMAP's
(h >= 4 only), else MMAP. A test case can name groups that the encoder
codes in BP with a given vector whatever their cost, among them groups 1 to
3, whose vectors can reach before the line's start. The decoder takes any
mode in any group.

Line stores and the read-to-write distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has one 512 x 32 line store. Word h holds the lane's three
reconstructed values of group h of the line just decoded (Y in bits 23:0,
chroma in bits 26:0, pixel 0 in the low bits). A line of 1,280 pixels uses
427 words. Group h needs ``up[3h - 1]`` to ``up[3h + 2]``, that is words
h - 1 and h. The read port runs ahead of the write port: while group h is
written, the read address is at least h + 5, or past the line's last group.
The two ports never use one address in the same cycle. An RTL assertion
checks this.

Rate buffer and decoder start
-----------------------------

Each decoder's rate buffer is a 512-word circular buffer. The parser writes
the payload words of a chunk in order and pushes a descriptor (segment
lengths, start address, first-of-picture flag) into the decoder's
descriptor FIFO (4 entries) when it takes the header. The decoder reads the
three segments of its current chunk through one read port, frees the
chunk's words when the line is decoded, and starts the next line from the
next descriptor. The parser writes a word only while fewer than 512 words
are held. A descriptor with the first-of-picture flag restarts the
decoder's picture: line 0, ``qp = RATE.init_qp``, ``fullness = 0``, a
cleared history, and the picture registers latched afresh.

Scaler and mosaic writer
------------------------

The scaler has one lane for each decoder. A lane keeps lines whose number is
a multiple of ``v`` (2 or 4) and drops the others. In a kept line it averages
each run of ``h`` (2 or 4) pixels, per colour, as
``(sum + h / 2) >> log2(h)``. The scaled line is ``floor(width / h)`` pixels
wide and the leftover pixels are dropped.

Scaled pixels are packed RGB888 (byte 0 red, byte 1 green, byte 2 blue),
four pixels in three words, in both the window buffer and the frame buffer.
Scaled line n of a lane starts at byte address ``WBASE + n * WSTRIDE``, where
both registers are multiples of 16, so two slice columns of one source can
sit side by side (at 2 x 2, column 1 starts 1,920 bytes after column 0). A
line is written in bursts of up to 16 beats (256 bytes) that end at every
256-byte address boundary, so no burst crosses a 4 KB boundary. A line's last
beat has strobes only on its own bytes. Each lane owns 256 words of the window buffer.

AXI4 write master
-----------------

INCR bursts of 16-byte beats (AWSIZE 4 and AWBURST INCR are the interface
defaults and have no ports), one ID, no read channels. Bursts stay in
order. A burst's length is queued as its address is loaded into the AW
register, so its W beats may go out once the address is offered, before the
slave takes it, and they follow the previous burst's beats. A slave may
take every beat of a burst before its address. The master accepts any BRESP
and sets ``STATUS.axi_error`` for SLVERR or DECERR (see Clearable AXI error
flag).

Register ring
-------------

``ring_in_data`` and ``ring_out_data`` are 48 bits wide. The node's number
is 10.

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

``ring_out`` is ``ring_in`` one ``clk_cfg`` cycle later, except when the node
takes the packet. A packet with ``ring_in_valid`` high, this node's number
and ``done`` clear is for this node:

* A write is taken when the request FIFO (4 entries) has room and neither
  the node nor the core is in reset. The packet leaves with ``done`` set.
  Otherwise it leaves unchanged and the ring master sends it again.
* A read is started when no read is outstanding, the request FIFO has room
  and neither side is in reset. It leaves unchanged. When a read for the
  same address arrives again and its data has come back, it leaves with
  ``done`` and ``reply`` set and the data in bits 31:0, and the read is no
  longer outstanding. Any other read leaves unchanged while one is
  outstanding.

Requests reach the registers in the order the node takes them. Writes take
effect in that order. A read that the node takes reaches the registers
exactly once, because its retries are answered from the outstanding read and
never queued again.

Registers
---------

All registers are 32 bits, on ``clk_core``, cleared by ``rst_core_n``.
Reserved bits read as 0, unmapped addresses read as 0 and ignore writes.
Decoder d (0 or 1) has its block at ``0x10 + 0x10 * d``.

Earlier releases differ at 0x01, 0x02, 0x05 and 0x06 (see Earlier
releases).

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
     - 0 parser clock on, 1 output clock on, 3:2 decoder clocks on,
       4 ``axi_error``, 7:5 reserved, 15:8 outstanding bursts.
       ``axi_error`` is sticky, cleared by ``rst_core_n`` and by a read of
       0x06, and kept through ``rst_mem_n``, ``rst_rx_n`` and ``rst_cfg_n``
   * - 0x03
     - ``STATUS_DROPS``
     - RO
     - 15:0 dropped or repaired chunks, 31:16 chunks with an out-of-sequence
       line tag (both saturate at 65,535). A read clears nothing.
   * - 0x04
     - ``WAKE``
     - RO
     - 7:0 and 15:8, the largest wake-up delay seen for decoders 0 and 1, in
       ``clk_core`` cycles from the first rate-buffer write of an idle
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
     - 10:0 width in pixels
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
     - 31:4 window base address; 3:0 read as 0
   * - +0x5
     - ``WSTRIDE``
     - RW
     - 23:4 scaled line stride in bytes; 3:0 read as 0
   * - +0x6
     - ``LINES``
     - RO
     - 15:0 lines decoded since the picture started, 31:16 pictures started

``BIND`` applies from the next chunk header. The decoder, its scaler lane
and its window take ``SLICE``, ``RATE``, ``SCALE``, ``WBASE`` and
``WSTRIDE`` at the start of each picture, so a write during a picture applies
from the next one.

Read-to-clear status counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two counts of ``STATUS_DROPS`` stop at 65,535. A controller that runs
for weeks on a lossy network would saturate them, and only ``rst_core_n``,
which also unbinds every source, would bring them back. A read of
``STATUS_DROPS_RC`` therefore returns the counts as they stand in the
``clk_core`` cycle in which the read is performed and zeroes both in that
cycle. An error counted in the same cycle is counted after the clear, so
its field reads 1 at the next read. Writes to 0x03 and 0x05 are ignored.
The counts read from 0x05 add up to every drop and tag error, unless a
field saturated between two reads. Reads of ``STATUS_DROPS`` stay
non-destructive, for diagnostics alongside the driver.

We made the clear part of the read rather than a write-one-to-clear. A clear
written after the read reaches the registers at least one ring slot (40 ns)
later, and every error counted in between would be cleared without ever being
read. A driver that clears by writing back the value it read would also clear
only some bits. With one clear bit per field, for example, writing back
0x00050006 clears the tag count and leaves the six drops to be reported
again.

The read-to-clear depends on each read reaching the registers exactly once,
which the ring node guarantees (see Register ring). A reply can still be lost
when ``rst_cfg_n`` falls after the node has taken the read and before the
reply has left. The read is performed anyway, since a ring reset clears
neither ring FIFO. Its data is discarded, and the counts that it cleared are
lost. A core reset clears the counts itself.

The clear is decoded from the captured read (``access_address`` 0x05, not a
write) in ``config_registers``. Each count keeps its own leaf clock gate,
enabled by an error while the count is below 65,535 or by the clear, and no
register is added.

Clearable AXI error flag
~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.axi_error`` is set by a write response with SLVERR or DECERR and
then stays set. A flag that only a reset clears would hide every error
after the first, and the wall controller's software could not tell a new
memory fault from an old one. A read of ``ERROR_RC`` (0x06) therefore
returns the flag in bit 4 and clears it in the ``clk_core`` cycle in which
the read is performed. An error that reaches the flag in that same cycle
wins, so the flag stays set and the next read returns it. The other bits
of 0x06 read 0 and writes to it are ignored. ``STATUS`` keeps a plain read
of the flag for diagnostics.

Read and clear are one access for the same reason as at 0x05. With a
write-one-to-clear, software would read ``STATUS``, see bit 4 and then write
the clear. The reply and the write take at least two ring passes, and an
error that reaches the flag in between would be cleared without any read
returning it. A read of 0x06 reaches the registers exactly once, but as at
0x05 its reply can be lost to a ring reset after the read was performed.
The flag is then cleared and no read returns it.

The write master sends the error to ``clk_core`` as a pulse rather than a
level, because a clear on the core side alone would be undone one cycle
later by a synchronized level. Its ``clk_mem`` flop ``error_seen`` is high
for exactly the ``clk_mem`` cycle after a counted response with an error
(``response_seen`` and ``response_error`` registered, the master not
draining and no memory reset seen) and low otherwise. A two-flop
synchronizer (``u_error_sync``) carries it into ``clk_core``, where the
flag's next state is ``error_synced | (axi_error & ~error_clear)``. The
clear (``error_clear``) is decoded in ``config_registers`` from the
captured read (``access_valid``, not ``access_write``, ``access_address``
0x06) in the cycle in which the read is performed, and the read mux
returns the flag in bit 4 for 0x06 and version 3 for 0x01.

The pulse lasts one ``clk_mem`` period (16 ns). That is longer than a
``clk_core`` period at either grade, and the difference is the time left
for the synchronizer's capture window, so at least one ``clk_core`` edge
samples the pulse cleanly.

.. list-table:: Error pulse against the ``clk_core`` period
   :header-rows: 1

   * - grade
     - ``clk_core`` period (ns)
     - pulse less one period (ns)
   * - 78.75 MHz
     - 12.698
     - 3.302
   * - 90 MHz
     - 11.111
     - 4.889

The synchronized pulse is therefore one or two ``clk_core`` cycles long.
Two errors in consecutive ``clk_mem`` cycles keep the level high for 32 ns,
and a clear in either cycle of a two-cycle synchronized pulse leaves the
flag set.

An error passes these edges on its way to the flag:

.. list-table::
   :header-rows: 1

   * - edge
     - what is registered
   * - ``clk_mem`` edge m
     - the response handshake (``response_seen``, ``response_error``)
   * - ``clk_mem`` edge m + 1
     - the pulse, which falls again at m + 2
   * - ``clk_core`` edge c, the first to sample the pulse cleanly
     - first stage of ``u_error_sync``
   * - ``clk_core`` edge c + 1
     - second stage, ``error_synced``
   * - ``clk_core`` edge c + 2
     - ``axi_error``

A read of 0x06 performed in any of the three ``clk_core`` cycles that end at
c, c + 1 and c + 2 does not return this error, and the flag is set at c + 2
after the read's clear, so the next read returns it. The read that ends at
c + 2 is the same-cycle case above. In time, an error whose response was
taken up to one ``clk_mem`` period and three ``clk_core`` periods before the
read (54.1 ns at 78.75 MHz, 49.3 ns at 90 MHz) can be set after it. A read
never loses an error.

The same pulse can also be returned twice. When the synchronized pulse
lasts two cycles and a read is performed in the cycle that ends at c + 3,
it returns the flag set and leaves it set, and the next read returns it
again.
Software should take a set bit at 0x06 as at least one error since about
the previous read, and not as a count.

.. list-table:: The flag at each reset alone
   :header-rows: 1

   * - reset
     - flag
   * - ``rst_core_n``
     - cleared by the core's internal reset
   * - ``rst_mem_n``
     - kept
   * - ``rst_rx_n``
     - kept
   * - ``rst_cfg_n``
     - kept, unless a read of 0x06 whose reply was lost has cleared it

The flag is reset by ``rst_core_int_n`` alone (the write master's
``error_rst_n``). The synchronizer keeps the crossing half's reset and the
pulse flop its own (the ``clk_mem`` reset, or the ``clk_mem`` flag of a core
reset), so a reset of either side holds the pulse low and cannot set the
flag. The DRAM controller's port shares ``rst_mem_n`` and gives no response
while the pin is low. An error response taken before the pin falls sets
the flag by 54.1 ns after the fall (49.3 ns at 90 MHz), before the crossing
half's reset can clear the synchronizer at 63.5 ns (55.6 ns), so it is kept
too.

The clear path starts at the captured request registers and ends at the
flag, both on the ungated ``clk_core``, and has the 11.111 ns period less
0.333 ns of uncertainty at 90 MHz. The flag's reset pin is on the core
reset's tree and has a recovery and removal check at ss and ff.

Clock gating and wake-up
------------------------

clk_core feeds four regional gates in the middle of the core: one for each
decoder, one for the parser (with the stream FIFO's read side) and one for
the scaler and mosaic writer (with the burst FIFOs' write side). The ungated branch clocks
the clock control, the reset synchronizer and flags, the synchronizers that
wake a region, the ring crossing's core end and the register file, whose
registers have leaf gates enabled by their writes.

* Parser gate: on while the parser is inside a chunk, or the synchronized
  stream-FIFO write pointer differs from the read pointer.
* Decoder gate: on while the decoder is busy (a line in progress, output not
  yet taken), or its descriptor FIFO is not empty. The parser pushes the
  descriptor before it writes the chunk's first payload word, so the
  decoder's clock runs by the second core edge after that write.
* Output gate: on while any decoder gate is on, the scaler or writer holds
  data, or a burst is outstanding.

A handshake between regions only completes on an edge where both regions'
clocks run.

Size
----

The decoder count sets the size. One decoder takes at most one group of
three pixels per ``clk_core`` cycle, 236 Mpixel/s, which is below the
241.5 Mpixel/s that a 2560 x 1440 source at 60 Hz needs, so
``DECODER_COUNT`` is 2. The first synthesis (run record "First placement of
the full design") gave these counts.

.. list-table:: Cells by unit after synthesis
   :header-rows: 1

   * - unit
     - copies
     - cells
     - planned
   * - ``slice_decoder``
     - 2
     - 44,256
     - 26,000
   * - ``axi_write_master``
     - 1
     - 2,817
     - 3,000 with the burst FIFOs
   * - ``mosaic_writer`` and ``scaler``
     - 1
     - 4,609
     - 3,000 with the parser
   * - ``stream_fifo``
     - 1
     - 2,088
     - 2,500
   * - ``chunk_parser``
     - 1
     - 1,305
     -
   * - ``ring_node``, ``config_registers``, ``clock_control``
     - 1
     - 1,467
     - 2,500
   * - top level
     - 1
     - 256
     -
   * - total
     -
     - 56,798
     - 37,000

A decoder is about 22,000 cells rather than 13,000. Its colour history alone
is about 4,700 cells (32 whole pixels of 26 bits with three sequential
moves to the front and three 32-to-1 reads), and each substream's 96-bit
funnel shifter about 1,700. A narrower funnel of 84 bits lost a quarter of
the throughput. The block is therefore about 1.6 times the planned size,
inside the limit of twice the plan.

Throughput
~~~~~~~~~~

The parser writes one rate-buffer word per cycle, 315 MB/s of compressed
input at 78.75 MHz, or 315 Mpixel/s at 8 bits per pixel. The window
buffer's write port takes one word per cycle for both lanes together. In a
2 x 2 workload the kept lines of two 1,280-pixel slice columns are 960 words
for every 5,120 decoded pixels, so the port limits the block to
420 Mpixel/s whatever the content. A decoder needs 427 cycles for a dropped
line, and it can decode that line while the other lane's kept words are
still being written, so a line pair can take fewer cycles than the 960 and
427 added. The sustained rate therefore depends on the content and on how
the two columns' chunks fall against each other, and the bench's workload
run measures it (``FIGURE mpixel_s``).

Floorplan
---------

The die is a 1.4:1 rectangle, wide side east to west. Utilization counts
standard cells, taps and macros over the core area, at the floorplan with
the synthesized netlist. With cells C, macros M = 2,560,846 um2 and taps
taking t = 1.64% of the free rows, a starting utilization U gives a core of
(C + M (1 - t)) / (U - t). The frozen core is 3,159.74 x 2,252.16 um
(7.116 mm2) inside a 10 um margin, which at 46% implies C = 637,786 um2. The
642,066 um2 of the first synthesis gives 7.13 mm2 and 3,163.9 um of width,
so it is not the figure that fixed the outline. The south row's clock gap is
at most W - 2,872 um = 287.7 um and 286.6 um on the site grid, centred on the
south edge. This outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - region
     - place
   * - decoder 0
     - north half: its three line stores in a row along the north edge,
       mirrored so that the read port faces south, and its core below them
   * - decoder 1
     - south half: its three line stores along the south edge, two west of
       the clock gap and one east of it, and its core above them
   * - rate buffers
     - west end of the middle band, stacked, decoder 0's above decoder 1's,
       upright (a macro turned by 90 degrees has its met4 supply ring
       parallel to the met5 straps, so the grid cannot reach it)
   * - parser and stream FIFO
     - the strip west of the rate buffers, beside the ``s_axis_*`` pins
   * - scaler, mosaic writer, window buffer, AXI master
     - east end of the middle band, the AXI output flops beside the
       ``m_axi_*`` pins
   * - regional gates
     - a 60 x 30 um cluster in the middle of the core, half-way between the
       two decoders' line stores
   * - clock control, ring node
     - placed freely, near the gates and the ring pins

Pins: ``s_axis_*`` on the west edge, ``m_axi_*`` on the east edge, and the
ring, clocks, resets and scan on the south edge with ``clk_core`` at its
middle. Every macro face with pins keeps a channel of at least 30 um,
channels between macros are at least 40 um, and no row under 14 um is left
beside a macro. Signals route on met1 to met4 only. The grid has met4 and
met5 straps at a 120 um pitch, joins each macro's met4 ring, and is fed from
block pins on met5.

Clock trunk
-----------

``clk_core`` enters at the middle of the south edge. A buffer at the pin
drives a trunk about 1.1 mm north through the clock gap to the cluster of the
four regional gates in the middle of the core, which lies within 70 um of
the centroid of clk_core's registers. Each gate, and one buffer for the
ungated branch, drives clkbuf_16 drivers beside it, each carrying up to four
trunks and 5,000 um of their first wire. A clkbuf_16 loads the gate half as
much as a buf_16, and the trunks from the middle are short enough for it.
From the drivers a trunk of buf_16 runs to every tap. A tap serves at most
500 registers of its region, grouped by place, and the leaf tree below it
is built by the tree builder. With taps of 1,000, one tap of the output
region spanned 1 mm out to the write master's synchronizers, and its tree
came out 0.3 ns later than in another placement of the same sinks. Each SRAM clock pin has a tap of its own
beside the pin, and the leaf clock gates of the register file and the FIFO
entries sit on taps grouped by the delay of the tree behind them.

Every tap is then padded with delay cells, and its driver sized, until its
latest register meets the latest of its clock, never past it, first on
placement estimates and again on the global routes, so that the ungated
branch and the near sinks arrive with the far ones. On the global routes an
SRAM's tap is padded 0.06 ns short, because the last wire into a memory pin
winds round the macro and its routed arrival grows about 0.06 ns more than a
register tap's. A tap's driver is one of buf_16, clkbuf_16, buf_12,
clkbuf_8 and buf_8, and its last delay cell may be a clkbuf_8 or clkbuf_16,
so that a tap moves in steps of about 0.1 ns. Trunk nets are routed at
double width and spacing.
``clk_rx``, ``clk_mem`` and ``clk_cfg`` get trees of the same kind from their
own pins.

.. list-table:: Clock targets, at ss with 5% derates and pessimism removed
   :header-rows: 1

   * - item
     - target
   * - arrival at each regional gate's clock pin
     - 1.0 ns or less
   * - ``clk_core`` insertion at every flop and SRAM clock pin
     - 3.5 ns or less
   * - ``clk_core`` skew over all its sinks
     - 0.6 ns or less
   * - insertion of ``clk_rx``, ``clk_mem``, ``clk_cfg``
     - 3.0 ns or less
   * - skew of ``clk_rx``, ``clk_mem``, ``clk_cfg``
     - 0.5 ns or less

``scripts/trunk_report.py`` measures each of these on the routed and
extracted layout at ss and ff, with each gate's arrival and each region's
insertion and skew, and the run records give its tables.

Spare cells
-----------

Once the block is on silicon, a fix can change only metal and vias, so the
base layers carry spare cells that such a fix wires in. Every layout from
release 1.3 on carries them. A spare group is 13 gates with one tie cell,
placed together and fixed, and chosen for the fixes that a register file, a
gate enable or a datapath control usually needs.

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - count
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 2 each
   * - ``and2_2``, ``or2_2``, ``mux2_2``, ``xor2_2``, ``a21oi_2``,
       ``o21ai_2``, ``buf_4``
     - 1 each
   * - ``conb_1``, whose ``LO`` output ties every input of the group
     - 1

Every gate output is open. A group is named by its place on the spare grid
and each cell by its kind (``spare_5_0_nand2_2_1`` is the second NAND of
the group in column 5, row 0). The flow writes the list of groups with
their places (``build/flow/spare_plan.txt``) and the list of ``dont_touch``
cells read back from the database, because DEF does not carry it.

The groups cover the legal standard-cell area, which is the rows outside
every macro's zone and outside the regional gate cluster. A macro's zone is
the macro grown by the 30 um edge channel, out to the core's edge where less
than 60 um would be left, so no group sits in a macro's halo or channel.
On the frozen floorplan the legal area is A = 3.969 mm2, and 55 groups give
a pitch of p = sqrt(A / 55) = 268.6 um. Two groups sit on the band face of
each line store on the north and south edges, at a quarter and three
quarters of its width, for the store's write pipeline in the edge channel,
which has no legal area of its own. The other 43 start on a square grid of
pitch p and are spread by centroidal relaxation over the legal area.

The distance from a standard cell to the centre of its nearest group is
held to two bars derived from this floorplan.

.. list-table:: Distance bars
   :header-rows: 1

   * - cells
     - bar
     - derivation
   * - outside every macro zone, and every legal site
     - 257.1 um
     - p / sqrt(2) from the far corner of a pitch square, plus p / 4 for
       groups moved off the square grid by the outline and the macros
   * - in a macro zone (the edge channels' write pipelines)
     - 526.6 um
     - the zone's depth from the core edge past the line store, 479.2 um,
       and across, a quarter of the store's width plus the edge channel and
       half a 35 um group, 218.3 um

Spare flops (``dfrtp_1``) are added after the clock tree, so that they never
stretch a leaf cluster. Each one is placed within 30 um of an existing leaf
buffer and joined to that buffer's net, where it adds about 1.7 fF and no
level, before the taps are padded. About 110 are planned: four each on
``clk_rx``, ``clk_mem`` and ``clk_cfg``, and the rest on the ``clk_core``
regions in proportion to their registers, at least eight a region, spread
over each region's leaf buffers. The parser and ungated regions are raised
to eight, so the layout has 117 (33 each for the decoders, 23 for the
output region). Data is tied low and reset inactive by a
tie cell of each flop's own, and the output is open. The flops stay out of
the scan chains, since they capture nothing.

The gates and all tie cells are ``dont_touch``, set after their supplies
are joined, so that no repair step resizes, buffers or removes them. The
spare flops are fixed but not ``dont_touch``, because the tree builder
cannot reconnect a ``dont_touch`` flop's clock pin, and their tied data and
open output give repair nothing to act on. Ties are routed in metal like
any other net, so that a fix can cut them without touching a base layer.

A fix on silicon picks the nearest group, cuts the tie from the inputs that
it needs, and routes the logic's nets to them and from the output, in metal
and vias only. A new register takes a spare flop of the right region, whose
clock is already balanced with its neighbours. The flow stops when the
latest ``clk_core`` sink at global route comes out more than 20 ps later
than release 1.1's 3.380 ns, since that layout reached 3.463 ns at sign-off
from there.

A metal-only fix cannot add an antenna diode, and with met5 and via4
frozen no jumper can go above met4. The longest run into each receiving pin
is therefore derived from its gate area. On met1 to met4 a gate may take
about 400 times its area in side wall while no diffusion is on the net, and
about 2,900 times once a ``_2`` or ``_4`` driver's output diffusion joins on
the same layer. A met3 or met4 run has about 1.6 um2 of side wall per um.

.. list-table:: Longest met3 or met4 run into a spare input
   :header-rows: 1

   * - receiving pin
     - gate area (um2)
     - longest run (um)
     - longest run before the driver's diffusion joins (um)
   * - ``and2_2`` input
     - 0.126
     - about 230
     - about 30
   * - ``mux2_2`` select
     - 0.318
     - about 580
     - about 80

Longer nets are repeated at spare groups on the way (a ``buf_4`` or a pair
of ``inv_2``), ended on large-gate pins, or given unused spare inputs of
the receiving group as extra gate area, and jumpers stay on met1 to met3.
The captured request registers are ``sdfxtp_1`` flops whose outputs are
close to the 0.75 ns slew limit, so a tap takes its literal from an existing
buffer or decode output where one exists.

A changed block is held to the frozen layout built in the same run.
Every clock sink's arrival at ss and ff must be within 15 ps of the frozen
layout's, insertion and skew must meet the clock targets, and ``clk_core``
insertion must stay within 3.45 ns, which keeps 50 ps under the target for
extraction differences. A layer-by-layer XOR of the two GDS may show no
change below mcon, and changes on mcon only at pins of reconnected cells.

Earlier releases
----------------

Release 1.4 made the AXI error flag clearable as a metal-only ECO on
release 1.3's routed layout. Release 2.0 has the same logic in its RTL,
which the equivalence checker proves equal to the ECO netlist. Release 2.1
repairs three faults that every earlier release has: the write master waits
for AWREADY before it asserts WVALID, the parser drops the beat that it
holds at ``rst_rx_n``, and a last beat without words counts as a drop
(see the interface, section Earlier releases). Releases 1.4, 2.0 and 2.1
read version 3 in ``CONFIG[7:0]``. Earlier releases differ in their
registers as follows.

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
     - 0x06 is unmapped and reads 0, and ``rst_mem_n`` alone clears
       ``STATUS.axi_error``
   * - 3
     - 1.4, 2.0, 2.1
     - the current block

In release 1.3 only a reset clears the flag. The write master keeps a
sticky copy of the error in ``clk_mem`` (``error_seen``) and sets the
``clk_core`` flag from its synchronized level. The flag and its
synchronizer are reset by the crossing half's reset, ``burst_core_rst_n`` =
``rst_core_int_n & mem_seen_core_n``. The memory-reset flag
(``u_flag_mem_in_core``, DELAY 5) asserts at the sixth ``clk_core`` edge
after ``rst_mem_n`` falls, between 63.5 and 88.9 ns (55.6 to 77.8 ns at
90 MHz), and clears the flag, although every other register is kept
through this reset. The ``clk_mem`` copy is cleared by the memory domain's
internal reset before the crossing half leaves reset, so the flag stays
clear after the release. ``rst_core_n`` clears the flag, and ``rst_rx_n``
and ``rst_cfg_n`` keep it, as in later releases.

Release 1.4 turned ``error_seen`` into the pulse and kept the flop's name,
so that the equivalence proofs match it on the routed netlist. It moved the
flag's reset pin to the core reset's tree and added no register, and the
scan chains, the clock tree's sinks and the crossings kept their structure.
The change used 12 spare gates in three groups and no spare flop. The
gates were taken from the groups nearest the logic they serve, which is the
register file's decode and read mux, the flag's next state in the
``clk_core`` half of the write master and the pulse in its ``clk_mem``
half. No cell was added, removed, moved or resized, filler included, met5
and via4 stayed as they were, and only the changed nets were routed again.
Each used gate lost ``dont_touch``, its unused inputs stayed tied, and every
other spare stayed as it was. Every new path was checked for hold at ff in
both modes, because a spare gate beside its registers can be faster than
the logic it replaces. The run record "Release 1.4" lists the used spares
by name and function.

Compact outline
---------------

The compact outline is a derivative of the block for controllers whose
floorplan slot is smaller. It lays out the same RTL and the same synthesized
netlist in a die of 24% less area. Its outline is a requirement of its own,
stated in this section, and every other target of this specification holds
for it unchanged. The standard outline stays the block of the requirements,
with its 46% starting utilization, so the compact outline is never read as
that target met or missed. A chip takes the views of one outline or the
other.

Outline requirement
~~~~~~~~~~~~~~~~~~~

The compact outline is fixed from the figures that fixed the standard
outline at RTL freeze, so that it never follows a later netlist. By the rule
of the floorplan, U x core = C + M (1 - t) + t x core, the frozen standard
core holds C + M (1 - t) = 7,116,239 um2 x (0.46 - t) = 3,156,561 um2. At a
starting utilization of 60% the same cells and macros give a core of
3,156,561 / (0.60 - t) = 5.409 mm2. Shaped at 1.4:1 with the standard
outline's margins of 22 sites and 4 rows, it rounds to 721 rows and 5,996
sites.

.. list-table::
   :header-rows: 1

   * - item
     - standard outline
     - compact outline
   * - starting utilization
     - 46%
     - 60%
   * - core (um)
     - 3,159.74 x 2,252.16
     - 2,758.16 x 1,961.12
   * - die (um)
     - 3,179.98 x 2,273.92
     - 2,778.40 x 1,982.88
   * - die area (um2)
     - 7,231,020
     - 5,509,234
   * - aspect ratio
     - 1.398:1
     - 1.401:1

The floorplan check derives the compact core from the standard one by this
rule and fails if the settings differ from it. The synthesized netlist
fills 60.05% of the compact core at the floorplan.

Floorplan
~~~~~~~~~

The standard floorplan does not scale down. Its south row puts two line
stores west of a clock gap centred on the edge, which needs a core at least
2,872 um wide plus the gap, and the compact core is 2,758 um wide. West of
the gap there is room for exactly one store (30 + 683.1 + 40 + 683.1 um
would end at 1,446 um, past the first ring pin at 1,353 um). Vertically the
core holds the two line-store rows with their edge channels and a middle
band of 1,063 um between the rows, which takes two macros stacked with
their channels.

The data still flows west to east. Decoder 1 keeps one line store on each
side of the clock gap and takes its third into the band's east end, low and
beside its core, because the band's west end holds the rate buffers and its
middle the two decoder cores.

.. list-table:: Macros of the compact outline (lower left corner, um)
   :header-rows: 1

   * - macro
     - place
     - orientation
     - reason
   * - decoder 0 line stores Y, Co, Cg
     - (286.58, 1,523.20), (1,047.88, 1,523.20), (1,809.18, 1,523.20)
     - MX
     - north row, centred, read port facing the band
   * - decoder 1 line store Y
     - (639.86, 43.52)
     - R0
     - south row, against the west side of the clock gap
   * - decoder 1 line store Co
     - (1,568.14, 43.52)
     - R0
     - south row, against the east side of the clock gap
   * - decoder 1 line store Cg
     - (1,885.08, 538.56)
     - MY
     - band, east end, low, under the window buffer and 200 um from the
       east edge; read port turned west to the core
   * - rate buffer of decoder 0
     - (190.44, 1,066.24)
     - R0
     - band, west end, on top, reading to the north-east
   * - rate buffer of decoder 1
     - (190.44, 571.20)
     - MX
     - band, west end, below, reading to the south
   * - window buffer
     - (1,885.08, 1,033.60)
     - R0
     - band, east end, above decoder 1's Cg store, 200 um from the east
       edge

No macro is turned by 90 degrees. The clock gap runs from 1,322.96 to
1,568.14 um. It holds ``clk_core`` and the run of south pins around it, the
ring, ``clk_cfg``, the resets of the core and ring and ``scan_en``, from
1,353.1 to 1,538.0 um, with an edge channel on each side. The other south
pins lie under the stores and reach the band through the edge channel.

Channels are at least 30 um at every pin face and at least 40 um between
macros, as in the standard outline, and no row under 14 um is left beside a
macro. Where two pin faces meet, the channel is 78 um: between decoder 0's
stores, whose write buses climb to the north edge, between the two rate
buffers' write ports, between decoder 1's Co store and its Cg store above
it, and between the Cg store and the window buffer. At 78 um the row grid
keeps them within the 80 um under which the floorplan blocks a channel for
global placement, so that logic stays out of them. The edge channels of the
two rows and the gap above 160 um from the edge are blocked the same way,
so that the ring node and the register file stay beside the ring pins in
the gap's lower part and decoder 1's colour history stays out of it. The
half-cycle line-store read is captured at each store's read face, and the
second stage sits in the decoder core.

The Cg store and the window buffer both stand 200 um from the east edge, so
that the strip beside them is the output strip's full width. The AXI
master's beat FIFO (eight entries of 144 registers) stays beside the
``m_axi_*`` pins, nearly all between 682 and 1,202 um up the east edge,
and with the Cg store 100 um from the edge the strip beside it overflowed
at global route. The Cg store then covers the east 366 um of the Co store,
and the channel between them is the floorplan's tightest. It carries the
Co read bus and the Cg write bus, and also the register file's fields, the
scan-enable tree and the clock trunks that leave the gap eastward.

Routing
~~~~~~~

Global route keeps back less of each layer than in the standard outline:
30% of met1 and met2, 20% of met3 and 10% of met4, against 45%, 45%, 35%
and 10%. With the standard outline's values the compact band used 34% of
the adjusted capacity on average, against 21% in the standard outline, and
overflowed along the whole south half of the band rather than in one
place. Signals stay on met1 to met4.

Clock trunk
~~~~~~~~~~~

``clk_core`` enters at the middle of the south edge (1,389.36 um) and the
trunk runs 0.91 mm north through the clock gap to the cluster of regional
gates, a 60 x 30 um box on the vertical middle line from 908.48 to
938.48 um, 70 um below the middle of the band. It is shorter than the
standard outline's 1.1 mm. The cluster is dropped because decoder 1's core
lies against its south read faces, which pulls the centroid of ``clk_core``'s
registers below the band's middle. The centroid lies east of the middle
line as well, because the output units hold about 2,700 ``clk_core``
registers at the east end against about 600 of the parser at the west, and
no arrangement of the nine macros in this core moves the decoder cores far
enough west to balance them. On the routed layout the centroid is at
(1,561.7, 907.8) um, 173 um from the cluster, against the 70 um that the
plan asks, and the floorplan check fails on it. The beat FIFO alone, about
1,160 registers 1,300 um east of the middle line, moves the centroid about
130 um east.

A tap serves at most 500 registers, as in the standard outline, because
the decoder cores are strung out along the band from the rate buffers to
the scaler, and taps of 1,000 got a fourth leaf level. Leaf clock gates are
binned 0.15 ns apart by the tree behind them, against 0.05 ns in the
standard outline, so that the beat FIFO's eight entry gates, each over 145
registers in a 940 um column beside the write data pins, take two trunks
from the cluster instead of five. Only the clock ports, the root
trunk and the regional gates' outputs take the double width and spacing.
The trunks from the drivers to the taps, the tap nets and the leaf levels
keep the default rule, because at the double rule they found no room in
the band's channels and the output strip, and their global routes went
round the macros (one tap net of two loads took 5.3 mm). The rest of the
tree is built as in the standard outline.

Each driver beside the cluster feeds up to four trunks, and without the
wide rule their first wires load one clkbuf_16 with up to 4.5 mm of wire
and 1.0 ns of slew. The ECO stage splits such a driver after routing. The
twin loads the regional gate, and the padding that follows can only add
delay, so the routed tree comes out about 0.25 ns later than on the global
routes, and ``clk_core`` misses its insertion bar in this outline. Splitting
the drivers on the global routes, ahead of the padding, did not help,
because each twin loads the gate as well and still misses the limit itself.
A first buffer on every trunk 150 um out of the cluster gave the drivers
short wires but made the latest taps, the beat FIFO's entry gates, 0.18 ns
later. Those taps leave no room for another stage, so the drivers' slews can
only be cleared once they come earlier.

The compact outline therefore runs the ECO stage twice (``ECO_ROUNDS = 2``).
The first round's own routing takes a new repair net round the congestion
between decoder 1's Co and Cg stores and leaves the ungated driver's twin
over the slew limit; the second round repairs both on their routed wires,
and the layout then meets the slew limit at every pin. It splits the twin
once more, so ``clk_core`` arrives at 3.678 ns at ss with 0.618 ns of skew
(trunk report of release 2.1's compact layout), against the 3.5 ns and
0.6 ns of the clock targets. Neither target is met in this outline, and
both stand as open items of the compact outline. Its flow therefore stops
at global route only above the 3.5 ns target itself, not 20 ps above
release 1.1's 3.380 ns.

Power grid
~~~~~~~~~~

The grid is the standard outline's, with met4 and met5 straps, block pins on
met5, and each macro's met4 ring joined by the met5 straps over it. The
pitch is the whole division of the compact core nearest the standard
outline's 120 um: 23 met4 straps at 2,758.16 / 23 = 119.92 um across and
16 met5 straps at 1,961.12 / 16 = 122.57 um up, each strap half a pitch from
the core edges, so that the grid is symmetric about the middle lines. At
this pitch every macro ring is crossed by three or four met5 straps. The
block draws the same current as the standard outline over shorter straps,
so the static IR drop is expected near the standard outline's 0.18%.

Spare cells
~~~~~~~~~~~

The spare groups and flops follow the standard outline's plan: the same
group of 13 gates and a tie cell, 55 groups, and about 110 flops on leaf
nets of every clock. A channel between two macros whose legal strip is
narrower than two edge channels belongs to the channel, so the 78 um
channels carry no group. On the compact floorplan the legal area is
A = 2.148 mm2, and 55 groups give a pitch of p = sqrt(A / 55) = 197.6 um.
Two groups sit on the band face of each store of the north and south rows,
ten in all, and the other 45 are spread by centroidal relaxation over the
legal area. Where a relaxed plan leaves a legal site past the open-area bar,
the next lattice offset of the same count is tried.

.. list-table:: Distance bars of the compact outline
   :header-rows: 1

   * - cells
     - bar
     - derivation
   * - outside every macro zone, and every legal site
     - 189.1 um
     - p / sqrt(2) + p / 4, as in the standard outline
   * - in a macro zone (the edge channels' write pipelines)
     - 526.6 um
     - the zone's depth from the core edge past the line store, 479.2 um,
       and across, a quarter of the store's width plus the edge channel and
       half a group, 218.3 um, as in the standard outline
