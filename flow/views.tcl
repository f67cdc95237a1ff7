# Abstract, netlists and parasitics of the routed block

source flow/views_setup.tcl
read_db $layout_dir/final.odb

# Abstract: shapes kept near the edge, the inside of each layer closed
write_abstract_lef -edge_detail 3 $views_dir/abstract.lef

# Netlists, with and without the supply connections
write_verilog $views_dir/$::env(TOP).v
write_verilog -include_pwr_gnd $views_dir/$::env(TOP)_pg.v

# Parasitics of each corner by the kit's extraction rules, with the kit's
# resistance for each cut, as the flow extracts them
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach corner {ss tt ff} {
    extract_parasitics -ext_model_file $rules.[dict get $view_rules $corner].calibre
    write_spef $views_dir/$::env(TOP)_$corner.spef
}
