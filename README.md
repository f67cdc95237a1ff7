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

Main's layout is now built for the 90 MHz grade (`SPEED_GRADE = 90`, the
flow's target) and is **not signed off at either grade**: the release runs
of the sign-off command (`signoff run signoff/dscd90.toml --release` and
`signoff run signoff/dscd.toml --release` from a clean clone) have not been
run on it. Release 1.0, signed off at 78.75 MHz (SIGNOFF PASS, 32 checks,
`runs/release_1.0.rst`), is the layout that commit 135ed0b builds; check
that commit out and run `make signoff SIGNOFF_FLAGS=--release` to rebuild
it, since its flow and constraints differ from main's.

On main's layout (run 90d, `runs/speed_grade_90.rst`), `signoff run
--only parasitics,electrical,clocks,slack` at the 90 MHz grade passes, with
setup +0.896 ns at ss (11.111 ns) and hold +0.144 ns at ff in mode func.
The trunk report gives clk_core insertion 3.463 ns and skew 0.539 ns at ss.
At the 78.75 MHz grade the same layout meets setup by +1.687 ns and hold by
+0.144 ns. clk_core insertion is 13 ps over the 3.45 ns kept in hand for extraction
differences (listed in `signoff/pending`). The core's reset flags for
`rst_rx_n` and `rst_mem_n` take one more clk_core edge, as the
specification's reset table requires at 11.111 ns. Each grade has its own
design file and sign-off configuration (`design90.json`,
`signoff/dscd90.toml`), the constraints take clk_core's period from
`constraints/grade.sdc`, and the views were renewed from this layout.

On the same layout the view checks pass at both grades (888 port checks a
corner, models within 36.6 ps of flat timing, worst at `rst_mem_n` at ss),
and the routed floorplan check passes with a utilization of 46.07% at the
floorplan against 46.00% at the freeze. CI on main runs every bench run at
11.111 ns on the RTL (workload 310.6 Mpixel/s against 276.0).

Not run on this layout: the release runs at both grades (gate-level runs
with the reset runs, power, IR, DRC, LVS, faults, record), the other own
checks (trunk report through `make`, scan shift, four-state run, power
ratio) at either grade, and a clean rebuild at the default thread count
(run 90d was built with 8 threads from the clock tree on).

Known weaknesses:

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
- The timing models now write the reset pins' arcs with ideal clocks, which
  holds their 10 ns budget within 40 ps on the release layout
  (`runs/views.rst`); the view checks have not been run on main's layout.
- `scripts/check_floorplan.py` does not check that no wire crosses a macro,
  judges utilization on the floorplan DEF alone, and takes a buffer's
  polarity from its output pin's name (Y inverts), as the kit names them
  (`runs/own_check_faults.rst`).

## Targets and results

Figures come from the release layout (commit 135ed0b): slack, power and
the other sign-off figures from the release run in a clean clone
(`runs/release_1.0.rst`), clock figures from the trunk report on sign-off's
parasitics, unless the row names another run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| sustained decode rate, 2560-wide source at 2 x 2 | 241.5 Mpixel/s or more | 271.8 Mpixel/s | bench `+test=workload` |
| setup and hold slack, extracted, func and shift, ss / tt / ff, 5% OCV | 0 ns or more | all met: func setup +1.057 / +4.181 / +4.873 ns, hold +0.651 / +0.314 / +0.170 ns; shift setup +8.504 / +10.603 / +11.518 ns, hold +0.666 / +0.315 / +0.170 ns | sign-off `slack` |
| decoder wake-up, from the first rate-buffer write into a stopped decoder to its gated clock | 4 `clk_core` cycles or less | 0 cycles for both decoders on the RTL and the routed netlist of cf8083e (the clock returns one cycle ahead of the write) | bench `WAKE-UP` line, `runs/bench_wakeup.rst` |
| regional gate clock pin from the port | 1.0 ns or less | 0.453 ns (ss), 0.199 ns (ff) | `make trunk-report` |
| clk_core insertion at every flop and SRAM clock pin | 3.5 ns or less | 3.441 ns (ss), 1.275 ns (ff) | `make trunk-report` |
| clk_core skew | 0.6 ns or less | 0.510 ns (ss), 0.200 ns (ff) | `make trunk-report` |
| clk_rx / clk_mem / clk_cfg insertion | 3.0 ns or less | 2.421 / 1.621 / 1.753 ns (ss) | `make trunk-report` |
| clk_rx / clk_mem / clk_cfg skew | 0.5 ns or less | 0.338 / 0.100 / 0.207 ns (ss) | `make trunk-report` |
| idle standard-cell power against full load | 15% or less | 4.0% (3.48 of 87.1 mW, estimate) | `make check-power` (release run) |
| static IR drop per rail, 8 mW per SRAM | 3% or less | 0.17% (2.97 mV on VPWR, 3.06 mV on VGND, estimate) | sign-off `ir` |
| signal layers / grid layers | met1-met4 / met4-met5 | met1-met4 / met4-met5 | sign-off `routing`, `make check-floorplan-final` |
| starting utilization, outline | 46%, 1.4:1 | 46.00%, 3,179.98 x 2,273.92 um (1.398:1) | `make check-floorplan`, sign-off `goals` |
| DRC, LVS, antennas | clean | clean: DRC 3 of 3 decks, LVS match, 0 antenna nets | sign-off `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner in both modes | sign-off `electrical` |
| power at the workload | recorded | 192.3 mW (tt, SRAMs estimated from their typical view) | sign-off `power` |
| cells | about 36,000 planned, 72,000 at most | 56,519 synthesized | sign-off `size` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass (28 of 30, 19 of 20) | sign-off `coverage`, `mutants` |
| scan shift through every chain, four-state outputs after reset | pass | 8 of 8 chains (13,090 flops); no unknown control output in 2,195 checks | `make check-scan`, `make check-xprop` |
| hand-off views against the flat block | 50 ps per port | worst 4.9 ps (ss), 2.6 ps (tt), 2.1 ps (ff) over 884 port checks each; LEF pins and netlist ports equal | `make check-views` |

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
design, bench, coverage and mutant checks, synthesizes and
places the block (stopping on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), holds the
placed design to the floorplan and scan settings, proves the placed netlist
equal to the RTL, and runs the sign-off command's early checks on the placed
DEF. It ends with a line `N passed, N failed`.

To rebuild release 1.0, check out its commit 61ae294 in a clean clone
beside the checkout (so that the locked limits are read), run
`make gds views` and then `make signoff SIGNOFF_FLAGS=--release`. `make views` writes the hand-off
views (LEF, Liberty at ss, tt and ff, netlists, SDC, SPEF, DEF and GDS) to
`build/views/`, and the committed ones in `views/` must equal them.

`make signoff` builds the layout to GDS and runs the whole sign-off command and the project's own checks (trunk report, scan shift, four-state, power ratio, the floorplan check on the routed layout and the hand-off view checks); with the layout built, it took 83 minutes on 14 of this machine's cores with `SIGNOFF_FLAGS=--release`, whose faults check also simulates the power fault's netlist, and the build from synthesis to the views takes about 25 minutes more. Other targets: `make synth`, `make place`, `make picture`, `make layout-picture`, `make clean`, and `make risks`, which measures the known risks and the integration figures on the routed layout (`runs/risks.rst`). `make eco` runs the ECO stage between route and finish, which repairs what the routed block misses on its own extraction and lists every cell and net it changed in `build/flow/eco_changes.txt` (`runs/eco.rst`); `make equivalence-eco` proves its netlist equal to the RTL.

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
