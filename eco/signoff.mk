# The changed block's design files, the synthesis of the patched RTL, the
# equivalence of the ECO netlist and the CI steps of release 1.4

eco_name = $(call grade_name,$(1))_eco
eco_design = $(basename $(call grade_design,$(1)))_eco.json
ECO_DESIGN_FILE = $(call eco_design,$(SPEED_GRADE))
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_FILE)"))["files"]))')
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v

# The Makefile defines SRAM_LIB after this file is read, so prerequisites
# name the memory's run-time view by its path
ECO_SRAM_LIB := $(FLOW_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib

.PHONY: eco-design check-eco-design eco-synth eco-equivalence

# Design files
ECO_DESIGN_PAIRS = $(foreach grade,$(SIGNOFF_GRADES),$(call grade_design,$(grade)):$(call eco_design,$(grade)))
eco-design:
	python3 eco/design_files.py $(ECO_DESIGN_PAIRS)

check-eco-design:
	python3 eco/design_files.py --check $(ECO_DESIGN_PAIRS)
	python3 scripts/check_grades.py $(foreach grade,$(SIGNOFF_GRADES),$(grade):signoff/$(call eco_name,$(grade)).toml:$(call eco_design,$(grade)))

# Synthesis of the patched RTL, by the frozen design's script and settings
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/synth.hash: $(ECO_SRC)/applied.txt FORCE
	@missing="$(filter-out $(wildcard $(ECO_RTL_FILES)),$(ECO_RTL_FILES))"; test -z "$$missing" || { echo "missing patched RTL: $$missing"; exit 1; }
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk flow/config.mk $(SDC_FILES),$(ECO_RTL_FILES) $(THREADS) $(SPEED_GRADE))

$(ECO_NETLIST): private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.hash $(ECO_SRAM_LIB)
	$(synthesize)
	python3 scripts/cell_counts.py $(SYNTH_DIR)/units.log > $(SYNTH_DIR)/cell_counts.txt

# The ECO netlist against the patched RTL, through the stages of its
# synthesis, as the placed netlist is proved against the frozen RTL. The
# settings are private, so the layout stages behind the ECO keep the flow's.
eco-equivalence: private FLOW_DIR = $(ECO_DIR)
eco-equivalence: private SRAM_LIB = $(ECO_SRAM_LIB)
eco-equivalence: private SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equivalence: private RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence: private EQUIV_DIR = $(realpath $(ECO_DIR))/eqcheck
eco-equivalence: $(ECO_DIR)/final.odb $(ECO_NETLIST)
	$(call equivalence,final)

# Sign-off of release 1.4: the frozen layout rebuilt, the patches applied and
# synthesized, the ECO and the changed block's views, then the ECO netlist's
# equivalence, the unit benches and the cover point of the same-cycle clear,
# and at each grade the sign-off command and the own checks on the changed
# block
.PHONY: signoff-1.4
signoff-1.4: $(FLOW_DIR)/final.gds eco-src eco-synth eco-layout
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) views
	$(call signoff_grades,LAYOUT_DIR=$(ECO_DIR),eco-equivalence eco-unit eco-cover)

# CI of the changed block, without a layout: the design files, the patches
# applied, the unit benches of the patched register file and write master,
# and sign-off's design and bench checks of the patched RTL at make's grade.
# Coverage and mutants of the patched RTL, the other grade's bench and the
# cover point run in make signoff, which CI's time leaves out.
ECO_CI_STEPS = check-eco-design eco-src eco-unit ci-eco-signoff-$(SPEED_GRADE)
ECO_CI_DIR = $(BUILD)/ci

ci-eco-signoff-%: $(ECO_SRC)/applied.txt
	signoff run signoff/$(call eco_name,$*).toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(ECO_CI_DIR)/$(call eco_name,$*)
