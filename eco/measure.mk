# Loads, slews and slack around the change on the frozen layout and on the
# changed block, at both grades and corners, on the flow's extraction of
# each. It reads the layouts and rebuilds nothing.

ECO_MEASURE_DIR = $(ECO_DIR)/measure
ECO_MEASURE_THREADS = 2

.PHONY: eco-measure
eco-measure:
	rm -rf $(ECO_MEASURE_DIR) && mkdir -p $(ECO_MEASURE_DIR)
	@for layout in $(FLOW_DIR) $(ECO_DIR); do for grade in $(SIGNOFF_GRADES); do for corner in ss ff; do \
	    name=$(ECO_MEASURE_DIR)/$$(basename $$layout)_$${grade}_$${corner}; \
	    spef=$$layout/final_$$(test $$corner = ss && echo slow || echo fast).spef; \
	    echo "$$layout, grade $$grade, corner $$corner: $$name.txt"; \
	    env SPEED_GRADE=$$grade MEASURE_CORNER=$$corner MEASURE_DEF=$$layout/final.def MEASURE_SPEF=$$spef \
	        MEASURE_OUT=$$name.txt ECO_DIR=$(ECO_DIR) \
	        $(LAYOUT_TOOL) -threads $(ECO_MEASURE_THREADS) -no_splash -exit eco/measure.tcl > $$name.log 2>&1 \
	        || { tail -20 $$name.log; exit 1; }; \
	    $(call layout_log_check,$$name.log); \
	    test "$$(tail -1 $$name.txt)" = end || { echo "$$name.txt ends early"; exit 1; }; \
	done; done; done
	python3 eco/measure_table.py $(ECO_MEASURE_DIR) > $(ECO_MEASURE_DIR)/table.txt
	cat $(ECO_MEASURE_DIR)/table.txt
