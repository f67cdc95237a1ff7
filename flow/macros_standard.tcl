# Macros of the standard outline along the data flow, and the regional clock
# gates' cluster. Sourced by flow/floorplan.tcl, whose variables it reads.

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
