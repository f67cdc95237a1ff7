# Picture of the changed block around the release 1.4 change: the changed
# nets and the used spare cells highlighted over the frozen layout

set kit $::env(KIT)
set eco_dir $::env(ECO_DIR)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(SRAM_LEF)
read_def $eco_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc list_file {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return [lsearch -all -inline -not -regexp $lines {^#}]
}
set nets [list_file $eco_dir/changed_nets.txt]
set spares [lmap line [list_file $eco_dir/used_spares.txt] { lindex $line 0 }]

# The view: the used spares and the cells that the change reconnected, with
# a margin
set xs {}
set ys {}
foreach name [concat $spares [list_file $eco_dir/reconnected_cells.txt]] {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {40 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
              [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
              [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
              [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]

gui::show {
    foreach name $nets {
        select -type Net -name $name -highlight 2
    }
    foreach name $spares {
        select -type Inst -name $name -highlight 4
    }
    save_image -area $area -width 700 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
        -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
        $::env(PICTURE_OUT)
} false
puts "picture of ($area) um"
