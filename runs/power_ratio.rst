Idle-to-full power ratio
========================

``make check-power`` measures the standard-cell power of the layout in two
windows of the bench's own runs, on the layout's netlist so that the gated
clocks really stop:

* full load is the workload run (``+test=workload +seed=1``) while it decodes
  its second picture, from ``workload_start_ns`` to ``workload_end_ns``
  (157,362.3 to 308,051.5 ns, 11,867 ``clk_core`` cycles)
* idle is the idle run (``+test=idle +seed=2``) after reset and before it
  configures anything, from ``idle_start_ns`` to ``idle_end_ns`` (843.3 to
  5,843.3 ns), with no slice bound and the stream quiet

The macros are left out and the limit is 15%.

Method
------

The bench is built as it stands, with the netlist as ``dut``, cell models
written from the kit's typical Liberty by Yosys, the clock gate's model and
the memory's model from ``tb/models``. Verilator traces the activity into a
SAIF file, and a small C++ main (``tests/power/activity_main.cpp``) opens and
closes the trace at the window's edges. We chose this over a harness of our
own because the bench's stimulus and self-checks stay in force: each
netlist run must end in BENCH PASS and print the same windows as the RTL
run. SAIF also keeps 150 us of workload of the whole block to about 60 MB.

Verilator's SAIF counts its durations from time zero whenever the trace
opens, and takes a toggle for every bit that is high at that moment. The
script therefore runs each window twice side by side, once to its end and
once closing in the step that it opens, and subtracts the second from the
first. The result checks out on the clocks: ``clk_core`` toggles 788 times
in the 5,000 ns idle window.

OpenROAD reads the layout's DEF, the typical Liberty of the cells and of
the memory, the functional constraints, and the activity, and runs
``report_power``. A routed layout takes its extracted parasitics and
propagated clocks. A placed one has ideal clocks and wires estimated from
placement. Every pin of the layout is annotated from the activity.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - workload (mW)
     - idle (mW)
     - ratio
   * - placed, ideal clocks
     - 42.08
     - 1.44
     - 3.4%
   * - first routed layout, slow-corner extraction
     - 86.63
     - 3.43
     - 4.0%
   * - second routed layout, slow-corner extraction
     - 86.60
     - 3.65
     - 4.2%
   * - third routed layout, slow-corner extraction
     - 80.29
     - 3.56
     - 4.4%

The placed figures have no clock tree, so they are low on both sides and
only the routed ones should be quoted. The ratio has stayed between 4.0% and
4.4% as the routed layout changed. On the second routed layout::

    workload: window 157362.3 to 308051.5 ns (150690.0 ns traced), 100.0% of pins annotated
      Sequential        43.867 mW (internal 41.165, switching 2.702, leakage 0.0001)
      Combinational     17.648 mW (internal 4.942, switching 12.706, leakage 0.0002)
      Clock             25.085 mW (internal 10.060, switching 15.024, leakage 0.0010)
      standard cells    86.601 mW
    idle: window 843.3 to 5843.3 ns (5000.0 ns traced), 100.0% of pins annotated
      Sequential         1.345 mW (internal 1.345, switching 0.000, leakage 0.0001)
      Clock              2.304 mW (internal 1.145, switching 1.158, leakage 0.0010)
      standard cells     3.649 mW
    FIGURE idle_power_ratio_pct 4.2
    POWER PASS: idle 4.2% of full load, limit 15%

In the idle window nothing but clocks switches: the clock group is the
ungated trunk and branches, and the sequential power is internal power at
the clock pins of the flops that these still reach. The total is close to
the 3 mW that the plan estimated.

Seen failing
------------

A copy of the second routed netlist had the enable of the four regional
gates (parser, both decoders, output) tied high, so that every region runs
in the idle window as well. The workload hardly changed, because every
region is busy while the second picture is decoded, and the check failed::

    idle: window 843.3 to 5843.3 ns (5000.0 ns traced), 100.0% of pins annotated
      Sequential        37.347 mW (internal 37.347, switching 0.000, leakage 0.0001)
      Clock             24.894 mW (internal 9.974, switching 14.920, leakage 0.0010)
      standard cells    62.243 mW
    FIGURE idle_power_ratio_pct 71.9
    POWER FAIL: idle_power_ratio_pct  71.9% against 15% (routed layout, ...)

.. list-table::
   :header-rows: 1

   * - second routed netlist
     - workload (mW)
     - idle (mW)
     - ratio
     - exit
   * - as built
     - 86.60
     - 3.65
     - 4.2%
     - 0
   * - regional gates tied on
     - 86.61
     - 62.24
     - 71.9%
     - 1

Every figure here is an estimate. The corner is typical, while the only
extraction of the routed layout is at the slow corner. The memory's pin
loads come from its typical-only view. The simulation has no delays, so
glitches are not counted.
