# Power grid on met4 and met5 over the met1 rails, joined to every macro's ring

source flow/setup.tcl

# Supply nets of cells and macros
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(MET4_WIDTH) -pitch $::env(MET4_PITCH) -offset [expr {$::env(MET4_PITCH) / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(MET5_WIDTH) -pitch $::env(MET5_PITCH) -offset [expr {$::env(MET5_PITCH) / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macros: the core's met5 straps cross the met4 sides of each macro's ring
define_pdn_grid -name macro -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid macro -layers {met4 met5}

pdngen
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
