# Build of the dscd block: synthesis, layout stages and the CI checks

BUILD = build
SYNTH_DIR = $(BUILD)/synth

# Outline of the layout: standard, the block of the requirements, or
# compact, the derivative with its own outline requirement. Both lay out the
# one synthesis, each in a folder of its own (build/flow and build/views, or
# build/compact/flow and build/compact/views), with the compact outline's
# settings in flow/compact.mk over those of flow/config.mk.
OUTLINE = standard
OUTLINE_SUFFIX = $(if $(filter compact,$(OUTLINE)),_compact,$(if $(filter standard,$(OUTLINE)),,$(error OUTLINE is standard or compact, not $(OUTLINE))))
OUTLINE_BUILD = $(BUILD)$(if $(OUTLINE_SUFFIX),/compact)
FLOW_DIR = $(OUTLINE_BUILD)/flow
FLOW_CONFIG = flow/config.mk$(if $(OUTLINE_SUFFIX), flow/compact.mk)
THREADS = 6
SIGNOFF_CORES = 8

# Speed grade of clk_core (MHz): the flow's target, and the grade that the
# constraints, sign-off configuration and own checks are read at. Sign-off
# and the hand-off constraints cover every grade of SIGNOFF_GRADES.
SPEED_GRADE = 90
SIGNOFF_GRADES = 90 78.75
outline_suffix = $(if $(filter compact,$(or $(2),$(OUTLINE))),_compact)
grade_name = $(if $(filter 78.75,$(1)),dscd,dscd$(1))$(call outline_suffix,$(1),$(2))
grade_design = $(if $(filter 78.75,$(1)),design,design$(1))$(call outline_suffix,$(1),$(2)).json

# Layout that the own checks and the views read: the flow's
LAYOUT_DIR = $(FLOW_DIR)
SIGNOFF_NAME = $(call grade_name,$(SPEED_GRADE))
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
DESIGN_FILE = $(call grade_design,$(SPEED_GRADE))

# Rounds of the ECO stage, 1 or 2; an outline's settings may ask for 2
ECO_ROUNDS = 1
include $(FLOW_CONFIG)
ECO_LAST = $(if $(filter 2,$(ECO_ROUNDS)),eco2,$(if $(filter 1,$(ECO_ROUNDS)),eco,$(error ECO_ROUNDS is 1 or 2, not $(ECO_ROUNDS))))
include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
UNIT_MODULES = stream_fifo chunk_parser slice_decoder scaler mosaic_writer axi_write_master ring_node config_registers clock_control
SDC_FILES = constraints/grade.sdc constraints/func.sdc constraints/shift.sdc constraints/common.sdc
NETLIST = $(SYNTH_DIR)/$(TOP).v
SRAM_LIB = $(FLOW_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib
SRAM_LEF = $(FLOW_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef
CELL_LEF = $(FLOW_DIR)/lib/sky130_fd_sc_hd.lef
# Each outline's pin plan (scripts/pin_plan.py), from which the floorplan
# places every signal pin
PIN_PLAN = flow/pins_$(OUTLINE).txt
STAGES = floorplan pdn scan place cts groute route eco finish

export OUTLINE PIN_PLAN SPEED_GRADE DESIGN_FILE THREADS SYNTH_DIR FLOW_DIR LAYOUT_DIR NETLIST SRAM_LIB SRAM_LEF CELL_LEF RTL_FILES UNIT_MODULES

.PHONY: synth floorplan pdn scan place cts groute route eco finish gds ci check-model ci-signoff ci-flow equivalence equivalence-eco equivalence-release early check-floorplan picture layout-picture clean FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/$(ECO_LAST).odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# A stage reruns when the hash of its inputs changes, not their dates. The
# stamp file is rewritten only then, and the stage depends on the stamp.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/synth.hash: FORCE
	@test -z "$(filter-out $(wildcard $(RTL_FILES)),$(RTL_FILES))" || { echo "missing RTL: $(filter-out $(wildcard $(RTL_FILES)),$(RTL_FILES))"; exit 1; }
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk flow/config.mk $(SDC_FILES),$(RTL_FILES) $(THREADS) $(SPEED_GRADE))

$(NETLIST): $(SYNTH_DIR)/synth.hash $(SRAM_LIB)
	$(synthesize)
	python3 scripts/cell_counts.py $(SYNTH_DIR)/units.log > $(SYNTH_DIR)/cell_counts.txt

# Run-time views of the memory: the Liberty without the 0.04 ns pin slew
# limit (the SDC sets the flow's), and the LEF with a gate area on each input
# so that antenna repair sees the pins
$(SRAM_LIB): $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(SRAM_LEF): $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	@mkdir -p $(@D)
	python3 scripts/sram_lef.py $< > $@

# The cells' LEF without the gate area that the kit gives its antenna diode
$(CELL_LEF): $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef flow/cell_lef.py
	@mkdir -p $(@D)
	python3 flow/cell_lef.py $< > $@

$(FLOW_DIR)/floorplan.hash: $(NETLIST) $(SRAM_LEF) $(CELL_LEF) FORCE
	$(call stamp,$(NETLIST) $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF) flow/setup.tcl flow/floorplan.tcl flow/macros_$(OUTLINE).tcl flow/pins.tcl $(PIN_PLAN) $(FLOW_CONFIG) $(SDC_FILES) tools/tools.mk,$(SPEED_GRADE))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(call layout_stage,floorplan,netlist)

$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.odb flow/pdn.tcl,)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	$(call layout_stage,pdn,floorplan)

$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,$(FLOW_DIR)/pdn.odb flow/scan.tcl flow/stitch.tcl,)
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash
	$(call layout_stage,scan,pdn)

$(FLOW_DIR)/place.hash: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/scan.odb $(FLOW_DIR)/floorplan.def $(SRAM_LEF) flow/place.tcl flow/spares.tcl flow/spare_plan.py scripts/spare_geometry.py $(FLOW_CONFIG),)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash
	$(call layout_stage,place,scan)

# Every layout stage times the fast corner for hold as well, and estimates
# wires by the kit's extraction rules. These settings are the tree stages'
# own, but make hands a target's settings to each prerequisite that it
# builds, so a whole build placed with them too; a placement that make
# built for the floorplan check alone (CI) came out without them and
# differed. They are therefore set on every stage, whichever target asks.
LAYOUT_STAGES = $(STAGES:%=$(FLOW_DIR)/%.odb) $(FLOW_DIR)/eco2.odb $(FLOW_DIR)/final.odb
$(LAYOUT_STAGES): export CORNERS = $(TREE_CORNERS)
$(LAYOUT_STAGES): export EXTRACTION_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(FLOW_DIR)/place.odb flow/setup.tcl flow/cts.tcl flow/spares.tcl flow/stitch.tcl flow/taps.tcl $(FLOW_CONFIG) $(SDC_FILES),$(SPEED_GRADE))
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	$(call layout_stage,cts,place)

$(FLOW_DIR)/groute.hash: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts.odb flow/groute.tcl flow/taps.tcl $(FLOW_CONFIG),)
$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.hash
	$(call layout_stage,groute,cts)

$(FLOW_DIR)/route.hash: $(FLOW_DIR)/groute.odb FORCE
	$(call stamp,$(FLOW_DIR)/groute.odb flow/route.tcl $(FLOW_CONFIG),)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash
	$(call layout_stage,route,groute)

# Repair on the routed block's own extraction; where nothing misses, the
# routed database goes on unchanged. Its report is eco_changes.txt. With
# ECO_ROUNDS = 2 (flow/compact.mk) a second round repairs the first round's
# result the same way, into eco2.odb and eco2_changes.txt, and the finish
# starts from it.
ECO_INPUTS = flow/setup.tcl flow/eco.tcl flow/taps.tcl tools/repair_options.tcl flow/eco_changes.py flow/antenna_check.tcl $(FLOW_CONFIG) $(SDC_FILES)
$(FLOW_DIR)/eco.hash: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$(FLOW_DIR)/route.odb $(ECO_INPUTS),$(SPEED_GRADE))
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.hash
	$(call layout_stage,eco,route)

$(FLOW_DIR)/eco2.hash: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/eco.odb flow/eco2.tcl $(ECO_INPUTS),$(SPEED_GRADE))
$(FLOW_DIR)/eco2.odb: $(FLOW_DIR)/eco2.hash
	$(call layout_stage,eco2,eco)

$(FLOW_DIR)/finish.hash: $(FLOW_DIR)/$(ECO_LAST).odb FORCE
	$(call stamp,$(FLOW_DIR)/$(ECO_LAST).odb flow/finish.tcl flow/spares.tcl,)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.hash
	$(call layout_stage,finish,$(ECO_LAST))

# The stream: kit cells and the memory from their own GDS
GDS_SOURCES = --lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --lef $(SRAM_LEF) \
    --gds $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds --gds $(KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	python3 flow/gds.py --top $(TOP) --def $(FLOW_DIR)/final.def $(GDS_SOURCES) \
	    --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

# Hand-off views of the routed block: the abstract, timing models in
# functional mode at each corner, netlists, the constraints of both modes,
# parasitics, DEF and GDS, and the size and SHA-256 of those not committed.
VIEWS_DIR = $(OUTLINE_BUILD)/views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(SIGNOFF_GRADES:%=$(VIEWS_DIR)/$(TOP)_$(mode)_%.sdc))
VIEW_FILES = $(VIEWS_DIR)/$(TOP).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_func_%.lib) $(VIEW_SDC)
RELEASE_FILES = $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) $(VIEWS_DIR)/$(TOP).def $(VIEWS_DIR)/$(TOP).gds
export VIEWS_DIR

.PHONY: views
views: $(VIEWS_DIR)/manifest.txt

VIEWS_LAYOUT = $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
$(VIEWS_DIR)/views.hash: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds FORCE
	@for file in $(VIEWS_LAYOUT); do test -f $$file || { echo "views: no $$file"; exit 1; }; done
	$(call stamp,$(VIEWS_LAYOUT) $(CELL_LEF) $(SRAM_LEF) $(SRAM_LIB) \
	    flow/views_setup.tcl flow/views.tcl flow/sdc_view.tcl flow/timing_model.tcl scripts/abstract_lef.py scripts/layout_shapes.py \
	    scripts/view_manifest.py $(SDC_FILES) tools/tools.mk,)

$(VIEWS_DIR)/abstract.lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) &: $(VIEWS_DIR)/views.hash
	$(call layout_view,views,views)

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/abstract.lef
	python3 scripts/abstract_lef.py $< > $@.new && mv $@.new $@

# Constraints of each mode at each grade (dscd_func_90.sdc). Both modes
# follow the grade, since the crossing bounds are clk_core's period in shift
# too. The session names its file after the mode alone, so each one writes
# into a folder of its own that links the parasitics.
view_mode = $(word 1,$(subst _, ,$(1)))
view_grade = $(word 2,$(subst _, ,$(1)))
$(VIEW_SDC): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)
	@rm -rf $(VIEWS_DIR)/session_$* && mkdir -p $(VIEWS_DIR)/session_$*
	@for corner in $(VIEW_CORNERS); do ln -s ../$(TOP)_$$corner.spef $(VIEWS_DIR)/session_$*/; done
	$(call layout_view,sdc_view,sdc_$*,VIEW_MODE=$(call view_mode,$*) SPEED_GRADE=$(call view_grade,$*) VIEWS_DIR=$(VIEWS_DIR)/session_$*)
	mv $(VIEWS_DIR)/session_$*/$(TOP)_$(call view_mode,$*).sdc $@
	rm -r $(VIEWS_DIR)/session_$*

# The models' constraints leave out the driving cells, whose delay would
# count into every arc. They are read at make's grade, whose setup
# uncertainty counts into clk_core's minimum period in the models (0.048 ns
# less at 90 MHz than at 78.75 MHz, and nothing else moves).
$(VIEWS_DIR)/model_func.sdc: $(VIEWS_DIR)/views.hash
	sed '/^set_driving_cell/d' constraints/common.sdc > $(VIEWS_DIR)/model_common.sdc
	sed 's#constraints/common.sdc#$(VIEWS_DIR)/model_common.sdc#' constraints/func.sdc > $@

$(VIEWS_DIR)/$(TOP)_func_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/model_func.sdc
	$(call layout_view,timing_model,model_$*,VIEW_CORNER=$*)

$(VIEWS_DIR)/$(TOP).def: $(VIEWS_DIR)/views.hash
	cp $(LAYOUT_DIR)/final.def $@
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/views.hash
	cp $(LAYOUT_DIR)/final.gds $@

$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES) $(RELEASE_FILES)
	python3 scripts/view_manifest.py $(RELEASE_FILES) > $@.new && mv $@.new $@

# CI: the model and cases, the grades' design files, the mutant proofs,
# sign-off's design and bench checks, one synthesis placed in both outlines
# with each outline's floorplan check, the equivalence of its placed netlist
# with the RTL and sign-off's early checks on its placed DEF, the scan and
# four-state settings, the unit testbenches of the register file, the write
# master and the parser, and the cover points of the register file's
# read-to-clear
CI_OUTLINE_STEPS = ci-flow check-floorplan equivalence early
ci:
	@bash scripts/ci_steps.sh check-model check-grades proofs ci-signoff $(CI_OUTLINE_STEPS) $(CI_OUTLINE_STEPS:%=%-compact) \
	    check-scan check-xprop unit cover

# A step of the compact outline, such as early-compact
$(CI_OUTLINE_STEPS:%=%-compact): %-compact:
	$(MAKE) --no-print-directory OUTLINE=compact $*

# Unit testbenches of the register file (a read-to-clear against a drop or
# line-tag error of its own cycle), of the write master (the AXI error
# flag's clear against an error of its own cycle, which no port of the block
# can aim at that cycle, and slaves that take W beats ahead of their address)
# and of the parser (a stream reset at each step of a chunk, which the
# top-level bench does not aim at)
.PHONY: unit unit-config unit-write-master unit-parser cover cover-error
unit: unit-config unit-write-master unit-parser
unit-parser:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run.sh chunk_parser
unit-config:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run.sh config_registers
unit-write-master:
	BUILD_DIR=$(abspath $(BUILD))/unit sh tests/unit/run.sh axi_write_master

# Cover points of the read-to-clear registers in one bench run each: the
# register file's counts in the run that sweeps reads across drops and
# line-tag errors, and the AXI error flag's clear meeting an error in the
# run that answers writes with SLVERR
COVER_SIM = tools/cover_sim.sh
cover:
	COVER_SIM=$(COVER_SIM) python3 tests/cover_check.py $(DESIGN_FILE) malformed $(BUILD)/cover
cover-error:
	COVER_SIM=$(COVER_SIM) python3 tests/cover_check.py $(DESIGN_FILE) axi_backpressure $(BUILD)/cover_error_$(SPEED_GRADE) tests/cover_points/error_flag.txt

# The reference model's own round trips, and the committed cases replayed
# against it
check-model:
	python3 model/check_model.py
	python3 tests/gen_cases.py --verify

# Each grade's design file, sign-off configuration, limits and constraints
# give clk_core one period, and the design files of an outline differ in
# nothing else. The compact outline's files are those that
# scripts/outline_configs.py writes from the standard ones.
.PHONY: check-grades
check-grades:
	python3 scripts/outline_configs.py --check
	python3 scripts/check_grades.py $(foreach grade,$(SIGNOFF_GRADES),$(grade):signoff/$(call grade_name,$(grade),standard).toml:$(call grade_design,$(grade),standard))
	python3 scripts/check_grades.py $(foreach grade,$(SIGNOFF_GRADES),$(grade):signoff/$(call grade_name,$(grade),compact).toml:$(call grade_design,$(grade),compact))

# Proofs that the surviving mutants of sign-off's draw are equivalent
PROOFS = history_shift window_pop wake_write
.PHONY: proofs
proofs:
	@for proof in $(PROOFS); do echo "proof $$proof"; BUILD_DIR=$(abspath $(BUILD)) sh tests/proofs/$$proof.sh || exit 1; done

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

ci-flow: $(FLOW_DIR)/place.odb

equivalence: $(FLOW_DIR)/place.odb
	$(call equivalence,place)

equivalence-eco: $(FLOW_DIR)/eco.odb
	$(call equivalence,eco)

# Main's RTL against the netlist of a released layout (RELEASE_NETLIST, such
# as release 1.4's final.v), with main's synthesis stages as hints: the proof
# that folding a metal-only change into the RTL kept the function
RELEASE_NETLIST =
RELEASE_SRAM_LIB := $(SRAM_LIB)
equivalence-release: private FLOW_DIR = $(patsubst %/,%,$(dir $(RELEASE_NETLIST)))
equivalence-release: private SRAM_LIB = $(RELEASE_SRAM_LIB)
equivalence-release: private EQUIV_DIR = $(realpath $(BUILD))/eqcheck_release
equivalence-release: $(NETLIST) $(SRAM_LIB)
	@test -f "$(RELEASE_NETLIST)" || { echo "equivalence-release: no netlist '$(RELEASE_NETLIST)'"; exit 1; }
	$(call equivalence,$(basename $(notdir $(RELEASE_NETLIST))))

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

# The placed floorplan against its plan, and each pin against the pin plan
check-floorplan: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def $(FLOW_DIR)/floorplan.def
	python3 scripts/check_pins.py $(FLOW_DIR)/place.def $(PIN_PLAN)

# The project's own checks, at make's grade. They read the outputs of the
# flow and rebuild nothing.
CHECKS_DIR = $(BUILD)/checks/$(SIGNOFF_NAME)
.PHONY: check-scan check-xprop check-power check-floorplan-final

check-scan:
	python3 scripts/check_scan.py $(CHECKS_DIR)/scan

check-xprop:
	python3 scripts/check_xprop.py $(CHECKS_DIR)/xprop

check-power:
	python3 scripts/power_ratio.py $(CHECKS_DIR)/power

# The views against the final DEF, the RTL's ports and the flat block's
# slack at each port
.PHONY: check-views
check-views:
	python3 scripts/check_lef.py $(VIEWS_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def
	python3 scripts/check_netlist_ports.py --netlist $(VIEWS_DIR)/$(TOP).v --power-netlist $(VIEWS_DIR)/$(TOP)_pg.v
	python3 scripts/check_timing_model.py --session "$(TIMING_SESSION)" --views $(VIEWS_DIR) --out $(CHECKS_DIR)/views

# The floorplan and scan settings again on the routed layout, through the
# buffers, diodes and fill that routing adds, with the wires' layers
check-floorplan-final:
	python3 scripts/check_floorplan.py --routed $(LAYOUT_DIR)/final.def $(FLOW_DIR)/floorplan.def
	python3 scripts/check_pins.py $(LAYOUT_DIR)/final.def $(PIN_PLAN)

# The standard outline's abstract keeps every pin of release 1.4's (61907e2):
# the same layer and rectangles, direction and use, and the same size
LEF_PINS_REFERENCE = 61907e2:views/dscd.lef
.PHONY: check-lef-pins
check-lef-pins:
	@test -z "$(OUTLINE_SUFFIX)" || { echo "check-lef-pins: the compact outline has no earlier abstract"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	git show $(LEF_PINS_REFERENCE) > $(CHECKS_DIR)/reference.lef
	python3 scripts/lef_pins.py $(CHECKS_DIR)/reference.lef $(VIEWS_DIR)/$(TOP).lef

# Trunk report: each regional gate's clock arrival, and insertion and skew
# by region and clock at ss and ff, on sign-off's parasitics where a run
# left them
SIGNOFF_PARASITICS = $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
SIGNOFF_SPEF = --spef slow=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef --spef fast=$(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef
TRUNK_CORNERS = slow fast
.PHONY: trunk-report
trunk-report:
	python3 scripts/trunk_report.py --def $(LAYOUT_DIR)/final.def --out $(CHECKS_DIR)/trunk $(SIGNOFF_SPEF) $(addprefix --corner ,$(TRUNK_CORNERS))

# Known risks on the routed layout with sign-off's parasitics: the gate
# enables, the reconstruction loop, the line-store reads and routing use at
# global route, with the clock insertion, port slack and pins that the
# integration notes quote. It reads the flow's outputs and rebuilds nothing.
RISKS_LAYOUT = layout of commit $(shell git rev-parse --short HEAD)
.PHONY: risks
risks:
	python3 scripts/risks.py --def $(FLOW_DIR)/final.def --parasitics $(SIGNOFF_PARASITICS) \
	    --groute $(FLOW_DIR)/groute.odb --congestion $(FLOW_DIR)/groute_congestion.rpt \
	    --out $(CHECKS_DIR)/risks --tool $(LAYOUT_TOOL) --jobs $(THREADS) --layout "$(RISKS_LAYOUT)"

# Setup at the speed grade on sign-off's parasitics of the routed layout:
# failing endpoints by class, the decoder loops, the gate enables and hold
# at ff. It reads the flow's outputs and rebuilds nothing. The faults target
# feeds the script bad inputs, each of which must stop it.
GRADE_PARASITICS = $(SIGNOFF_PARASITICS)
GRADE_DIR = $(CHECKS_DIR)/grade_paths_$(SPEED_GRADE)
.PHONY: grade-paths grade-paths-faults
grade-paths:
	python3 scripts/grade_paths.py --def $(FLOW_DIR)/final.def --spef $(GRADE_PARASITICS)/ss_100C_1v60.spef --corner ss \
	    --hold-spef $(GRADE_PARASITICS)/ff_n40C_1v95.spef --out $(GRADE_DIR) --tool $(LAYOUT_TOOL) --jobs 2

grade-paths-faults:
	bash tests/grade_paths/bad_inputs.sh $(FLOW_DIR)/final.def $(GRADE_PARASITICS)/ss_100C_1v60.spef $(LAYOUT_TOOL) $(CHECKS_DIR)/grade_paths_faults

# Sign-off: the cover point of the AXI error flag's clear at each grade of
# SIGNOFF_GRADES, then each outline
# of SIGNOFF_OUTLINES in turn (both, or the one that OUTLINE names on make's
# command line): every result rebuilt up to the stream and the views, then
# at each grade the sign-off command and each of the project's own checks
# that this Makefile has. The second grade reads the same layout and views,
# and its steps have no prerequisites, so nothing is rebuilt for it. One
# sign-off run at a time, since two in their routing checks at once have
# run out of memory.
SIGNOFF_OUTLINES = $(if $(filter command line,$(origin OUTLINE)),$(OUTLINE),standard compact)
PROJECT_CHECKS = $(filter trunk-report check-scan check-xprop check-power check-utilization check-views check-floorplan-final $(if $(OUTLINE_SUFFIX),,check-lef-pins),$(shell sed -n 's/^\([a-z-]*\):.*/\1/p' $(firstword $(MAKEFILE_LIST))))
.PHONY: signoff signoff-outline signoff-grade signoff-run
signoff:
	@status=0; for grade in $(SIGNOFF_GRADES); do \
	    $(MAKE) --no-print-directory SPEED_GRADE=$$grade cover-error || status=1; \
	done; \
	for outline in $(SIGNOFF_OUTLINES); do \
	    echo "=== $$outline outline"; \
	    $(MAKE) --no-print-directory OUTLINE=$$outline signoff-outline || status=1; \
	done; exit $$status

signoff-outline: $(FLOW_DIR)/final.gds views
	@status=0; for grade in $(SIGNOFF_GRADES); do \
	    echo "=== speed grade $$grade MHz"; \
	    $(MAKE) --no-print-directory SPEED_GRADE=$$grade signoff-grade || status=1; \
	done; exit $$status

signoff-grade:
	@bash scripts/ci_steps.sh signoff-run $(PROJECT_CHECKS)

# SIGNOFF_FLAGS="--release --record" for a release run that renews runs/signoff.csv
SIGNOFF_FLAGS =
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

picture: $(FLOW_DIR)/place.odb
	$(call picture,place)

# The routed layout's picture in runs/, about 900 pixels wide
layout-picture: export PICTURE_RESOLUTION = 3.55
layout-picture: $(FLOW_DIR)/final.odb
	$(call picture,final)
	cp $(FLOW_DIR)/final.png runs/layout$(OUTLINE_SUFFIX).png

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR)

FORCE:
