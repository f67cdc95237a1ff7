# Outline, macros, rows, taps and pins, laid out along the data flow

source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core area. Utilization counts cells, taps and macros over the core. Taps
# fill about one site in every 2 x TAP_DISTANCE of the free rows, so
#   U x core = cells + macros + taps x (core - macros)
# and the core follows from that.
set site_width 0.46
set row_height 2.72
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set tap_share [expr {$site_width / (2.0 * $::env(TAP_DISTANCE))}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

# Outline of the die at the aspect ratio, width over height, with a margin
# of whole sites and rows around the core:
#   (core width + 2 margin) / (core height + 2 margin) = aspect
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set aspect $::env(ASPECT)
set excess [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$excess + sqrt($excess * $excess + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "Core from the netlist: %.2f x %.2f um" $core_width $core_height]

# The outline was fixed at RTL freeze, from the netlist of that day
if {[info exists ::env(FROZEN_CORE_WIDTH)]} {
    set core_width $::env(FROZEN_CORE_WIDTH)
    set core_height $::env(FROZEN_CORE_HEIGHT)
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1)" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks

# Macros by role
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {g_decoder\\?\[(\d+)\\?\]\.u_slice_decoder\.u_line_store_(y|co|cg)\.} $name -> decoder lane]} {
        set line_store($decoder,$lane) $inst
    } elseif {[regexp {g_decoder\\?\[(\d+)\\?\]\.u_rate_buffer\.} $name -> decoder]} {
        set rate_buffer($decoder) $inst
    } elseif {[regexp {u_mosaic_writer\.u_window_buffer\.} $name]} {
        set window_buffer $inst
    } else {
        error "Floorplan: no place planned for macro $name"
    }
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Positions snap up to the site and row grid of the core
proc snap_x {x} {
    upvar #0 margin_x margin site_width site
    expr {$margin + ceil(($x - $margin) / $site - 1e-6) * $site}
}
proc snap_y {y} {
    upvar #0 margin_y margin row_height row
    expr {$margin + ceil(($y - $margin) / $row - 1e-6) * $row}
}
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set edge $::env(MACRO_EDGE_CHANNEL)
set channel $::env(MACRO_CHANNEL)
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set middle_x [expr {$margin_x + $core_width / 2.0}]

# Macro places and orientations, and the box of the regional clock gates'
# cluster (gate_box), by the outline's own plan
source flow/macros_$::env(OUTLINE).tcl

set gate_region [odb::dbRegion_create $block clock_gates]
odb::dbBox_create $gate_region {*}[lmap value $gate_box { expr {round($value * $dbu)} }]
set gate_count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_control\..*u_gate_\w+\.u_cell$} [$inst getName]]} {
        $gate_region addInst $inst
        incr gate_count
    }
}
if {$gate_count != 2 + [array size rate_buffer]} {
    error "Floorplan: found $gate_count regional clock gates"
}

# Soft blockages over the channels between facing macros, so that global
# placement leaves them to the buses and repair buffers
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach [expr {round(2 * $channel * $dbu)}]
for {set first 0} {$first < [llength $boxes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
        lassign [lindex $boxes $first] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $second] bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$x1 > $x0 && $y0 - $y1 > 0 && $y0 - $y1 <= $reach} {
            set blockage [odb::dbBlockage_create $block $x0 $y1 $x1 $y0]
        } elseif {$y1 > $y0 && $x0 - $x1 > 0 && $x0 - $x1 <= $reach} {
            set blockage [odb::dbBlockage_create $block $x1 $y0 $x0 $y1]
        } else {
            continue
        }
        $blockage setSoft
    }
}

# Rows and taps. Rows are cut around each macro with a small halo for pin
# access, and pieces under the least row width are dropped.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
    -row_min_width $::env(MIN_ROW_WIDTH)

# Signal layers
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Pins from the outline's committed pin plan (scripts/pin_plan.py): every
# signal pin on the layer and rectangle that the plan gives, and none left
# out. The standard outline's plan is release 1.3's placed pins.
source flow/pins.tcl
place_planned_pins $::env(PIN_PLAN) $die_width $die_height

# Utilization as sign-off counts it
set tap_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $::env(TAP_CELL)} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan utilization: %.2f%% (cells %.0f, taps %.0f, macros %.0f um2)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}] $cell_area $tap_area $macro_area]

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
