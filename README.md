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

**Release 1.4 is signed off at both speed grades** (`runs/release_1.4.rst`):
`signoff run signoff/dscd90_eco.toml --release` (90 MHz) and
`signoff run signoff/dscd_eco.toml --release` (78.75 MHz), each in a clean
clone at commit 5e7fe0d through `make signoff SIGNOFF_FLAGS=--release`,
ended **SIGNOFF PASS** with 33 checks passed each (levels not applicable),
and the project's own checks passed at both grades (8 of 8 at each grade:
trunk report, trunk comparison against release 1.3, GDS layer XOR, scan
shift, four-state, power ratio, the routed floorplan and spare check with
the used spares, and the view checks). Nothing is open in `signoff/pending`.

Release 1.4 is release 1.3's routed block with a metal-only ECO made from
its spare gates. A read of `ERROR_RC` (0x06) returns `STATUS.axi_error` in
bit 4 and clears the flag in the cycle that the read is performed, an error
that reaches the flag in that same cycle wins, the flag is now kept through
`rst_mem_n`, `rst_rx_n` and `rst_cfg_n` alone, and `CONFIG[7:0]` reads
version 3 (`doc/interface.rst`). The RTL, bench and unit-bench changes are
patches in `eco/` that make applies to copies; main's `rtl/`, `tb/` and
`tests/` stay release 1.3's. The ECO script (`eco/error_clear.tcl` with
`eco/plan.py`) finds every net by RTL register names or by its logic
function over them, uses 12 spare cells of three groups (no cell added,
removed, moved or resized, fill included), moves the flag's reset pin onto
the core reset's tree, and reroutes the 31 changed nets alone with every
other net held, on met1 to met4. The ECO netlist is proved equal to the
patched RTL, the frozen keep list (ports, placement, base layers, clock
tree, pins, pin order, outline, met5 and via4) holds, and the GDS changes
only on mcon and met1 to met4 (`runs/eco_1.4.png` shows the change).

Release 1.3 is rebuilt from main with the ECO left out: `make signoff
RELEASE=1.3` signs off the frozen layout, which the release clones rebuilt
byte for byte (final DEF 69da218d, GDS 91bd7f0a).

Release 1.3 is a new base layout. The RTL, bench and test cases now hold
release 1.2's register change: a read of `STATUS_DROPS_RC` (0x05) returns the
drop and line-tag error counts and clears them in the same cycle, and
`CONFIG[7:0]` reads version 2 (`doc/interface.rst`, section Registers). Main's
RTL was proved equal to the netlist that release 1.2 signed off, and all 12
bench runs now pass in the four-state simulator as well
(`runs/four_state_bench.rst`).

Spare cells. The layout carries 55 spare groups for metal-only fixes, each
13 gates (two each of `nand2_2`, `nor2_2` and `inv_2`, and one each of
`and2_2`, `or2_2`, `mux2_2`, `xor2_2`, `a21oi_2`, `o21ai_2` and `buf_4`) with
a `conb_1` that ties every input, outputs open, fixed and `dont_touch`. They
cover the 3.969 mm2 of legal standard-cell area at a pitch of 268.6 um
derived from it, with two groups on each edge line store's band face, so
that every cell outside the macros' zones is within 257.1 um of a group and
every cell in an edge channel within 526.6 um. 117 spare flops (`dfrtp_1`,
data tied low, reset inactive) sit on leaf nets of every clock's tree, added
after the tree, at most 11.8 um from their leaf buffer and outside the scan
chains. All 1,004 spare cells take 9,010 um2, 1% of the cell area. The
floorplan check in CI holds them to the plan (specification, section Spare
cells; `runs/spare_checks.rst`).

Release 1.2 (`runs/release_1.2.rst`, commit af9f34f) is release 1.1's layout
with the register change as a 50-cell functional ECO, signed off at both
grades. Release 1.1 (`runs/release_1.1.rst`, layout of 47ef4ee) and release
1.0 (`runs/release_1.0.rst`, layout of 135ed0b, record at 61ae294) are the
earlier layouts. Each older release is rebuilt from its own commit
(`doc/releases.rst`).

Known weaknesses:

- The GDS check of release 1.4 lets a contact change at any cell on one of
  the 31 changed nets. Held to the cells whose pins the ECO moved, as the
  plan words it, it fails on 16 of the 44 changed contacts, which sit at
  drivers that lost their only load and at spare inputs of the used groups'
  tie nets, where the router redrew the wires of nets it had to reroute.
  Nothing changed below mcon or on via4 and met5.
- One error can be returned by two reads of 0x06 when its synchronized
  pulse lasts two clk_core cycles and a read falls in the second; no error
  is lost (specification, section Clearable AXI error flag).
- The ECO's stop on a net past its derived antenna length is shown with a
  wire added to the routed DEF, because the router did not take a least
  length given to a net (`tools/README.rst`).
- The 15 ps per-sink bar of the clock comparison is met with 4.3 ps
  to spare at the worst sink, where new wires couple to a clock net.
- The regional gate enables keep less setup than in release 1.1 (+1.277 ns
  at ss at 90 MHz against +2.200, parser gate the worst; +2.816 ns at
  78.75 MHz), and the pins moved along their edges, so a top built on
  release 1.1's LEF must take release 1.3's (`doc/integration.rst`).
- The read-to-clear's line-tag count is saturated only in the unit
  testbench, since each tag error costs a decoded chunk; the bench
  saturates the drop count. A reply lost to a ring reset loses its counts,
  as the specification says.
- Sign-off `mutants` passes but still lists three survivors, because its own
  proofs stop undecided after a minute: a wake-up term in `clock_control`,
  the head bypass of the line window and a term in `color_history`. Each is
  proved equivalent by a script in `tests/proofs/` (`runs/mutants.rst`),
  which `make proofs` runs in CI; sign-off does not run them.
- The DSC bitstream is a reduced form of DSC 1.2; conformance with VESA's
  reference model is untested.
- The scan check simulates shift only, not capture.
- The ECO stage pads again the taps behind a clock driver that it splits and
  repairs hold only at the ends that miss (`runs/eco.rst`).
- The wake-up count never starts on this design. A proof shows, for each
  decoder, that no rate-buffer write finds its clock enable low
  (`tests/proofs/wake_write.sh`), so the 0-cycle figure does not show the
  margin left (`runs/bench_wakeup.rst`, `runs/mutants.rst`).
- The timing models write the reset pins' arcs with ideal clocks, which
  holds their 10 ns budget within 35.7 ps of flat timing
  (`runs/views.rst`).
- The gate-level runs of sign-off use functional cell models without
  delays; timing rests on static analysis alone.
- `scripts/check_floorplan.py` does not check that no wire crosses a macro,
  judges the starting utilization on the floorplan DEF alone, and takes a
  buffer's polarity from its output pin's name (Y inverts), as the kit
  names them (`runs/own_check_faults.rst`).

## Targets and results

Figures come from the release 1.4 runs of each grade in clean clones
(`runs/release_1.4.rst`): slack, power and the other sign-off figures from
the sign-off command, clock figures from the trunk report of the 90 MHz run
on sign-off's parasitics. Every figure that release 1.3 had is unchanged by
the ECO. Where the grades share a figure, it is given once.

| target | limit | 90 MHz grade (11.111 ns) | 78.75 MHz grade (12.698 ns) | source |
| --- | --- | --- | --- | --- |
| sustained decode rate, 2560-wide source at 2 x 2 | 276.0 / 241.5 Mpixel/s or more | 310.6 Mpixel/s | 271.8 Mpixel/s | bench `+test=workload`, sign-off `goals` |
| setup slack, extracted, func, ss / tt / ff, 5% OCV | 0 ns or more | +0.508 / +3.817 / +4.238 ns | +0.715 / +3.817 / +4.968 ns | sign-off `slack` |
| setup slack, extracted, shift, ss / tt / ff | 0 ns or more | +6.731 / +8.891 / +9.897 ns | +8.318 / +10.478 / +11.484 ns | sign-off `slack` |
| hold slack, extracted, func / shift, ss / tt / ff | 0 ns or more | +0.614 / +0.291 / +0.167 ns, shift +0.641 / +0.302 / +0.174 ns | same | sign-off `slack` |
| regional gate enables, setup at ss | 0 ns or more | +1.277 ns or more | +2.816 ns or more | `make grade-paths` |
| decoder wake-up, from the first rate-buffer write into a stopped decoder to its gated clock | 4 `clk_core` cycles or less | 0 cycles for both decoders on the RTL and the routed netlist (the clock returns one cycle ahead of the write) | same | bench `WAKE-UP` line, `runs/bench_wakeup.rst` |
| regional gate clock pin from the port | 1.0 ns or less | 0.441 ns (ss), 0.191 ns (ff) | same | `make trunk-report` |
| clk_core insertion at every flop and SRAM clock pin | 3.5 ns or less (3.45 ns kept for extraction differences) | 3.432 ns (ss), 1.259 ns (ff) | same | `make trunk-report` |
| clk_core skew | 0.6 ns or less | 0.564 ns (ss), 0.206 ns (ff) | same | `make trunk-report` |
| clk_rx / clk_mem / clk_cfg insertion | 3.0 ns or less | 2.180 / 1.917 / 1.634 ns (ss) | same | `make trunk-report` |
| clk_rx / clk_mem / clk_cfg skew | 0.5 ns or less | 0.227 / 0.126 / 0.204 ns (ss) | same | `make trunk-report` |
| idle standard-cell power against full load | 15% or less | 4.0% (4.01 of 99.8 mW, estimate) | 4.3% (3.74 of 87.6 mW, estimate) | `make check-power` |
| static IR drop per rail, 8 mW per SRAM | 3% or less | 0.178% (3.21 mV on VGND, estimate) | 0.170% (3.06 mV on VGND, estimate) | sign-off `ir` |
| signal layers / grid layers | met1-met4 / met4-met5 | met1-met4 / met4-met5 | same | sign-off `routing`, `make check-floorplan-final` |
| starting utilization, outline | 46%, 1.4:1 | 46.07% at the floorplan (46.00% at the freeze), 3,179.98 x 2,273.92 um (1.398:1); 49.34% routed with the spares | same | `make check-floorplan-final`, sign-off `goals` |
| DRC, LVS, antennas | clean | clean: DRC 3 of 3, LVS match, 0 antenna nets | same | sign-off `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner in both modes | same | sign-off `electrical` |
| power at the workload | recorded | 209.2 mW (tt, SRAMs estimated from their typical view) | 192.6 mW | sign-off `power` |
| cells | about 36,000 planned, 72,000 at most | 58,460 synthesized (81,890 placed with tree, repair, taps and 1,004 spare cells) | same | sign-off `size` |
| spare cells | about 55 groups within 10%, each cell within the derived distance | 55 groups, 117 flops; farthest cell 234.5 um (bar 257.1), in an edge channel 514.2 um (bar 526.6) | same | `make check-floorplan-final` |
| metal-only change on release 1.3 | spare cells only, met5 and via4 untouched | 0 cells added, removed, moved or resized; 12 spare cells of 3 groups used; 31 nets rerouted; frozen keep list 9 of 9 | same | sign-off `frozen`, `goals` |
| clock sinks against release 1.3 | 15 ps or less at ss and ff | worst 10.72 ps (ss), 3.05 ps (ff) over 13,227 sinks | same | `make trunk-compare` |
| GDS against release 1.3 | nothing below mcon, mcon only at reconnected cells | 8 layers changed (mcon, met1 to met4 and their vias), none below mcon; contacts only at cells on changed nets (see the weaknesses) | same | `make check-gds-xor` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 97.6%, branches 96.2%; 28 of 30, 19 of 20 | same | sign-off `coverage`, `mutants` |
| scan shift through every chain, four-state outputs after reset | pass | 8 of 8 chains (13,092 flops, 117 spare flops left out); no unknown control output in 2,195 checks | same | `make check-scan`, `make check-xprop` |
| hand-off views against the flat block | 50 ps per port | worst 35.7 ps (ss, `rst_cfg_n`), 19.4 ps (tt), 5.4 ps (ff) over 888 port checks each; LEF pins and netlist ports equal | same | `make check-views` |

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
`signoff/dscd_shared.toml`. Release 1.4's changed block has a configuration
at each grade, `signoff/dscd90_eco.toml` and `signoff/dscd_eco.toml`, on the
locked limits `signoff/dscd90_eco.limits.toml` and
`signoff/dscd_eco.limits.toml` (the same as each grade's) and the design
files `design90_eco.json` and `design_eco.json`, which `make eco-design`
derives from the grade's own and which point at the patched copies. The LEF and the Liberty models serve both grades.
`make check-grades` (in CI) holds the two design files equal except for
clk_core's period. `make signoff` builds the layout and views once, then
runs the sign-off command and the project's own checks at each grade of
`SIGNOFF_GRADES` (default `90 78.75`) on that same layout. Each grade keeps
its results in its own folders (`build/signoff/dscd90_eco/`,
`build/checks/dscd90_eco/`, and `dscd_eco` for 78.75 MHz; without `_eco`
for release 1.3). A single check runs at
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
(`make cover`). For release 1.4 it also checks the changed block's design
files, applies the patches in `eco/`, runs the patched unit benches of the
register file and the write master (`make eco-unit`) and sign-off's design
and bench checks of the patched RTL at make's grade, whose runs hold the
0x06 register checks, the error train and the memory-port reset of the flag.
Coverage and mutants of the patched RTL, its bench at the other grade and
the cover point of the same-cycle clear (`make eco-cover`) run only in
`make signoff`, to keep CI near 20 minutes. It ends with a line
`N passed, N failed`. On a fresh clone with an
empty HOME, alone on the machine at the default core count, it passed all 16
steps at commit 841f479 in 981 seconds (16.4 minutes); the commits after it
change run records, excerpts and documents only.

CI has no routed layout, so the clock tree with the spare flops, routing,
the views and the sign-off command's and the project's own checks of the
routed block run only in `make signoff`.

`make signoff` builds release 1.3's layout to GDS, applies the patches,
synthesizes the patched RTL, runs the ECO (`make eco-layout`) and builds the
changed block's views. It proves the ECO netlist equal to the patched RTL
(`make eco-equivalence`), runs the patched unit benches and the cover
point, then runs the whole sign-off command and the project's own checks
(trunk report, trunk comparison against release 1.3, GDS layer XOR, scan
shift, four-state, power ratio, the floorplan and spare-cell check with the
used spares, and the hand-off view checks) on the changed block at each
grade of `SIGNOFF_GRADES`. `make signoff RELEASE=1.3` signs off release
1.3's layout with the base configurations instead. `make eco-measure` gives
loads, slews and slack around the change on both layouts, and
`make eco-picture` draws `runs/eco_1.4.png`. A release run is `make signoff SIGNOFF_FLAGS=--release` in
a clean clone beside the checkout, so that the locked limits are read.
For release 1.4 the build from synthesis to the changed block's views
took about 10 minutes on 6 threads, and the sign-off command and own checks
of one grade about 95 minutes on 7 cores with both grades side by side in
two clones. Two sign-off runs that reach their routing checks together can
exceed the machine's memory: start the second when the first is past it.
Keep the default thread count, at which a clean clone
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
| `doc/` | specification, interface, integration notes, design review, releases |
| `runs/` | table of runs and run records |
| `eco/` | release 1.4's patches, ECO scripts and make include |
| `views/` | hand-off views of release 1.3, and release 1.4's Liberty in `views/release_1.4/` |
