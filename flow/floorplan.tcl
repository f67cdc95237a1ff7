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

# Decoder 0: line stores in a row along the north edge, centred, mirrored so
# that the read port faces south and the write port faces the edge
set row_width [expr {3 * $macro_width + 2 * $channel}]
set north_y [expr {$core_top - $edge - $macro_height}]
set north_y [expr {[snap_y $north_y] > $north_y ? [snap_y $north_y] - $row_height : [snap_y $north_y]}]
set x [snap_x [expr {$middle_x - $row_width / 2.0}]]
foreach lane {y co cg} {
    put_macro $line_store(0,$lane) $x $north_y MX
    set x [snap_x [expr {$x + $macro_width + $channel}]]
}

# Decoder 1: line stores along the south edge, Y and Co west of the clock
# gap and Cg east of it. The gap is centred on the middle of the edge.
set south_y [snap_y [expr {$core_bottom + $edge}]]
set x [snap_x [expr {$core_left + $edge}]]
put_macro $line_store(1,y) $x $south_y R0
set x [snap_x [expr {$x + $macro_width + $channel}]]
put_macro $line_store(1,co) $x $south_y R0
set gap_start [expr {$x + $macro_width}]
set gap_end [snap_x [expr {2 * $middle_x - $gap_start}]]
if {$gap_end - $gap_start < $channel} {
    error [format "Floorplan: the south clock gap is %.1f um, under the %.0f um channel" [expr {$gap_end - $gap_start}] $channel]
}
put_macro $line_store(1,cg) $gap_end $south_y R0

# Rate buffers at the west end of the middle band, stacked between the
# parser strip and the decoder cores. Each has its write port on the west
# face and its read port on the east face, turned toward its own decoder:
# decoder 0's buffer on top reads to the north-east, decoder 1's below it is
# mirrored to read to the south. The kit's supply ring has met4 sides on two
# faces only, and turned 90 degrees they would run parallel to the met5
# straps with nothing to join them, so no macro is turned.
set band_top [expr {$north_y - $channel}]
set band_bottom [expr {$south_y + $macro_height + $channel}]
set rate_x [snap_x [expr {$core_left + $::env(PARSER_STRIP)}]]
set upper_y [expr {$band_top - $macro_height}]
set upper_y [expr {[snap_y $upper_y] > $upper_y ? [snap_y $upper_y] - $row_height : [snap_y $upper_y]}]
put_macro $rate_buffer(0) $rate_x $upper_y R0
set lower_y [expr {$upper_y - $channel - $macro_height}]
set lower_y [expr {[snap_y $lower_y] > $lower_y ? [snap_y $lower_y] - $row_height : [snap_y $lower_y]}]
put_macro $rate_buffer(1) $rate_x $lower_y MX

# Window buffer at the east end of the middle band, write port west toward
# the packer, read port east toward the burst reader and AXI master
set window_x [expr {$core_right - $::env(OUTPUT_STRIP) - $macro_width}]
set window_x [expr {[snap_x $window_x] > $window_x ? [snap_x $window_x] - $site_width : [snap_x $window_x]}]
set window_y [snap_y [expr {($band_bottom + $band_top - $macro_height) / 2.0}]]
put_macro $window_buffer $window_x $window_y R0

# Regional clock gates: a cluster on the vertical middle line, either just
# north of the clock gap or half-way between the two decoders' line stores.
# The middle is within 70 um of the centroid of clk_core's registers, so the
# trunks out to the four regions are short, and the root trunk from the pin
# still reaches the gates well inside their 1 ns. A region keeps the gates
# there through placement; other cells may share it.
set gate_y [expr {$south_y + $macro_height}]
if {$::env(GATE_CLUSTER_PLACE) eq "middle"} {
    set gate_y [snap_y [expr {($band_bottom + $band_top - $::env(GATE_CLUSTER_HEIGHT)) / 2.0}]]
}
set gate_box [list [expr {$middle_x - $::env(GATE_CLUSTER_WIDTH) / 2.0}] $gate_y \
                   [expr {$middle_x + $::env(GATE_CLUSTER_WIDTH) / 2.0}] [expr {$gate_y + $::env(GATE_CLUSTER_HEIGHT)}]]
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

# Pins by edge. clk_core enters at the middle of the south edge. clk_rx comes
# in at the south-west corner, up the edge channel to the stream FIFO, and
# clk_mem at the south-east corner below the AXI master.
place_pin -pin_name clk_core -layer met2 -location [list $middle_x 0] -force_to_die_boundary
place_pin -pin_name clk_rx -layer met2 -location [list [expr {$core_left + $edge / 2.0}] 0] -force_to_die_boundary
place_pin -pin_name clk_mem -layer met2 -location [list [expr {$core_right - $::env(OUTPUT_STRIP) / 2.0}] 0] -force_to_die_boundary
set_io_pin_constraint -region left:* -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {m_axi_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {clk_cfg rst_* ring_* scan_*}]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 \
    -exclude bottom:[expr {$middle_x - $channel}]-[expr {$middle_x + $channel}]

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
