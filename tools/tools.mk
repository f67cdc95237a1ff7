# Tool commands of the flow: gatesyn synthesizes, laypnr lays out, eqcheck
# proves the netlist, openroad draws pictures

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
EQUIV_TOOL = eqcheck
PICTURE_TOOL = openroad

# Synthesis of the whole block, and a second run that keeps the units apart
# to count their cells
define synthesize
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR)/units units > $(SYNTH_DIR)/units.log 2>&1 || { tail -30 $(SYNTH_DIR)/units.log; exit 1; }
endef

# One layout stage: $(1) is the script in flow/, $(2) the stage it starts from
define layout_stage
	STAGE_INPUT=$(2) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }
	@$(call layout_log_check,$(FLOW_DIR)/$(1).log)
endef

# A constraint that matches nothing stops the flow. The layout tool only
# warns about these, so its log is searched for the messages.
define layout_log_check
	if grep -E 'STA-03(49|51|54|61|63|66)|STA-047[0-9]' $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# Equivalence of a layout netlist against the RTL, in functional mode
# (scan_en held low, scan_out taken off both sides): $(1) is the stage,
# place or eco. The checker refuses links and inputs in its own folder, so
# it runs in the real build folder with the inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))$(if $(OUTLINE_SUFFIX),/compact)/eqcheck
CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
equiv_dir = $(EQUIV_DIR)$(if $(filter-out place,$(1)),_$(1))
define equivalence
	rm -rf $(equiv_dir) && mkdir -p $(equiv_dir)/in
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings $(equiv_dir)/in/reference.findings -o $(equiv_dir)/in/reference.v $(RTL_FILES) > $(equiv_dir)/reference.log 2>&1 \
	    || { tail -20 $(equiv_dir)/reference.log; exit 1; }
	python3 tools/functional_netlist.py $(FLOW_DIR)/$(1).v scan_out > $(equiv_dir)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(equiv_dir)/in/stages
	sed -e 's#@SRAM_LIB@#$(realpath $(SRAM_LIB))#' -e 's#@CELL_LIB@#$(CELL_LIB)#' -e 's#@THREADS@#$(THREADS)#' \
	    tools/eqcheck.yaml > $(equiv_dir)/job.yaml
	cd $(equiv_dir) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep -i "verdict" run.log; exit $$status
endef

.PHONY: eqcheck
eqcheck: equivalence

# Picture of a layout from its DEF: $(1) is the stage
define picture
	PICTURE_STAGE=$(1) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
endef

# One session of the hand-off views: $(1) is the script in flow/, $(2) the
# name of its log and $(3) the settings that it takes from the environment
define layout_view
	$(3) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/$(1).tcl > $(VIEWS_DIR)/$(2).log 2>&1 || { tail -40 $(VIEWS_DIR)/$(2).log; exit 1; }
	@$(call layout_log_check,$(VIEWS_DIR)/$(2).log)
endef

# The timing sessions of the view checks, each given its script
TIMING_SESSION = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# One layout session of any script: $(1) is the script, $(2) its log and
# $(3) the settings that it takes from the environment
define layout_session
	$(3) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
	@$(call layout_log_check,$(2))
endef
