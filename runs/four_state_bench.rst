Bench runs in the four-state simulator
======================================

We ran all twelve runs of the top-level testbench on the RTL of main at
commit dfe8418, which holds the folded bench of release 1.2, in the
four-state simulator. The runs are those of ``design90.json``, each with
``+period_ns=11.111`` added last as the sign-off command's bench check does.
The RTL runs with the clock gate and SRAM models from ``tb/models/``, so every
register starts unknown. ``tools/four_state_bench.sh design90.json DIR``
builds the file list from the design file and runs two at a time, each on
two threads (``SIM_THREADS=2``). The runs were made from a clean clone of
dfe8418, with their logs in ``build/fourstate13/runs/``. The RTL, bench,
cases and design files are the same at fc796d7, and a second pass from a
clean clone of b5e03ea, which adds the script, gave the same twelve passes.

A run passes when the simulator exits 0 and the last line of its log is
``BENCH PASS``. The bench reports its own errors with ``$display`` and ends
with ``BENCH FAIL``, and the simulator still exits 0 then, so the exit status
alone would not show a failure.

Results
-------

All twelve runs pass. Simulated time is where the run called ``$finish``.
Wall time covers the whole simulator call, the build included.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulated time (us)
     - wall time (s)
   * - ``test=workload,seed=1``
     - pass (310.6 Mpixel/s)
     - 278.95
     - 0.9
   * - ``test=idle,seed=2``
     - pass
     - 41.96
     - 0.4
   * - ``test=reset_core,seed=3``
     - pass
     - 117.78
     - 0.6
   * - ``test=reset_rx,seed=4``
     - pass
     - 265.07
     - 0.8
   * - ``test=reset_mem,seed=5``
     - pass
     - 390.29
     - 1.0
   * - ``test=reset_cfg,seed=6``
     - pass
     - 51.40
     - 0.3
   * - ``test=reset_all,seed=7``
     - pass
     - 429.01
     - 1.2
   * - ``test=ring,seed=8``
     - pass
     - 161.61
     - 0.5
   * - ``test=axi_backpressure,seed=9``
     - pass
     - 87.75
     - 0.6
   * - ``test=rebind,seed=10``
     - pass
     - 20.72
     - 0.3
   * - ``test=malformed,seed=11``
     - pass
     - 1,620.82
     - 1.3
   * - ``test=lines,seed=12``
     - pass
     - 293.74
     - 0.6

The malformed run exercises the read-to-clear of release 1.2 and its sums
come out as the bench expects::

    replays: 31 drops and 3 tag errors made, 31 and 3 taken by reads of 0x05
    sweep: 512 drops and 0 tag errors made, 512 and 0 taken by reads of 0x05
    line-tag train: 0 drops and 128 tag errors made, 0 and 128 taken by reads of 0x05
    BENCH PASS

Before the fold
---------------

For comparison we ran the same twelve runs on commit 84bf457, main just
before the fold, whose bench still compared characters of the case files
with ``"\r"``. SystemVerilog has no ``\r`` escape, and this simulator reads
it as the letter r. The bench's word splitter then cuts every word of
``info.txt`` at each r, so the key ``status_drops`` is never found::

    ERROR at 278675.0 ns: case workload: info.txt has no status_drops
    ERROR at 278675.0 ns: STATUS_DROPS reads 00000000, expected ffffffff
    BENCH FAIL

The six runs that failed are those that end a case with the counter check,
which compares ``STATUS_DROPS`` with that entry. The folded bench compares
against the constant ``8'h0D`` instead, and the same six runs now pass.

.. list-table::
   :header-rows: 1

   * - commit
     - bench
     - passed
     - failed, first error
   * - 84bf457
     - compares with ``"\r"``
     - 6 of 12
     - workload, idle, reset_cfg, rebind, malformed, lines: ``case NAME: info.txt has no status_drops``
   * - dfe8418
     - compares with ``8'h0D``
     - 12 of 12
     - none

The simulator's lines of each run are in
``tools/excerpts/four_state_bench.txt``. Every run also carries one warning
from the simulator, that ``seen_after_release`` is used ahead of its
declaration in ``tb/dscd_tb.sv``. It changes no result, and the bench is
locked, so it stays.

Not run
-------

- The 78.75 MHz grade's runs (``design.json``, 12.698 ns) were not run in
  this simulator.
- No gate-level netlist was run, and no run started from a random two-state
  register image. Each run used one simulator seed (1).
- The sign-off command's own bench check, in its own simulator, was not
  rerun for this record.
