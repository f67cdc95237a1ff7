Surviving mutants
=================

The sign-off ``mutants`` check draws 30 mutants over the whole RTL and 20
more in control logic, with its default seed, and runs the twelve bench runs
of ``design.json`` against each. Four of the draw survive. The check passes
with them, since the bars are 85% and 70%, but every survivor was looked at
again here. The RTL and the draw were left alone, and a mutant counts as
answered only by a test that kills it or by a proof that no input tells it
apart from the design.

Each survivor was first reproduced in a scratch copy of ``rtl/`` under
``build/`` with the stuck-at written into the source, and the bench runs
(``lines``, ``axi_backpressure``, ``reset_all``) passed on it.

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
     - proved equivalent
   * - 22 (all)
     - ``clock_control.sv`` line 101, decoder 0: the wake-up measurement
       never starts
     - no rate-buffer write finds the decoder's enable low, so ``WAKE``
       reads 0 with or without the mutant
     - survivor, no proof
   * - 14 (all)
     - ``line_window.sv`` line 109, decoder 1: an arriving group never
       goes straight to the head register on a pop
     - needs a pop with one group held and one arriving, which the read
       pipeline's timing rules out
     - survivor, proof undecided
   * - 97 (control)
     - ``slice_decoder.sv`` line 356, decoder 0: line-store reads may
       start while the previous line's last group is still in the second
       stage
     - needs the last group of a line parsed two or more cycles after the
       group before it, with the output refused at that moment
     - survivor, not reached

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

Mutant 22
---------

The chunk parser pushes a chunk's descriptor before its first payload word,
and the decoder's ``busy`` covers a line from its start until the demux
retires it, which waits until the whole chunk is written. Between the push
and the retirement either ``desc_valid`` or ``busy`` holds the decoder's
enable high, so ``rb_write_enable && !decoder_enable`` never occurs, the
measurement never starts and ``WAKE`` stays 0. The bench already checks
that ``WAKE`` reads 0 after the workload, idle, rebind and malformed runs,
and the mutant gives the same 0. This argument spans the parser, the demux
and the decoder behind two gated clocks. No proof tool was run on it, and
the sign-off's own proof on the whole block did not finish in its minute,
so the mutant stays a survivor.

Mutant 14
---------

The mutant differs only when a pop meets an arriving group with exactly one
group held. A group is parsed no earlier than one cycle after its read
lands and popped two cycles after that, while the reads of a line issue on
consecutive cycles unless the window is full, so the next group has always
landed before the held one is popped. We ran a PDR proof (SymbiYosys with
ABC) of "never a pop with one group held and one arriving" on ``slice_decoder`` with the VLC
units, reconstruction, history, rate control, inverse transform and the
SRAMs cut out and their outputs left free (scratch harness under
``build/``). It was still undecided when its 20-minute limit stopped it, so
it proves nothing, and the mutant stays a survivor.

Mutant 97
---------

The mutant lets the next line's reads start while the previous line's last
group waits in the second pipeline stage with the stages on either side
empty. If that group is held there by a refused output long enough, its
line-store word is read before it is written, and the next line is
predicted from stale pixels. In normal decoding the stage behind it cannot
be empty, because the VLC units only report ready with 51 bits in hand or
their segment complete, and a narrow line's chunk is in the funnels before
its first group is parsed.

We tried a focused run of narrow slices (3 to 21 pixels, targets up to 63
bits per group) with write stalls, long stalls and stream gaps up to 97%,
with a scratch monitor on the distinguishing state. In about 60 scratch
runs the state was never reached, and the last group of a line was always
parsed in the cycle after the group before it. With the VLC units cut out
and left free, a bounded model check reaches the state in six cycles, so
no proof is possible on that cut either. The run was not added to the bench
because it kills nothing, and the mutant stays a survivor.

Sign-off run
------------

``signoff run signoff/dscd.toml --only mutants -j 4 --out build/so_mutants``
on the RTL of this branch, with the bench unchanged, took 544 s:

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - proved equivalent by the check
     - set aside
     - survivors
     - result
   * - all (30)
     - 28 (93.3%)
     - 2
     - 1
     - 14, 22
     - pass, bar 85%
   * - control (20)
     - 18 (90%)
     - 0
     - 0
     - 97, 98
     - pass, bar 70%

The figures are the same as in the sign-off of the layout of commit
cf8083e. The check's own proofs of 14, 22, 97 and 98 are still undecided
within its minute, so it lists all four as survivors. Mutant 98 is
answered by the proof above. Mutants 14, 22 and 97 stay open.
