Surviving mutants
=================

The sign-off ``mutants`` check draws 30 mutants over the whole RTL and 20
more in control logic, with its default seed, and runs the twelve bench runs
of ``design.json`` against each. Five of the draw have survived, mutant
105 since the repair of the parser at the stream reset.
The check passed with them, since the bars are 85% and 70%, but every
survivor was looked at again. The RTL and the draw were left alone, and a
mutant counts as answered only by a test that kills it or by a proof that no
input tells it apart from the design.

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - finding
     - outcome
   * - 98 (control)
     - ``color_history.sv`` line 61, decoder 0: the ``c = 0`` term of
       ``shifted[30]`` tied low
     - that term selects ``entry[30]`` and ``entry_valid[30]``, which are
       also the defaults of ``shifted[30]`` and ``shifted_valid[30]``
     - proved equivalent (``tests/proofs/history_shift.sh``)
   * - 97 (control)
     - ``slice_decoder.sv`` line 356, decoder 0: line-store reads may
       start while the previous line's last group is still in the second
       stage
     - reached by narrow lines with long last groups under write stalls
     - killed by the bench run ``lines`` (case ``narrow``)
   * - 14 (all)
     - ``line_window.sv`` line 109, decoder 1: an arriving group never
       goes straight to the head register on a pop
     - a pop never meets an arriving group with exactly one group held
     - proved equivalent (``tests/proofs/window_pop.sh``)
   * - 22 (all)
     - ``clock_control.sv`` line 101, decoder 0: the wake-up count is not
       loaded when a measurement starts
     - no rate-buffer write ever finds the decoder's clock enable low,
       for either decoder
     - proved equivalent (``tests/proofs/wake_write.sh``)

   * - 105 (control)
     - ``dscd.sv`` line 181: the parser's stream-reset flag
       (``rx_in_reset``) never asserts
     - the top-level bench resets the stream only between packets, where
       the repaired parser finishes what it holds either way
     - killed by the parser's unit bench (``make unit-parser``)

``make proofs`` runs the three proofs, and ``make ci`` runs it as one of
its steps. Each script exits 0 only on a finished proof, so a time-out or
an undecided engine fails it. Each also takes ``--variant``, which changes
the logic the proof rests on, and then fails.

Mutant 98
---------

The loop over ``c`` assigns ``shifted[j]`` from ``entry[j - c]`` for the
one distance whose condition holds, and leaves ``entry[j]`` when none does.
For ``c = 0`` the assigned value is the default, so the term changes
nothing, and its mutant cannot be killed. ``tests/proofs/history_shift.sh``
writes a copy of ``color_history.sv`` with the term tied low for ``j = 30``
only, matches the two modules register by register with Yosys's
equivalence passes and proves every output and next state equal
from any state::

    Of those cells 2002 are proven and 0 are unproven.

The same script with ``c = 1`` in place of ``c = 0`` fails, with 27
unproven cells, so the proof does see a change in that logic.

Mutant 97
---------

The mutant lets the next line's reads start while the previous line's last
group waits in the second stage with the stages on either side empty. If a
refused output holds it there for a few cycles, the next line reads that
group's line-store word before it is written, and its last group is
predicted from stale pixels.

An earlier search ran narrow slices with stream gaps up to 97% and never
reached this state. We put a scratch monitor on a copy of the RTL under
``build/`` and saw why. With a starved stream the decoder mostly waits for
its own chunk. In three scratch runs with stream gaps of 50 to 80% the last
group sat alone in the second stage under a refused output 20 times each,
but the next line never started while it was there, and in 16 to 18 of the
20 no descriptor was waiting yet. The next line starts in time only when
the stream is ahead of a long refused output, so that the rate buffer holds
whole chunks. The last group is then late when the group before it leaves
fewer than 51 bits in a funnel that has not yet taken its segment's last
word. A funnel takes a word only at 64 bits or fewer, and the
demultiplexer fetches one word per cycle for the three lanes, so a long
group near the end of a segment often does this.

The new case ``narrow`` makes such lines. Its slices are 18 and 21 pixels
wide, 32 lines each, a flat colour with noise in the last two groups, with
a target of 63 bits per group and initial qp 0. Rate control then keeps qp
low, and the last two groups take 70 to 136 bits. The bench run
``lines`` now ends with this case under write stalls (90% of cycles, long
stalls 8%, write responses delayed up to 40 cycles, stream without gaps).

With these settings the monitor saw the distinguishing state 8 to 10 times
per pass of the case (seeds 1 to 8, both decoders mutated). A scratch copy of the RTL with the mutant and without the RTL's
own read-ahead assertion (the check drops assertions from its mutants)
failed in 24 of 24 seeds, and the unchanged RTL passed in 24 of 24. The bench
built on the check's own mutated netlist gives, for the run
``+test=lines +seed=12``::

    +signoff_mutant=97   ERROR frame buffer at 321697.8 ns: narrow: byte 00a00a15 is 31, expected 49
                         (6 errors, BENCH FAIL)
    no mutant            BENCH PASS

The run ``lines`` grew from 218 to 322 us of simulated time. Sign-off's
``bench`` check passes 18 of 18 items in 31 s.

Mutant 14
---------

The head register takes an arriving group directly when no group is held,
or when the one group held is popped in the same cycle. The mutant drops the
second case, so it differs from the design only when a pop meets an
arriving group with exactly one group held. That cannot happen, because
the reads of a line issue on consecutive cycles unless the window is full,
and a group is popped at least three cycles after its own word lands. A
read held back by a full window lands while at least three groups are still
held.

``tests/proofs/window_pop.sh`` proves this by k-induction (SymbiYosys,
smtbmc with Yices, depth 16) on ``slice_decoder``. The VLC units, rate
control, reconstruction, history, output stage and line stores are cut out,
so their outputs, the output stage's ``hold`` among them, take any value in
any cycle. The reset is free after the first cycle. The demultiplexer, the
line sequencing, the stage valids and the line window stay as written. A
checker bound into the decoder asserts that ``to_head`` equals the mutant's
term (``data_valid`` with no group held) in every cycle, with these
invariants:

.. list-table::
   :header-rows: 1

   * - invariant
     - statement
   * - held groups
     - groups held = groups read and not parsed (``credit``) + parsed
       groups in the first two stages of a line that needs reads, and
       held plus in-flight reads are at most 7
   * - read ahead
     - in a line that needs reads, ``read_position`` = ``position`` +
       3 x (``credit`` + reads in flight), and ``read_position`` < width + 3
   * - quiet between lines
     - no credit and no read in flight once a line is parsed, before its
       reads start, and in a line without reads
   * - line sequencing
     - width at most 1,280, parsing only inside a line and below its width,
       the demultiplexer drains only a parsed line

The earlier PDR attempt on a similar cut without invariants was still
undecided after 20 minutes. With the invariants the proof takes about 2 s::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.

With ``--variant`` the window issues one read at a time. The base case then
finds a trace from reset in which a pop meets an arriving group at step 16.

Mutant 22
---------

The mutant differs only in a cycle in which the parser writes decoder 0's
rate buffer while that decoder's clock enable is low. Decoder 1 is built
from the same generate loops, and the same argument and proof are run for
it as well, since the wake-up rule covers both. We looked for an input
sequence that gives one and found none. The parser pushes a chunk's
descriptor before its first word. The decoder takes the descriptor only to start a line, its ``busy`` register
covers every cycle in which the line is active, and the demultiplexer
retires the line only when the whole chunk has been written. So from the
push to the last write either ``desc_valid`` or ``busy`` holds the enable
high. Rebinding applies at the next header, and a reconfiguration, a
malformed or cut packet, a receiver reset (the parser fills the rest of the
chunk) and a core reset (which clears both sides) do not break this.

``tests/proofs/wake_write.sh`` proves it on the whole block by k-induction
(multiclock, depth 12 steps of the free clock), once for each decoder. Each
decoder's proof is a task of its own. Kept are the parser, the proved
decoder's line control and demultiplexer, and the clock control with the
regional gates, whose cell model is a latch open while ``clk_core`` is low.
``clk_core`` itself is free. Cut out, with outputs free in every cycle,
are the stream FIFO (so any beats, well formed or not), the register file
(so any binding and configuration at any time), the reset synchronizers
(so any reset of any domain), the scaler, writer and AXI master, the
other decoder's outputs to the parser, both decoders' datapaths and every
SRAM. The scan enable is left free as well, so the result also holds in shift mode. The
assertion is sampled at every rising edge of ``clk_core`` out of reset, with
these invariants:

.. list-table::
   :header-rows: 1

   * - invariant
     - statement
   * - write pointer
     - ``rb_write_pointer`` = issue pointer - the write in flight, at most
       4 descriptors queued
   * - header check
     - in ``CHECK`` the held word is the header, and ``check_total`` and
       ``check_oversize`` are its own
   * - write states
     - a write in flight only in ``PAYLOAD`` or ``FILL`` for decoder 0, or
       in ``HEADER`` or ``DISCARD`` right after the last word
   * - open chunk
     - while a chunk is written or its last write is in flight, it ends at
       the issue pointer plus the words left, has at most 480 words and more
       than those left, and is the last descriptor queued or, with none
       queued, the decoder's active line
   * - decoder
     - an active line keeps ``busy`` high and the demultiplexer active

The checker takes the decoder as a parameter (``WAKE_DECODER``, defined by
each task), and its invariants are the same for both. On the RTL of commit
2b5f72b both tasks pass, run side by side on two cores:

.. list-table::
   :header-rows: 1

   * - decoder
     - base case
     - induction
     - time
   * - 0
     - pass, 12 steps
     - pass
     - 119 s
   * - 1
     - pass, 12 steps
     - pass
     - 38 s

The script took 119 s in all, against 110 s for decoder 0 alone before,
and ``make proofs`` with all three proofs 155 s.

With ``--variant N`` decoder N's enable leaves out its own ``desc_valid``
bit, and only that decoder's proof runs, at depth 24. For either decoder
the base case then finds a trace from reset in which the chunk's first
write meets the stopped decoder at step 11::

    summary:   failed assertion dscd.\u_wake_write_check.no_write_while_stopped at wake_write_check.sv:73.7-73.79 step 11
    [wake_write_decoder1] DONE (FAIL, rc=2)

By hand we also ran decoder 1's proof at depth 12 on the variant that
changes decoder 0 alone, and it passed (118 s), so each task checks the
enable of its own decoder.

So ``WAKE`` reads 0 on this design in every case, and the bench's
``WAKE-UP`` lines (the clock back one cycle ahead of every first write)
agree with the proof.

Sign-off runs
-------------

``signoff run signoff/dscd.toml --only mutants -j 4 --out build/so_mutants``
on the branch before and after the new case:

.. list-table::
   :header-rows: 1

   * - run
     - all (30) caught
     - survivors
     - control (20) caught
     - survivors
     - time
   * - before
     - 28 (93.3%), 2 proved equivalent, 1 set aside
     - 14, 22
     - 18 (90%)
     - 97, 98
     - 337 s
   * - after
     - 28 (93.3%), 2 proved equivalent, 1 set aside
     - 14, 22
     - 19 (95%)
     - 98
     - 318 s

Mutant 97 is caught by ``test=lines,seed=12``. The check's own proofs of
14, 22 and 98 stop after about a minute undecided, so it still lists them
as survivors. They are answered by the three proof scripts above, which the
check does not run.

With the new case, sign-off's ``design`` and ``coverage`` checks pass (lines
97.6%, branches 96.0%). Its ``gatesim`` check was not run, because this
checkout has no synthesized or routed netlist, so the run ``lines`` with the
case ``narrow`` has been seen on the RTL only.

Mutant 105
----------

The parser's repair for the stream reset lets it finish the beat it holds,
so the flag now matters only when the reset cuts a packet whose later beats
were still in the stream FIFO. The locked top-level bench never cuts a
packet that way, and the sign-off run of the repaired RTL
(``signoff run signoff/dscd90.toml --only bench,coverage,mutants -j 3``)
listed 105 as a new survivor, with the bars still met (survivors 14, 22,
98 and 105). The parser's unit bench cuts open packets at each step of a
chunk (its stream-reset cases A to C). A copy of the repaired parser with
the flag tied low, run under that bench, continues the cut chunk with the
next packet's words and fails::

    ERROR decoder 0 word 27 is 0014060a, expected 566ff666

The unmutated parser passes the same bench (``chunk_parser PASS``, 523
chunks, 0 errors).

Block prediction at the line's start
------------------------------------

This mutant is not in the check's draw. It inverts the first test of
``group_back`` in ``reconstruction.sv`` (line 182, ``distance < 4'd3``
becomes ``!(distance < 4'd3)``), in every lane of both decoders. The
function picks the bit of ``recent_valid`` that says whether the pixel at
the BP vector's distance lies on the current line. With the mutant,
distances 0 to 2 test the bit of two groups back and every larger
distance the bit of one group back. From group 4 of a line every bit is
set and the mutant changes nothing. In groups 1 to 3 a vector that reaches
the group just decoded reads the midpoint, and one that reaches before the
line's start reads the previous line's pixels instead of the midpoint
(specification, section Prediction).

The model's encoder tries BP only from group 4 unless a case plans the
group's vector, so only a planned case codes a BP group where the mutant
differs; with the case ``widths`` as it was before commit 168eb04 every CI
step passed with the mutant. The case ``widths`` codes groups 0 to 3 of
every line in BP, with each of groups 1 to 3 taking all eight vectors over
the case (``tests/gen_cases.py``, which stops if a pair of group and vector
is missing). Sign-off's ``bench`` check (``signoff run signoff/dscd.toml
--only bench -j 4``) on the RTL and on a scratch copy with the mutant:

.. list-table::
   :header-rows: 1

   * - RTL
     - cases
     - result
   * - unchanged
     - new ``widths``
     - PASS, 18 of 18 items, 25 s
   * - mutant
     - new ``widths``
     - FAIL, 16 of 18: runs ``lines`` (seed 12) and ``axi_backpressure``
       (seed 9), 3,588 of the case's 3,648 bytes wrong in the first pass
   * - mutant
     - ``widths`` before 168eb04
     - PASS, 18 of 18 (the miss)

The first error of the run ``lines``::

    ERROR frame buffer at 106857.8 ns: widths: byte 00600000 is 3d, expected 41

The sign-off fault ``bp_line_start_bench`` (``tests/faults/bp_line_start.patch``,
``fails = "bench"``) applies the mutant in every full sign-off run, so a
later change of the case that lets it pass fails the ``faults`` check.
