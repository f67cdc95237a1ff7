# Cover points of the AXI error flag's read-to-clear, one a line
clear_error_same_cycle
