# Paths, clock arrival, free sites and names around the status counters on
# the routed release 1.3 layout, measured before the ECO at every grade on
# sign-off's parasitics. It reads the flow's outputs and rebuilds nothing.

ECO_MEASURE_DIR = $(ECO_DIR)/measure
ECO_MEASURE_PARASITICS = $(SIGNOFF_PARASITICS)
ECO_MEASURE_THREADS = 2

.PHONY: eco-measure
eco-measure:
	rm -rf $(ECO_MEASURE_DIR) && mkdir -p $(ECO_MEASURE_DIR)
	@for grade in $(SIGNOFF_GRADES); do for corner in ss ff; do \
	    name=$(ECO_MEASURE_DIR)/$${grade}_$${corner}; \
	    spef=$(ECO_MEASURE_PARASITICS)/$$(test $$corner = ss && echo ss_100C_1v60 || echo ff_n40C_1v95).spef; \
	    layout=$$(test $$grade = $(firstword $(SIGNOFF_GRADES)) -a $$corner = ss && echo MEASURE_LAYOUT_OUT=$(ECO_MEASURE_DIR)/layout.txt); \
	    echo "grade $$grade, corner $$corner: $$name.txt"; \
	    env SPEED_GRADE=$$grade MEASURE_CORNER=$$corner MEASURE_DEF=$(LAYOUT_DIR)/final.def MEASURE_SPEF=$$spef \
	        MEASURE_OUT=$$name.txt $$layout \
	        $(LAYOUT_TOOL) -threads $(ECO_MEASURE_THREADS) -no_splash -exit scripts/eco_measure.tcl > $$name.log 2>&1 \
	        || { tail -20 $$name.log; exit 1; }; \
	    $(call layout_log_check,$$name.log); \
	    test "$$(tail -1 $$name.txt)" = end || { echo "$$name.txt ends early"; exit 1; }; \
	done; done
	test "$$(tail -1 $(ECO_MEASURE_DIR)/layout.txt)" = end
