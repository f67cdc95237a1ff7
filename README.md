# Degu-DSCD

Degu-DSCD is the compressed-video decoder and mosaic writer of a multiviewer
and video-wall controller. It takes compressed slices of 8-bit RGB video on a
128-bit AXI4-Stream, decodes them in two slice decoders of one group of three
pixels per clock each, scales each source down by 2 or 4 in each direction,
and writes the scaled windows into a frame buffer through a 128-bit AXI4
write master. Configuration registers sit on the chip's register ring. It is
one flat sky130hd block with nine 512 x 32 SRAMs and four asynchronous
clocks. One layout serves two speed grades of `clk_core`, 78.75 MHz and
90 MHz, each timed at ss, 1.60 V, 100 C.

![Routed layout](runs/layout.png)

The coding tools follow DSC 1.2 in a reduced form that the specification
defines bit for bit. The project's Python model is the reference, and
conformance with VESA's own reference model is untested.

## Status

**Release 1.2 is signed off at both speed grades** (`runs/release_1.2.rst`):
`signoff run signoff/dscd90_eco.toml --release` (90 MHz) and
`signoff run signoff/dscd_eco.toml --release` (78.75 MHz), each in a clean
clone at commit af9f34f through `make signoff SIGNOFF_FLAGS=--release`,
ended **SIGNOFF PASS** with 33 checks passed each (levels not applicable).
The project's own checks passed at both grades except the trunk
comparison below. Release 1.2 is release 1.1's layout with a functional ECO in the register file: a read of the new
`STATUS_DROPS_RC` (0x05) returns the drop and line-tag error counts and
clears them in the same cycle, and `CONFIG[7:0]` reads version 2
(`doc/interface.rst`, section Registers). The ECO (`eco/status_clear.tcl`,
`runs/eco_1.2.rst`) adds 50 cells to the routed block and moves, removes or
resizes none. The RTL, bench and test-case changes are patches in `eco/`,
applied to copies by `make eco-src`, so main's `rtl/`, `tb/` and `tests/`
are still release 1.1's. The hand-off views of release 1.2 are in
`views/release_1.2/`; its LEF and constraints equal release 1.1's.

Open in `signoff/pending`, both outside the sign-off command's checks:

- The trunk report of the changed block equals the frozen layout's in
  clk_core insertion and skew (3.463 and 0.539 ns at ss, 1.293 and
  0.236 ns at ff), but 19 of its lines differ by 1 to 8 ps, so the
  comparison `make trunk-compare` fails at both grades. The new wires
  couple to clock nets around the request registers, and the router moves
  three clock wires by a track; three routing attempts did not remove the
  difference (`runs/eco_1.2.rst`). Both reports meet the specification's
  limits.
- clk_core insertion is 3.463 ns at ss, under the specification's 3.5 ns
  but 13 ps over the 3.45 ns kept for differences between the flow's
  extraction and sign-off's, as in release 1.1.

Release 1.1 (`runs/release_1.1.rst`) is the same layout without the ECO,
signed off at both grades with `signoff/dscd90.toml` and `signoff/dscd.toml`
(SIGNOFF PASS, 32 checks each); the layout is the one that commit 47ef4ee
builds (run 90d, `runs/speed_grade_90.rst`), and clean clones rebuild its
final DEF and GDS byte for byte, and release 1.2's ECO on it as well.
Release 1.0, signed off at 78.75 MHz alone (`runs/release_1.0.rst`), is the
layout of commit 135ed0b; its record is at 61ae294 (see Building and
testing).

Known weaknesses:

- The read-to-clear's line-tag count is saturated only in the unit
  testbench, since each tag error costs a decoded chunk; the bench
  saturates the drop count. The sign-off command's mutant draw put one
  mutant in `config_registers` (caught); 34 mutants of the changed logic
  written by hand were caught by the bench's malformed run.
- Main's locked bench writes `"\r"`, which the four-state simulator reads as
  the letter r, so 6 of its 12 runs fail there; the patched bench of release
  1.2 compares against 0x0D. The sign-off command's simulator reads both.

- Sign-off `mutants` passes but still lists three survivors, because its own
  proofs stop undecided after a minute: a wake-up term in `clock_control`,
  the head bypass of the line window and a term in `color_history`. Each is
  proved equivalent by a script in `tests/proofs/` (`runs/mutants.rst`),
  which `make proofs` runs in CI; sign-off does not run them. The fourth
  survivor of the earlier draw, in the line-window start, is killed by the
  bench run `lines`.
- The DSC bitstream is a reduced form of DSC 1.2; conformance with VESA's
  reference model is untested.
- The scan check simulates shift only, not capture.
- The ECO stage pads again the taps behind a clock driver that it splits and
  repairs hold only at the ends that miss (`runs/eco.rst`); on run 90d it
  added 9 cells. The padding after the split has been run on two layouts
  only.
- The wake-up count never starts on this design. A proof shows, for each
  decoder, that no rate-buffer write finds its clock enable low
  (`tests/proofs/wake_write.sh`), so the 0-cycle figure does not show the
  margin left (`runs/bench_wakeup.rst`, `runs/mutants.rst`).
- The timing models write the reset pins' arcs with ideal clocks, which
  holds their 10 ns budget within 36.6 ps of flat timing on the release 1.1
  layout (`runs/views.rst`, `runs/release_1.1.rst`).
- The gate-level runs of sign-off use functional cell models without
  delays; timing rests on static analysis alone.
- `scripts/check_floorplan.py` does not check that no wire crosses a macro,
  judges utilization on the floorplan DEF alone, and takes a buffer's
  polarity from its output pin's name (Y inverts), as the kit names them
  (`runs/own_check_faults.rst`).

## Targets and results

The release 1.2 runs (`runs/release_1.2.rst`) gave the same slack, clock,
IR and decode-rate figures as below, since the worst paths lie outside the
change; its power is 208.9 / 192.4 mW and its cell area 868,820 um2 with 50
cells added. Figures come from the release 1.1 layout (commit 47ef4ee, run 90d): slack,
power and the other sign-off figures from the release runs of each grade in
clean clones (`runs/release_1.1.rst`), clock figures from the trunk report of
those runs on sign-off's parasitics. Where the grades share a figure, it is
given once.

| target | limit | 90 MHz grade (11.111 ns) | 78.75 MHz grade (12.698 ns) | source |
| --- | --- | --- | --- | --- |
| sustained decode rate, 2560-wide source at 2 x 2 | 276.0 / 241.5 Mpixel/s or more | 310.6 Mpixel/s | 271.8 Mpixel/s | bench `+test=workload`, sign-off `goals` |
| setup slack, extracted, func, ss / tt / ff, 5% OCV | 0 ns or more | +0.896 / +3.865 / +4.215 ns | +1.687 / +4.288 / +4.961 ns | sign-off `slack` |
| setup slack, extracted, shift, ss / tt / ff | 0 ns or more | +7.416 / +9.277 / +10.113 ns | +9.003 / +10.864 / +11.700 ns | sign-off `slack` |
| hold slack, extracted, func and shift, ss / tt / ff | 0 ns or more | +0.602 / +0.282 / +0.144 ns | same | sign-off `slack` |
| regional gate enables, setup at ss | 0 ns or more | +2.200 ns or more | +3.739 ns or more | `make grade-paths` |
| decoder wake-up, from the first rate-buffer write into a stopped decoder to its gated clock | 4 `clk_core` cycles or less | 0 cycles for both decoders on the RTL and the routed netlist (the clock returns one cycle ahead of the write) | same | bench `WAKE-UP` line, `runs/bench_wakeup.rst` |
| regional gate clock pin from the port | 1.0 ns or less | 0.434 ns (ss), 0.189 ns (ff) | same | `make trunk-report` |
| clk_core insertion at every flop and SRAM clock pin | 3.5 ns or less (3.45 ns kept for extraction differences) | 3.463 ns (ss), 1.293 ns (ff); 13 ps over the 3.45 ns, listed in `signoff/pending` | same | `make trunk-report` |
| clk_core skew | 0.6 ns or less | 0.539 ns (ss), 0.236 ns (ff) | same | `make trunk-report` |
| clk_rx / clk_mem / clk_cfg insertion | 3.0 ns or less | 2.366 / 1.761 / 1.777 ns (ss) | same | `make trunk-report` |
| clk_rx / clk_mem / clk_cfg skew | 0.5 ns or less | 0.397 / 0.132 / 0.236 ns (ss) | same | `make trunk-report` |
| idle standard-cell power against full load | 15% or less | 3.9% (3.92 of 99.4 mW, estimate) | 4.2% (3.68 of 87.2 mW, estimate) | `make check-power` |
| static IR drop per rail, 8 mW per SRAM | 3% or less | 0.178% (3.21 mV on VGND, estimate) | 0.170% (3.06 mV on VGND, estimate) | sign-off `ir` |
| signal layers / grid layers | met1-met4 / met4-met5 | met1-met4 / met4-met5 | same | sign-off `routing`, `make check-floorplan-final` |
| starting utilization, outline | 46%, 1.4:1 | 46.07% at the floorplan (46.00% at the freeze), 3,179.98 x 2,273.92 um (1.398:1) | same | `make check-floorplan-final`, sign-off `goals` |
| DRC, LVS, antennas | clean | clean: DRC 3 of 3, LVS match, 0 antenna nets | same | sign-off `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner in both modes | same | sign-off `electrical` |
| power at the workload | recorded | 208.9 mW (tt, SRAMs estimated from their typical view) | 192.4 mW | sign-off `power` |
| cells | about 36,000 planned, 72,000 at most | 58,418 synthesized (80,467 placed with tree, repair and tap cells) | same | sign-off `size` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 97.6%, branches 96.0%; 28 of 30, 19 of 20 | same | sign-off `coverage`, `mutants` |
| scan shift through every chain, four-state outputs after reset | pass | 8 of 8 chains (13,092 flops); no unknown control output in 2,195 checks | same | `make check-scan`, `make check-xprop` |
| hand-off views against the flat block | 50 ps per port | worst 36.6 ps (ss, `rst_mem_n`), 20.3 ps (tt), 6.0 ps (ff) over 888 port checks each; LEF pins and netlist ports equal | same | `make check-views` |

Figures that rest on the SRAM's typical-only timing and power view are
estimates. The design is flat, so sign-off's flat timing across a hierarchy
has nothing to judge.

## Speed grades

One RTL and one layout serve two speed grades of clk_core, 90 MHz
(11.111 ns) and 78.75 MHz (12.698 ns). Every other target is the same at
both. The grade is chosen by `SPEED_GRADE` (`90` or `78.75`), which make
passes to the constraints, the sign-off configuration and the project's own
checks. `constraints/grade.sdc` has no default, so a session that is not
told the grade stops. The flow builds the layout at make's grade, which is
90 by default.

| grade | design file | sign-off configuration | locked limits | hand-off constraints |
| --- | --- | --- | --- | --- |
| 90 MHz | `design90.json` | `signoff/dscd90.toml` | `signoff/dscd90.limits.toml` | `views/dscd_func_90.sdc`, `views/dscd_shift_90.sdc` |
| 78.75 MHz | `design.json` | `signoff/dscd.toml` | `signoff/dscd.limits.toml` | `views/dscd_func_78.75.sdc`, `views/dscd_shift_78.75.sdc` |

What both configurations share is written once, in
`signoff/dscd_shared.toml`. The LEF and the Liberty models serve both grades.
`make check-grades` (in CI) holds the two design files equal except for
clk_core's period. `make signoff` builds the layout and views once, then
runs the sign-off command and the project's own checks at each grade of
`SIGNOFF_GRADES` (default `90 78.75`) on that same layout. Each grade keeps
its results in its own folders (`build/signoff/dscd90/`,
`build/checks/dscd90/`, and `dscd` for 78.75 MHz). A single check runs at
another grade as, for example, `make check-views SPEED_GRADE=78.75`.

## Building and testing

The test command, which CI runs:

    make ci

It checks the reference model and the committed test cases, runs the
proofs of the surviving mutants (`tests/proofs/`), the sign-off command's
lock, design, bench, coverage and mutant checks, synthesizes and places the
block with its spare groups (stopping on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
holds the placed design to the floorplan, scan and spare-cell settings,
proves the placed netlist equal to the RTL, runs the sign-off command's early
checks on the placed DEF, the register file's unit testbench
(`make unit-config`) and the cover points of the read-to-clear in the bench
(`make cover`). It ends with a line `N passed, N failed`. CI_TIME_PLACEHOLDER

CI has no routed layout, so the clock tree with the spare flops, routing,
the views and the sign-off command's and the project's own checks of the
routed block run only in `make signoff`.

`make signoff` builds the layout to GDS and the hand-off views, then runs the
whole sign-off command and the project's own checks (trunk report, scan
shift, four-state, power ratio, the floorplan and spare-cell check on the
routed layout and the hand-off view checks) at each grade of
`SIGNOFF_GRADES`. A release run is `make signoff SIGNOFF_FLAGS=--release` in
a clean clone beside the checkout, so that the locked limits are read.
SIGNOFF_TIME_PLACEHOLDER Keep the default thread count, at which a clean clone
rebuilds the layout byte for byte. `make views` writes the hand-off views
(LEF, Liberty at ss, tt and ff, netlists, SDC, SPEF, DEF and GDS) to
`build/views/`, and the committed ones in `views/` must equal those of the
release that is signed off.

Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits, each in a
clone of its own outside `/work`, where the sign-off command's lock check has
nothing to compare and reads N/A, and the release's own limit copies stand
(the locked bench is now release 1.2's, which older commits do not carry).
`doc/releases.rst` gives the commit and commands of each and the result of
trying them: release 1.0 at 61ae294, release 1.1 at 94665e3 (its 90 MHz
release run's commit, with the layout inputs of 47ef4ee) and release 1.2 at
af9f34f.

Other targets: `make synth`, `make place`, `make picture`,
`make layout-picture`, `make clean`, and `make risks`, which measures the
known risks and the integration figures on the routed layout
(`runs/risks.rst`). `make eco` runs the ECO stage between route and finish,
which repairs what the routed block misses on its own extraction and lists
every cell and net it changed in `build/flow/eco_changes.txt`
(`runs/eco.rst`); `make equivalence-eco` proves its netlist equal to the RTL.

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
| `views/` | hand-off views of release 1.3 |
