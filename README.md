# Degu-DSCD

Degu-DSCD is the compressed-video decoder and mosaic writer of a multiviewer
and video-wall controller. It takes compressed slices of 8-bit RGB video on a
128-bit AXI4-Stream, decodes them in two slice decoders of one group of three
pixels per clock each, scales each source down by 2 or 4 in each direction,
and writes the scaled windows into a frame buffer through a 128-bit AXI4
write master. Configuration registers sit on the chip's register ring. It is
one flat sky130hd block with nine 512 x 32 SRAMs and four asynchronous
clocks, closed at 78.75 MHz on `clk_core` at ss, 1.60 V, 100 C.

![Placed layout](doc/layout.png)

The coding tools follow DSC 1.2 in a reduced form that the specification
defines bit for bit. The project's Python model is the reference, and
conformance with VESA's own reference model is untested.

## Status

The RTL is complete at full size and passes all twelve bench runs. The
design is synthesized, floorplanned, scan-swapped and placed, and its placed
netlist is proved equal to the RTL. Clock trees, routing, GDS and the full
sign-off run are not done yet, so **the design is not signed off**. Open
items are listed in `signoff/pending`.

## Targets and results

| target | limit | measured | source |
| --- | --- | --- | --- |
| sustained decode rate, 2560-wide source at 2 x 2 | 241.5 Mpixel/s or more | 271.8 Mpixel/s | bench `+test=workload` |
| clk_core setup at ss, placed, ideal clocks | 0 ns or more | +0.624 ns | run "gate-cluster", `runs/first_placement.rst` |
| clk_rx / clk_mem / clk_cfg setup at ss, placed | 0 ns or more | +6.34 / +2.62 / +16.6 ns | run "gate-cluster" |
| hold at ss, placed | 0 ns or more | +0.284 ns | run "gate-cluster" |
| starting utilization | 46% | 46.0% | `make check-floorplan` |
| outline | 1.4:1 | 3,183.2 x 2,271.2 um (1.40:1) | `make check-floorplan` |
| cells | about 36,000 planned, 72,000 at most | 56,798 | `runs/first_placement.rst` |
| line coverage, branch coverage | 90% | pass | `signoff run --only coverage` |
| mutants caught | 85% of 30, 70% of 20 more | 86.7% (26 of 30), 90% (18 of 20) | `signoff run --only mutants` |
| insertion delay, skew, IR drop, idle power ratio, timing with parasitics | see the specification | not yet measured | |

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

Other targets: `make synth`, `make place`, `make picture`, `make clean`.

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
