# Tests of the patched RTL: the unit testbenches of the register file and the
# write master, and the cover point of the AXI error flag's read-to-clear in
# the bench run that sets the flag with SLVERR responses

ECO_COVER_RUN = axi_backpressure
ECO_COVER_POINTS = eco/cover_points.txt
COVER_SIM = tools/cover_sim.sh

.PHONY: eco-unit eco-cover

eco-unit: $(ECO_SRC)/applied.txt
	BUILD_DIR=$(abspath $(ECO_DIR))/unit sh $(ECO_SRC)/tests/unit/run.sh config_registers
	BUILD_DIR=$(abspath $(ECO_DIR))/unit sh $(ECO_SRC)/tests/unit/run.sh axi_write_master

eco-cover: $(ECO_SRC)/applied.txt
	COVER_SIM=$(COVER_SIM) python3 $(ECO_SRC)/tests/cover_check.py $(ECO_DESIGN_FILE) $(ECO_COVER_RUN) $(ECO_DIR)/cover $(ECO_COVER_POINTS)
