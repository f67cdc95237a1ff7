# Synthesis: gatesyn tools/synth.tcl OUT_DIR, or OUT_DIR units to count cells by unit

set out_dir [lindex $argv 0]
set count_units [expr {[lindex $argv 1] eq "units"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries: the slow corner first, the memory's run-time view last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Plain flops only, so that the scan swap after the floorplan finds a twin
# for each; the clock gates are instantiated and stay.
set_dont_use [concat $::env(DONT_USE_CELLS) {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__*dlclkp*}]

# Registers stay as written, stored true, for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$count_units} {
    set_keep_hierarchy $::env(UNIT_MODULES)
}
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff -read_dir constraints constraints/func.sdc

if {$count_units} {
    synthesize
    report_cell_usage
    exit
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/$::env(TOP).v
report_results
report_cell_usage -flat
report_checks -path_count 5
