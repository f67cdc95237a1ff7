# Degu-DSCD

Degu-DSCD is the compressed-video decoder and mosaic writer of a multiviewer
and video-wall controller. It takes compressed slices of 8-bit RGB video on a
128-bit AXI4-Stream, decodes them in two slice decoders of one group of three
pixels per clock each, scales each source down by 2 or 4 in each direction,
and writes the scaled windows into a frame buffer through a 128-bit AXI4
write master. Configuration registers sit on the chip's register ring. It is
one flat sky130hd block with nine 512 x 32 SRAMs and four asynchronous
clocks, laid out in two outlines from one RTL: the standard outline of the
requirements and a compact derivative for a smaller floorplan slot. Each
layout serves two speed grades of `clk_core`, 78.75 MHz and 90 MHz, each
timed at ss, 1.60 V, 100 C.

![Routed layout of the standard outline](runs/layout.png)

The coding tools follow DSC 1.2 in a reduced form that the specification
defines bit for bit. The project's Python model is the reference, and
conformance with VESA's own reference model is untested.

## Status

Release 2.1: **the sign-off command passes both outlines at both grades**
(SIGNOFF PASS in four release runs in clean clones, 32 checks each). The
project's own checks pass 8 of 8 on the standard outline and 7 of 7 on the
compact outline at each grade; in the compact outline three of their
targets stay missed and listed in `signoff/pending`: clk_core insertion
(3.678 ns at ss against 3.5 ns), clk_core skew (0.618 ns against 0.6 ns)
and the regional gate cluster's place (`runs/release_2.1.rst`).

| outline | grade | configuration | release run | verdict |
| --- | --- | --- | --- | --- |
| standard | 90 MHz | `signoff/dscd90.toml` | clean clone at 168eb04 | SIGNOFF PASS: 32 checks passed; own checks 8 of 8 |
| standard | 78.75 MHz | `signoff/dscd.toml` | clean clone at 168eb04 | SIGNOFF PASS: 32 checks passed; own checks 8 of 8 |
| compact | 90 MHz | `signoff/dscd90_compact.toml` | clean clone at 168eb04 | SIGNOFF PASS: 32 checks passed; own checks 7 of 7, two of them with the listed misses |
| compact | 78.75 MHz | `signoff/dscd_compact.toml` | clean clone at 168eb04 | SIGNOFF PASS: 32 checks passed; own checks 7 of 7, two of them with the listed misses |

The runs at 168eb04 rebuilt release 2.1's layouts byte for byte (its
release runs were made at 56aa6f0 and c273a2a); that commit recodes the
test case `widths` and adds the sign-off fault `bp_line_start_bench`
(`runs/release_2.1.rst`, section Sign-off after the block-prediction case).

Release 2.1 repairs three faults of release 2.0's RTL. The AXI4 write
master asserts WVALID for a burst once its address is offered, without
waiting for AWREADY (AMBA AXI4, section A3.3.1), so a slave that takes the
address only with its data no longer deadlocks it. At `rst_rx_n` the
parser loses only the beats still in the stream FIFO: it finishes the beat
and header that it holds, and zero-fills and counts as a drop only a chunk
whose remaining words were still in the FIFO. A packet whose last beat
carries no word after exactly its declared words is no longer counted as a
drop. Unit benches cover each (`make unit`), and the locked bench's new
`axi_backpressure` case, a slave that waits for WVALID before AWREADY,
passes on the RTL and the netlists. Ports and registers are unchanged, and
`CONFIG[7:0]` reads version 3 (`doc/interface.rst`, section Earlier
releases).

Both outlines are new layouts of the repaired RTL on release 2.0's
outlines, macro places, grids and pin plans. The standard outline's pins
equal release 1.3's and 1.4's (471 LEF pins equal), so a top built on those
abstracts takes release 2.1's unchanged. Its leaf trees take at most 500
registers, half of release 2.0's, because one 1 mm tap of the new placement
came out 0.3 ns late. Every timing, clock, power, drop and layout target of
the standard outline is met at both grades (table below), with clk_core's
insertion at 3.475 ns against 3.5 ns, closer than the 3.45 ns that the
project keeps for extraction differences. The compact outline is a
derivative on its own frozen die of 2,778.40 x 1,982.88 um. It misses two
clock targets of the specification, clk_core insertion (3.678 ns against
3.5 ns) and skew (0.618 ns against 0.6 ns) at ss, and the plan's place of
the regional gate cluster (154.1 um from the clk_core register centroid
against 70 um); these are listed in `signoff/pending`, where the project's
own checks read them as open items, and the compact outline is not signed
off against the specification while they stand. Its stop at global route
is the insertion target itself, since its tree misses the target after
routing in any case (`runs/release_2.1.rst`).

Spare cells. Each layout carries 55 spare groups for metal-only fixes, each
13 gates (two each of `nand2_2`, `nor2_2` and `inv_2`, and one each of
`and2_2`, `or2_2`, `mux2_2`, `xor2_2`, `a21oi_2`, `o21ai_2` and `buf_4`) with
a `conb_1` that ties every input, outputs open, fixed and `dont_touch`, and
117 spare flops (`dfrtp_1`, data tied low, reset inactive) on leaf nets of
every clock's tree, at most 30 um from their leaf buffer and outside the
scan chains. In the standard outline the groups cover the 3.969 mm2 of legal
standard-cell area at a pitch of 268.6 um, so that every cell outside the
macros' zones is within 257.1 um of a group and every cell in an edge
channel within 526.6 um (specification, section Spare cells;
`runs/spare_checks.rst`).

Earlier releases are rebuilt from their own commits (`doc/releases.rst`):
release 1.4 (the metal-only ECO on release 1.3, `runs/release_1.4.rst`) and
release 1.3 (`runs/release_1.3.rst`) at 61907e2, release 1.2 at af9f34f,
release 1.1 at 94665e3 and release 1.0 at 61ae294.

Known weaknesses:

- The compact outline misses the specification's clk_core insertion
  (3.678 ns at ss against 3.5 ns) and skew (0.618 ns against 0.6 ns). The
  tree pads every tap to its latest branch, the beat FIFO's eight entry
  gates at the east edge, each over 145 registers in a 940 um column under a
  four-level tree, and the ECO rounds split clock drivers beside the gate
  cluster. Ten trees of release 2.0 and five of release 2.1 were no better
  (`runs/compact_route.rst`, `runs/release_2.1.rst`), and the compact
  flow's stop at global route is the 3.5 ns target itself. The regional
  gate cluster sits 154.1 um from the clk_core register centroid against
  the plan's 70 um, since the beat FIFO's registers at the east edge pull
  the centroid east, and the rule keeps the cluster on the middle line. All
  three are rows of `signoff/pending`; the trunk report and the floorplan
  check print `OPEN` for them.
- The standard outline's clk_core insertion at ss, 3.475 ns, meets the
  specification's 3.5 ns but not the 3.45 ns that the project keeps for
  extraction differences (release 2.0: 3.421 ns). Its latest sink is a
  memory clock pin, whose view is typical only.
- The regional gate enables keep less setup than in release 1.3 (+0.621 ns
  at ss at 90 MHz against +1.277, the parser gate the worst), positive at
  both grades.
- One error can be returned by two reads of 0x06 when its synchronized
  pulse lasts two clk_core cycles and a read falls in the second; no error
  is lost (specification, section Clearable AXI error flag).
- The read-to-clear's line-tag count is saturated only in the unit
  testbench, since each tag error costs a decoded chunk; the bench
  saturates the drop count. A reply lost to a ring reset loses its counts
  or the error flag, as the specification says.
- Sign-off `mutants` passes but lists four survivors. Three, a wake-up
  term in `clock_control`, the head bypass of the line window and a term in
  `color_history`, are proved equivalent by scripts in `tests/proofs/`,
  which `make proofs` runs in CI, since the check's own proofs stop
  undecided after a minute. The fourth, the parser's stream-reset flag
  stuck low, survives the locked bench, which never cuts a packet with a
  stream reset; the parser's unit bench (`make unit-parser`) kills it
  (`runs/mutants.rst`).
- The model's encoder tries block prediction only from group 4 of a line,
  so only the case `widths`, which codes groups 0 to 3 of every line in BP
  with every vector, tests BP vectors that reach before the line's start or
  into the groups just decoded. A mutant of that validity select outside
  the check's draw fails the bench runs `lines` and `axi_backpressure` on
  it, and the sign-off fault `bp_line_start_bench` applies it in every
  full run (`runs/mutants.rst`).
- The DSC bitstream is a reduced form of DSC 1.2; conformance with VESA's
  reference model is untested.
- The scan check simulates shift only, not capture.
- The ECO stage pads again the taps behind a clock driver that it splits and
  repairs hold only at the ends that miss (`runs/eco.rst`).
- The wake-up count never starts on this design. A proof shows, for each
  decoder, that no rate-buffer write finds its clock enable low
  (`tests/proofs/wake_write.sh`), so the 0-cycle figure does not show the
  margin left (`runs/bench_wakeup.rst`, `runs/mutants.rst`).
- The timing models write the reset pins' arcs with ideal clocks, given
  each clock's slowest slew at the synchronizers, which holds their 10 ns
  budget within 15.8 ps of flat timing (`runs/views.rst`,
  `runs/release_2.1.rst`). The view check compares only ends at a register,
  a macro or a port, since ends that case analysis cuts off check nothing.
- The gate-level runs of sign-off use functional cell models without
  delays; timing rests on static analysis alone.
- `scripts/check_floorplan.py` does not check that no wire crosses a macro,
  judges the starting utilization on the floorplan DEF alone, and takes a
  buffer's polarity from its output pin's name (Y inverts), as the kit
  names them (`runs/own_check_faults.rst`).

## Targets and results

### Standard outline

Figures come from the release 2.1 runs of each grade in clean clones at
56aa6f0 (`runs/release_2.1.rst`): slack, power and the other sign-off figures from
the sign-off command, clock figures from the trunk report of the 90 MHz run
on sign-off's parasitics, the gate enables from `make grade-paths` in each
clone. Where the grades share a figure, it is given once.

| target | limit | 90 MHz grade (11.111 ns) | 78.75 MHz grade (12.698 ns) | source |
| --- | --- | --- | --- | --- |
| sustained decode rate, 2560-wide source at 2 x 2 | 276.0 / 241.5 Mpixel/s or more | 310.6 Mpixel/s | 271.8 Mpixel/s | bench `+test=workload`, sign-off `goals` |
| setup slack, extracted, func, ss / tt / ff, 5% OCV | 0 ns or more | +0.375 / +3.986 / +4.277 ns | +1.486 / +4.178 / +5.022 ns | sign-off `slack` |
| setup slack, extracted, shift, ss / tt / ff | 0 ns or more | +6.842 / +8.960 / +9.926 ns | +8.429 / +10.547 / +11.513 ns | sign-off `slack` |
| hold slack, extracted, func and shift, ss / tt / ff | 0 ns or more | +0.657 / +0.307 / +0.167 ns | same | sign-off `slack` |
| regional gate enables, setup at ss | more than 0 ns | +0.621 ns or more | +2.160 ns or more | `make grade-paths` |
| decoder wake-up, from the first rate-buffer write into a stopped decoder to its gated clock | 4 `clk_core` cycles or less | 0 cycles for both decoders on the RTL and the routed netlist | same | bench `WAKE-UP` line, `runs/bench_wakeup.rst` |
| regional gate clock pin from the port | 1.0 ns or less | 0.474 ns (ss), 0.208 ns (ff) | same | `make trunk-report` |
| clk_core insertion at every flop and SRAM clock pin | 3.5 ns or less (3.45 ns kept for extraction differences) | 3.475 ns (ss), 1.281 ns (ff); over the 3.45 ns kept | same | `make trunk-report` |
| clk_core skew | 0.6 ns or less | 0.494 ns (ss), 0.204 ns (ff) | same | `make trunk-report` |
| clk_rx / clk_mem / clk_cfg insertion | 3.0 ns or less | 2.121 / 1.891 / 1.668 ns (ss) | same | `make trunk-report` |
| clk_rx / clk_mem / clk_cfg skew | 0.5 ns or less | 0.245 / 0.133 / 0.203 ns (ss) | same | `make trunk-report` |
| idle standard-cell power against full load | 15% or less | 4.0% (estimate) | 4.3% (estimate) | `make check-power` |
| static IR drop per rail, 8 mW per SRAM | 3% or less | 0.178% (3.21 mV, estimate) | 0.170% (3.06 mV, estimate) | sign-off `ir` |
| signal layers / grid layers | met1-met4 / met4-met5 | met1-met4 / met4-met5 | same | sign-off `routing`, `make check-floorplan-final` |
| starting utilization, outline | 46%, 1.4:1 | 46.05% at the floorplan (46.00% at the freeze), 3,179.98 x 2,273.92 um (1.398:1); 49.52% routed with the spares | same | `make check-floorplan`, sign-off `goals` |
| pins | release 1.3's layer, rectangle and order | 469 of 469 on the plan; 471 LEF pins equal to release 1.4's | same | `make check-floorplan-final`, `make check-lef-pins` |
| DRC, LVS, antennas | clean | clean: DRC 3 of 3, LVS match, 0 antenna nets | same | sign-off `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner in both modes | same | sign-off `electrical` |
| power at the workload | recorded | 211.7 mW (tt, SRAMs estimated from their typical view) | 194.8 mW | sign-off `power` |
| cells | about 36,000 planned, 72,000 at most | 58,118 synthesized (81,943 placed with tree, repair, taps and 1,004 spare cells) | same | sign-off `size` |
| spare cells | about 55 groups within 10%, each cell within the derived distance | 55 groups, 117 flops; farthest cell 227.2 um (bar 257.1), in an edge channel 514.2 um (bar 526.6) | same | `make check-floorplan-final` |
| gate-level runs | every run from every start | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass (lines 97.7%, branches 95.8%; mutants 93.3% and 90.0%), 4 survivors answered (`runs/mutants.rst`) | same | sign-off `coverage`, `mutants` |
| scan shift through every chain, four-state outputs after reset | pass | 8 of 8 chains (13,094 flops, 117 spare flops left out); no unknown control output in 2,195 checks | same | `make check-scan`, `make check-xprop` |
| hand-off views against the flat block | 50 ps per port | worst 15.8 ps (ss, `rst_mem_n`), 9.7 ps (tt), 2.7 ps (ff) | same | `make check-views` |

### Compact outline

The compact outline has its own outline requirement (specification,
section Compact outline): the core is frozen at 2,758.16 x 1,961.12 um from
the standard outline's freeze figures at 60%, with a die of
2,778.40 x 1,982.88 um (5,509,234 um2, 1.401:1). Every other target is the
standard outline's. Figures come from the release 2.1 runs of each grade in
clean clones at c273a2a (`runs/release_2.1.rst`), on the layout with final
DEF 4f1a5132, with the gate enables from `make grade-paths` in each clone
on sign-off's parasitics of the same layout.

| target | limit | 90 MHz grade (11.111 ns) | 78.75 MHz grade (12.698 ns) | source |
| --- | --- | --- | --- | --- |
| die area, outline | 5,509,100 to 5,509,400 um2, 60% of the compact core at the start | 5,509,234 um2; 60.05% at the floorplan, 64.33% routed | same | sign-off `goals`, `make check-floorplan` |
| sustained decode rate | 276.0 / 241.5 Mpixel/s or more | 310.6 Mpixel/s | 271.8 Mpixel/s | sign-off `goals` |
| setup slack, extracted, func, ss / tt / ff, 5% OCV | 0 ns or more | +0.246 / +3.558 / +4.010 ns | +1.785 / +4.303 / +4.756 ns | sign-off `slack` |
| setup slack, extracted, shift, ss / tt / ff | 0 ns or more | +6.876 / +8.990 / +9.948 ns | +8.463 / +10.577 / +11.535 ns | sign-off `slack` |
| hold slack, func / shift, ss / tt / ff | 0 ns or more | +0.515 / +0.235 / +0.115 ns; +0.570 / +0.235 / +0.115 ns | same | sign-off `slack` |
| regional gate enables, setup at ss | more than 0 ns | +0.863 ns | +2.402 ns | `make grade-paths` |
| regional gate clock pin from the port | 1.0 ns or less | 0.423 ns (ss), 0.181 ns (ff) | same | `make trunk-report` |
| clk_core insertion | 3.5 ns or less (3.45 ns kept) | **3.678 ns (ss), missed**; 1.359 ns (ff) | same | `make trunk-report`, listed in `signoff/pending` |
| clk_core skew | 0.6 ns or less | **0.618 ns (ss), missed**; 0.251 ns (ff) | same | `make trunk-report`, listed in `signoff/pending` |
| clk_rx / clk_mem / clk_cfg insertion, skew | 3.0 / 0.5 ns or less | 2.401 / 1.555 / 1.681 ns; 0.402 / 0.092 / 0.180 ns (ss) | same | `make trunk-report` |
| regional gate cluster | within 70 um of the clk_core register centroid, on the middle line | **154.1 um, missed** | same | `make check-floorplan-final`, listed in `signoff/pending` |
| idle standard-cell power against full load | 15% or less | 3.9% (estimate) | 4.1% (estimate) | `make check-power` |
| static IR drop per rail | 3% or less | 0.182% (3.27 mV, estimate) | 0.173% (3.12 mV, estimate) | sign-off `ir` |
| DRC, LVS, antennas | clean | clean | same | sign-off `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner in both modes | same | sign-off `electrical` |
| signal layers / grid layers | met1-met4 / met4-met5 | met1-met4 / met4-met5 | same | sign-off `routing`, `make check-floorplan-final` |
| pins | the standard order on each edge | 469 of 469 on the compact plan | same | `make check-floorplan-final` |
| power at the workload | recorded | 214.1 mW (tt, estimate) | 196.9 mW | sign-off `power` |
| cells | 72,000 at most | 58,118 synthesized (79,143 placed) | same | sign-off `size` |
| spare cells | about 55 groups within 10%, each cell within the derived distance | 55 groups at a pitch of 197.6 um, 117 flops; farthest cell 171.7 um (bar 189.1), in a macro zone 521.6 um (bar 526.6); farthest flop 12.4 um from its clock buffer (bar 30) | same | `make check-floorplan-final` |
| gate-level runs | every run from every start | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| scan shift, four-state outputs | pass | 8 of 8 chains (13,094 flops, 117 spare flops left out); no unknown control output in 2,195 checks | same | `make check-scan`, `make check-xprop` |
| hand-off views against the flat block | 50 ps per port | worst 4.6 ps (ss, `m_axi_awaddr[12]`), 2.2 ps (tt), 2.1 ps (ff) | same | `make check-views` |

Figures that rest on the SRAM's typical-only timing and power view are
estimates. The design is flat, so sign-off's flat timing across a hierarchy
has nothing to judge.

## Outlines and speed grades

Release 2.1 lays out one RTL in two outlines, each its own product with its
own views. A chip takes the views of one of them.

| outline | die | make | build folder | views |
| --- | --- | --- | --- | --- |
| standard, the block of the requirements | 3,179.98 x 2,273.92 um (46%, 1.4:1, fixed at RTL freeze) | `OUTLINE=standard` (default) | `build/flow`, `build/views` | `views/` |
| compact, a derivative for a smaller floorplan slot | 2,778.40 x 1,982.88 um (its own outline requirement, specification section Compact outline) | `OUTLINE=compact` | `build/compact/flow`, `build/compact/views` | `views/compact/` |

Both keep the top module `dscd`, the same ports and the same pin order
along each edge. The standard outline places every pin from
`flow/pins_standard.txt`, which `scripts/pin_plan.py` derives from release
1.3's routed DEF, so a top built on release 1.3's or 1.4's abstract takes
release 2.1's unchanged (`make check-lef-pins`). The compact outline's plan
`flow/pins_compact.txt` is the standard one moved onto the smaller die by the
same script, in the same order.

Each outline serves two speed grades of clk_core, 90 MHz (11.111 ns) and
78.75 MHz (12.698 ns). Every other target is the same at both. The grade is
chosen by `SPEED_GRADE` (`90` or `78.75`), which make passes to the
constraints, the sign-off configuration and the project's own checks.
`constraints/grade.sdc` has no default, so a session that is not told the
grade stops. The flow builds the layout at make's grade, which is 90 by
default.

| outline | grade | design file | sign-off configuration | locked limits | hand-off constraints |
| --- | --- | --- | --- | --- | --- |
| standard | 90 MHz | `design90.json` | `signoff/dscd90.toml` | `signoff/dscd90.limits.toml` | `views/dscd_*_90.sdc` |
| standard | 78.75 MHz | `design.json` | `signoff/dscd.toml` | `signoff/dscd.limits.toml` | `views/dscd_*_78.75.sdc` |
| compact | 90 MHz | `design90_compact.json` | `signoff/dscd90_compact.toml` | `signoff/dscd90_compact.limits.toml` | `views/compact/dscd_*_90.sdc` |
| compact | 78.75 MHz | `design_compact.json` | `signoff/dscd_compact.toml` | `signoff/dscd_compact.limits.toml` | `views/compact/dscd_*_78.75.sdc` |

What the standard configurations share is written once, in
`signoff/dscd_shared.toml` and `signoff/dscd_common.toml`. The compact
configurations and design files are written from the standard ones by
`scripts/outline_configs.py`, so they differ only in the build folder, the
views, the limits and `OUTLINE=compact` on every make command.
`make check-grades` (in CI) holds each outline's design files equal except
for clk_core's period, and the compact files equal to what the script
writes. Each grade keeps its results in its own folders
(`build/signoff/dscd90/`, `build/checks/dscd90/`, and `dscd`, `dscd90_compact`
and `dscd_compact` for the others). A single check runs at another grade or
outline as, for example, `make check-views SPEED_GRADE=78.75 OUTLINE=compact`.

## Building and testing

The test command, which CI runs:

    make ci

It checks the reference model and the committed test cases, the grades'
design files and the compact configurations, runs the proofs of the
surviving mutants (`tests/proofs/`), and the sign-off command's lock, design,
bench, coverage and mutant checks. It synthesizes the block once and places
it in both outlines with their spare groups (stopping on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply). For each outline it holds the placed design to its
floorplan, pin plan and spare-cell settings, proves the placed netlist equal
to the RTL and runs the sign-off command's early checks on the placed DEF.
It then checks the scan and four-state settings, runs the unit testbenches
of the register file and of the write master (`make unit`, the second
driving an error into the AXI error flag in the cycle of its clear, which no
port can aim at), and the cover points of the register file's read-to-clear
in the bench (`make cover`). It ends with a line `N passed (N with listed
misses), N failed`. A step passes with a listed miss when its check prints
`OPEN` for a rule or target that `signoff/pending` lists for it (a row such
as `check_floorplan:compact:gate_centroid` with its reason); the check still
fails on any miss that is not listed and on a listed one that is met. On a
fresh clone with an empty HOME, alone on the machine at the default core
count, it ran its 16 steps at commit e0ab2fd (release 2.1, the parser's
unit bench in the `unit` step, the recoded `widths` case in the bench) in
563 seconds (9.4 minutes), all passed,
one of them `check-floorplan-compact` with its listed miss, the compact
gate cluster's distance from the centroid of clk_core's registers
(154.1 um against 70 um, see the weaknesses).

CI has no routed layout, so the clock tree with the spare flops, routing,
the views and the sign-off command's and the project's own checks of the
routed block run only in `make signoff`, as do the cover point of the error
flag's same-cycle clear (`make cover-error`) and the release-only faults.

`make signoff` runs the cover point of the error flag's clear, then builds
each outline to GDS and views and runs, at each grade of `SIGNOFF_GRADES`,
the whole sign-off command and the project's own checks (trunk report, scan
shift, four-state, power ratio, the floorplan, pin and spare-cell check, the
hand-off view checks, and for the standard outline the abstract's pins
against release 1.4's). `make signoff OUTLINE=compact` runs one outline.
One sign-off run goes at a time, because two sign-off runs that reach their
routing checks together can exceed the machine's memory. A release run is
`make signoff SIGNOFF_FLAGS=--release` in a clean clone beside the checkout,
so that the locked limits are read, and the grades and outlines can run in
clones of their own, started some way apart. The build from synthesis to
the views takes about 12 minutes on 6 threads, and the sign-off command and
own checks of one grade about 95 minutes. Keep the default thread count,
at which a clean clone rebuilds the layout byte for byte. `make views`
writes the hand-off views (LEF, Liberty at ss, tt and ff, netlists, SDC,
SPEF, DEF and GDS) of the outline to its views folder, and the committed
ones in `views/` and `views/compact/` must equal those of the release that
is signed off.

Older releases are rebuilt from their own commits, each in a clone of its
own outside `/work`, where the sign-off command's lock check has nothing to
compare and reads N/A, and the release's own limit copies stand.
`doc/releases.rst` gives the commit and commands of each and the result of
trying them: release 1.0 at 61ae294, release 1.1 at 94665e3, release 1.2 at
af9f34f, releases 1.3 and 1.4 at 61907e2 (`make signoff RELEASE=1.3` and
`make signoff` there), where the scripts and patches of the metal-only and
functional ECOs stay, and release 2.0 at b3a8700. `make equivalence-release
RELEASE_NETLIST=...` proves the RTL equal to a released netlist: it proved
release 2.0's RTL equal to release 1.4's ECO netlist, and release 2.1's RTL,
with its three repairs, is not equal to either.

Other targets: `make synth`, `make place`, `make picture`,
`make layout-picture`, `make clean`, and `make risks`, which measures the
known risks and the integration figures on the routed layout
(`runs/risks.rst`). `make eco` runs the ECO stage between route and finish,
which repairs what the routed block misses on its own extraction, moves a
spare flop that stands out of reach of its clock buffer back beside it, and
lists every cell and net it changed in `build/flow/eco_changes.txt`
(`runs/eco.rst`), and buffers any input whose net reaches a logic cell
directly; the compact outline runs it twice (`ECO_ROUNDS = 2`, the
second round's list in `eco2_changes.txt`). `make equivalence-eco` proves
the first round's netlist equal to the RTL.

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
| `views/` | hand-off views of the standard outline, and of the compact outline in `views/compact/` |
