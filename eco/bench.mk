# Tests of the patched register file: its unit testbench, and the cover
# points of the read-to-clear in the bench run that sweeps reads across drops
# and line-tag errors

ECO_COVER_RUN = malformed
COVER_SIM = tools/cover_sim.sh

.PHONY: eco-unit eco-cover

eco-unit: $(ECO_SRC)/applied.txt
	BUILD_DIR=$(abspath $(ECO_DIR))/unit sh $(ECO_SRC)/tests/unit/run.sh config_registers

eco-cover: $(ECO_SRC)/applied.txt
	COVER_SIM=$(COVER_SIM) python3 tests/cover_check.py $(ECO_DESIGN_FILE) $(ECO_COVER_RUN) $(ECO_DIR)/cover
