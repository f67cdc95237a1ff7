# Antenna check of a routed DEF in OpenROAD, on the cell view without the
# diode's gate area

set kit $::env(KIT)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
