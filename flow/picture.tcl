# Picture of a layout from its DEF, at PICTURE_RESOLUTION um a pixel

set kit $::env(KIT)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/$::env(PICTURE_STAGE).def
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]

# Highlights and labels exist only in a GUI session, so the picture is drawn
# in a hidden one. At a few um a pixel a spare cell is one or two pixels, so
# each group gets a cyan + at its centre and each spare flop a white x.
gui::show {
    select -type Inst -name {spare_[0-9]*} -highlight 2
    select -type Inst -name {spare_flop_*} -highlight 7

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set groups {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
            dict lappend groups $group $x $y
        } elseif {[regexp {^spare_flop_\w+_\d+$} [$inst getName]]} {
            add_label -position [list $x $y] -anchor center -color white -size 10 x
        }
    }
    dict for {group places} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap {x y} $places { set x }]] * 2.0 / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap {x y} $places { set y }]] * 2.0 / [llength $places]}]
        add_label -position [list $x $y] -anchor center -color cyan -size 14 +
    }

    save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
        $::env(FLOW_DIR)/$::env(PICTURE_STAGE).png
} false
