# Release 1.4: the metal-only ECO (read-to-clear AXI error flag) on the
# routed block of release 1.3, made with its spare gates alone. The frozen design's RTL, bench, model and cases stay
# as they are at the top of the repository; the changes are the patches in
# eco/, applied in name order to copies under $(ECO_SRC).

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREES = rtl tb model tests

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.txt

# The copies are made anew when a patch or a patched tree changes, and a
# patch that does not apply exactly (no fuzz, no offset, no reject) stops make
$(ECO_DIR)/src.hash: FORCE
	$(call stamp,$(ECO_PATCHES) eco/eco.mk $(shell git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f),)

$(ECO_SRC)/applied.txt: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for p in $(ECO_PATCHES); do \
	    echo "apply $$p"; \
	    out=$$(patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$p) || { echo "$$out"; echo "$$p does not apply"; exit 1; }; \
	    if echo "$$out" | grep -qiE 'offset|fuzz|reject|hunk .* failed'; then echo "$$out"; echo "$$p does not apply cleanly"; exit 1; fi; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "rejected hunks under $(ECO_SRC)"; exit 1; fi
	@for p in $(ECO_PATCHES); do sha256sum $$p; done > $@

# The ECO on the routed release 1.3 block: database, DEF, netlist, SPEF at
# both corners and GDS under $(ECO_DIR), with the list of the spare cells
# that it used and of the nets that it rerouted. Each step reruns when its
# inputs' content changes.
.PHONY: eco-plan eco-netlist eco-route eco-layout
eco-route: $(ECO_DIR)/routed_changed.def
eco-plan: $(ECO_DIR)/plan.txt
eco-netlist: $(ECO_DIR)/patched.odb
eco-layout: $(ECO_DIR)/final.gds

ECO_CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(ECO_DIR)/plan.hash: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(FLOW_DIR)/spare_plan.txt eco/plan.py,)
$(ECO_DIR)/plan.txt: $(ECO_DIR)/plan.hash
	python3 eco/plan.py --netlist $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def --liberty $(ECO_CELL_LIB) \
	    --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --tech-lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	    --spares $(FLOW_DIR)/spare_plan.txt --out $(ECO_DIR) > $(ECO_DIR)/plan.log 2>&1 || { tail -5 $(ECO_DIR)/plan.log; exit 1; }

$(ECO_DIR)/patched.hash: $(ECO_DIR)/plan.txt FORCE
	$(call stamp,$(FLOW_DIR)/final.odb $(ECO_DIR)/plan.txt eco/error_clear.tcl eco/apply_plan.tcl flow/setup.tcl flow/spares.tcl flow/config.mk $(SDC_FILES),$(SPEED_GRADE))
$(ECO_DIR)/patched.odb: $(ECO_DIR)/patched.hash
	$(call layout_session,eco/error_clear.tcl,$(ECO_DIR)/patched.log,STAGE_INPUT=final ECO_DIR=$(ECO_DIR))

$(ECO_DIR)/route.hash: $(ECO_DIR)/patched.odb FORCE
	$(call stamp,$(FLOW_DIR)/final.def $(ECO_DIR)/plan.txt $(ECO_DIR)/changed_nets.txt eco/route_changed.tcl eco/apply_plan.tcl $(CELL_LEF) $(SRAM_LEF),$(SIGNAL_LAYERS))
$(ECO_DIR)/routed_changed.def: $(ECO_DIR)/route.hash
	$(call layout_session,eco/route_changed.tcl,$(ECO_DIR)/route.log,ECO_DIR=$(ECO_DIR))

$(ECO_DIR)/final.odb: export CORNERS = $(TREE_CORNERS)
$(ECO_DIR)/final.odb: export EXTRACTION_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
$(ECO_DIR)/final.odb: $(ECO_DIR)/routed_changed.def $(ECO_DIR)/patched.odb eco/finish.tcl eco/import_wiring.tcl
	$(call layout_session,eco/finish.tcl,$(ECO_DIR)/finish.log,FLOW_DIR=$(ECO_DIR) STAGE_INPUT=patched ECO_DIR=$(ECO_DIR))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	python3 flow/gds.py --top $(TOP) --def $(ECO_DIR)/final.def $(GDS_SOURCES) \
	    --out $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

include eco/signoff.mk
include eco/measure.mk
include eco/bench.mk

# Picture of the change for the release record, about 700 pixels wide
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.odb
	ECO_DIR=$(ECO_DIR) PICTURE_OUT=runs/eco_1.4.png QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
