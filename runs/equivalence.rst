Equivalence of the placed netlist
=================================

The placed netlist, with scan flops, chains, the scan_en tree and the
placement's buffers, is compared with the RTL in functional mode: scan_en is
held at 0, and scan_out is taken off both designs.

The first job left the start state free and failed to decide::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
    was found; name the reset, which may be rst_mem_n=0

The reference also holds x values (its findings name a constant, an index
and a memory read, and synthesis warns of a read past the end of a six-entry
array in line_window). With the four
resets held low for 20 ticks at the start and golden_x set to dont_care, the
check passes in 23 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0; the run starts from a reset

To see the check fail, one nand2 of the placed netlist (_074418_) was turned
into a nor2. The checker did not reach a verdict within its 30-minute budget
and ended with exit 2, which stops make. The budget is now 15 minutes, so a
broken netlist costs CI that long.

.. list-table::
   :header-rows: 1

   * - job
     - netlist
     - verdict
     - time
   * - free start state
     - placed
     - inconclusive (2)
     - 142 s
   * - reset held, x as don't care
     - placed
     - equivalent (0)
     - 23 s
   * - reset held, x as don't care
     - one gate changed
     - inconclusive, budget (2)
     - 1,800 s

The scan paths themselves are not compared here. The shift simulation
through every chain is still to be written.
