# Degu-DSCD

Degu-DSCD is the compressed-video decoder and mosaic writer of a multiviewer
and video-wall controller. It takes compressed slices of 8-bit RGB video on a
128-bit AXI4-Stream, decodes them in two slice decoders of one group of three
pixels per clock each, scales each source down by 2 or 4 in each direction,
and writes the scaled windows into a frame buffer through a 128-bit AXI4
write master. Configuration registers sit on the chip's register ring. It is
one flat sky130hd block with nine 512 x 32 SRAMs and four asynchronous
clocks, timed at 78.75 MHz on `clk_core` at ss, 1.60 V, 100 C.

![Routed layout](runs/layout.png)

The coding tools follow DSC 1.2 in a reduced form that the specification
defines bit for bit. The project's Python model is the reference, and
conformance with VESA's own reference model is untested.

## Status

The RTL is frozen at full size (`runs/rtl_freeze.rst`) and passes all twelve
bench runs, on the RTL and on both netlists from random starts. The block is
routed to GDS, and the whole sign-off command has run on it in both modes at
all three corners (`runs/first_signoff.rst`). Setup,
hold, recovery and removal slack, clocks, LVS, IR drop, power, equivalence,
crossings and the function checks pass. Three items fail: four nets over their antenna ratio, 34 npc.2 DRC markers, and 123 pins of the scan-enable tree over the slew limit. **The design is not signed
off**: those items stand open in `signoff/pending` with their figures.

## Targets and results

Figures come from the first full sign-off run on the routed layout at commit
ff7008c unless the row names another run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| sustained decode rate, 2560-wide source at 2 x 2 | 241.5 Mpixel/s or more | 271.8 Mpixel/s | bench `+test=workload` |
| setup and hold slack, extracted, func and shift, ss / tt / ff, 5% OCV | 0 ns or more | all met: setup +0.872 ns and hold +0.606 ns at ss func, hold +0.074 ns worst (ff shift) | sign-off `slack` |
| regional gate clock pin from the port | 1.0 ns or less | 0.341 ns (ss), 0.147 ns (ff) | `make trunk-report` |
| clk_core insertion at every flop and SRAM clock pin | 3.5 ns or less | 3.395 ns (ss), 1.256 ns (ff) | `make trunk-report` |
| clk_core skew | 0.6 ns or less | 0.538 ns (ss), 0.225 ns (ff) | `make trunk-report` |
| clk_rx / clk_mem / clk_cfg insertion | 3.0 ns or less | 2.475 / 1.776 / 1.675 ns (ss) | `make trunk-report` |
| clk_rx / clk_mem / clk_cfg skew | 0.5 ns or less | 0.395 / 0.138 / 0.271 ns (ss) | `make trunk-report` |
| idle standard-cell power against full load | 15% or less | 4.2% (3.65 of 86.6 mW, estimate) | `make check-power`, `runs/power_ratio.rst` |
| static IR drop per rail, 8 mW per SRAM | 3% or less | 0.17% (3.07 mV) | sign-off `ir` |
| signal layers / grid layers | met1-met4 / met4-met5 | met1-met4 / met4-met5 | sign-off `routing`, `make check-floorplan` |
| starting utilization, outline | 46%, 1.4:1 | 46.00%, 3,179.98 x 2,273.92 um (1.398:1) | `make check-floorplan` |
| DRC, LVS, antennas | clean | LVS clean; DRC 34 npc.2 markers; 4 antenna nets (open) | sign-off `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 123 scan-enable pins over 0.75 ns at ss (open) | sign-off `electrical` |
| cells | about 36,000 planned, 72,000 at most | 56,519 synthesized | sign-off `size` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass; 28 of 30 and 18 of 20 caught | sign-off `coverage`, `mutants` |
| scan shift through every chain, four-state outputs after reset | pass | 8 of 8 chains; no unknown control output | `make check-scan`, `make check-xprop` |

Figures that rest on the SRAM's typical-only timing and power view are
estimates. The design is flat, so sign-off's flat timing across a hierarchy
has nothing to judge. `make signoff` was not run from a clean checkout: the
full run was made on a layout built by the committed flow in the working
build folder.

## Building and testing

The test command, which CI runs:

    make ci

It checks the reference model and the committed test cases, runs the
sign-off command's design, bench, coverage and mutant checks, synthesizes and
places the block (stopping on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), holds the
placed design to the floorplan and scan settings, proves the placed netlist
equal to the RTL, and runs the sign-off command's early checks on the placed
DEF. It ends with a line `N passed, N failed`.

`make signoff` builds the layout to GDS and runs the whole sign-off command and the project's own checks (trunk report, scan shift, four-state and power ratio). Other targets: `make synth`, `make place`, `make picture`, `make clean`.

## Tools

The project needs the machine's sign-off command `signoff`; only its
verdict SIGNOFF PASS signs the design off. The synthesis, layout,
simulation and equivalence tools, their versions and the steps they run are
listed in `tools/README.rst`. Verilator, OpenROAD, KLayout and Python 3 with
NumPy are used as well, with the sky130A PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and simulation models |
| `model/` | the Python reference model |
| `tests/` | case generator, generated cases, unit benches |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout scripts and settings by stage |
| `tools/` | tool command lines and notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and run records |
