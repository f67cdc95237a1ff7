# Macros of the compact outline along the data flow, and the regional clock
# gates' cluster. Sourced by flow/floorplan.tcl, whose variables it reads.

proc snap_down_y {y} {
    upvar #0 row_height row
    set snapped [snap_y $y]
    expr {$snapped > $y + 1e-6 ? $snapped - $row : $snapped}
}

proc snap_down_x {x} {
    upvar #0 site_width site
    set snapped [snap_x $x]
    expr {$snapped > $x + 1e-6 ? $snapped - $site : $snapped}
}

# Decoder 0: line stores in a row along the north edge, centred, mirrored so
# that the read port faces south and the write port faces the edge, with
# band channels between them for the write buses
set row_width [expr {3 * $macro_width + 2 * $::env(BAND_CHANNEL)}]
set north_y [snap_down_y [expr {$core_top - $edge - $macro_height}]]
set x [snap_x [expr {$middle_x - $row_width / 2.0}]]
foreach lane {y co cg} {
    put_macro $line_store(0,$lane) $x $north_y MX
    set x [snap_x [expr {$x + $macro_width + $::env(BAND_CHANNEL)}]]
}

# South clock gap: it holds clk_core and the run of south pins around it
# (ring, clk_cfg, resets, scan enable), each pin an edge channel clear of
# the stores beside it. The pins come from the pin plan, since the
# floorplan places them only after the macros.
set south_pins {}
set plan [open $::env(PIN_PLAN)]
while {[gets $plan line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string index $line 0] ne "#" && [llength $fields] == 6 && [lindex $fields 3] == 0} {
        lappend south_pins [list [lindex $fields 0] [expr {([lindex $fields 2] + [lindex $fields 4]) / 2.0}]]
    }
}
close $plan
set south_pins [lsort -real -index 1 $south_pins]
set clock_index [lsearch -exact -index 0 $south_pins clk_core]
if {$clock_index < 0} {
    error "Floorplan: clk_core is not on the south edge of $::env(PIN_PLAN)"
}
set run_west [lindex $south_pins $clock_index 1]
for {set index [expr {$clock_index - 1}]} {$index >= 0} {incr index -1} {
    set place [lindex $south_pins $index 1]
    if {$run_west - $place > $::env(SOUTH_GAP_PIN_RUN)} break
    set run_west $place
}
set run_east [lindex $south_pins $clock_index 1]
for {set index [expr {$clock_index + 1}]} {$index < [llength $south_pins]} {incr index} {
    set place [lindex $south_pins $index 1]
    if {$place - $run_east > $::env(SOUTH_GAP_PIN_RUN)} break
    set run_east $place
}

# Decoder 1: its Y store west of the gap and its Co store east of it, along
# the south edge, with the read port facing north into the band
set south_y [snap_y [expr {$core_bottom + $edge}]]
set gap_start [snap_down_x [expr {$run_west - $edge}]]
set gap_end [snap_x [expr {$run_east + $edge}]]
put_macro $line_store(1,y) [snap_down_x [expr {$gap_start - $macro_width}]] $south_y R0
put_macro $line_store(1,co) $gap_end $south_y R0
puts [format "Floorplan: south clock gap %.2f to %.2f um for the pins from %.2f to %.2f um" $gap_start $gap_end $run_west $run_east]
if {$gap_start - $macro_width < $core_left + $::env(PARSER_STRIP)} {
    error "Floorplan: decoder 1's Y store reaches into the parser strip"
}

set south_top [expr {$south_y + $macro_height}]

# The edge channels beside the line-store rows carry the stores' write
# pipelines, so global placement leaves them to those and to repair. The
# register file and ring node would otherwise spread along the south one
# from the gap.
foreach {row_bottom row_top} [list $core_bottom $south_y [expr {$north_y + $macro_height}] $core_top] {
    set blockage [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [expr {round($row_bottom * $dbu)}] \
        [expr {round($core_right * $dbu)}] [expr {round($row_top * $dbu)}]]
    $blockage setSoft
}

# The gap holds the ring node and the register file beside the ring pins,
# from the edge channel up to GAP_LOGIC, and above that carries their
# fan-out and the trunk, so global placement leaves the upper part to them
# and to repair. A partial blockage would suit better, but the legalizer
# takes it for a hard one and then finds the taps under it illegal.
create_blockage -region [list $gap_start [expr {$core_bottom + $::env(GAP_LOGIC)}] $gap_end $south_top] -soft
set band_top [expr {$north_y - $channel}]
set band_bottom [expr {$south_top + $channel}]

# Rate buffers at the west end of the middle band, stacked between the
# parser strip and the decoder cores, as in the standard outline: decoder
# 0's buffer on top reads to the north-east, decoder 1's below it is
# mirrored to read to the south. Their write ports face each other across
# a band channel that takes the parser's two write buses.
set rate_x [snap_x [expr {$core_left + $::env(PARSER_STRIP)}]]
set upper_y [snap_down_y [expr {$band_top - $macro_height}]]
put_macro $rate_buffer(0) $rate_x $upper_y R0
set lower_y [snap_down_y [expr {$upper_y - $::env(BAND_CHANNEL) - $macro_height}]]
if {$lower_y < $band_bottom} {
    error "Floorplan: the rate buffers do not fit the middle band"
}
put_macro $rate_buffer(1) $rate_x $lower_y MX

# East end of the band: decoder 1's Cg store low, beside its core and over
# the east end of its Co store, and the window buffer above it, both
# BAND_STORE_STRIP from the east edge. The Cg store is mirrored east to west,
# so that its read port (top face, and the read address on the west face)
# turns to the core. The window buffer writes from the west and
# bottom faces and reads toward the burst reader and the AXI master on the
# east.
set east_x [snap_down_x [expr {$core_right - $::env(OUTPUT_STRIP) - $macro_width}]]
set band_store_x [snap_down_x [expr {$core_right - $::env(BAND_STORE_STRIP) - $macro_width}]]
set band_store_y [snap_y [expr {$south_top + $::env(BAND_CHANNEL)}]]
put_macro $line_store(1,cg) $band_store_x $band_store_y MY
set window_y [snap_y [expr {$band_store_y + $macro_height + $::env(BAND_CHANNEL)}]]
if {$window_y + $macro_height > $band_top} {
    error "Floorplan: the window buffer does not fit above decoder 1's band store"
}
put_macro $window_buffer $east_x $window_y R0

# Regional clock gates on the vertical middle line, GATE_CLUSTER_DROP below
# the middle of the band, where the centroid of clk_core's registers lies.
# The trunk from the pin runs straight north through the clock gap.
set gate_y [snap_y [expr {($south_top + $north_y - $::env(GATE_CLUSTER_HEIGHT)) / 2.0 - $::env(GATE_CLUSTER_DROP)}]]
set gate_box [list [expr {$middle_x - $::env(GATE_CLUSTER_WIDTH) / 2.0}] $gate_y \
                   [expr {$middle_x + $::env(GATE_CLUSTER_WIDTH) / 2.0}] [expr {$gate_y + $::env(GATE_CLUSTER_HEIGHT)}]]
