# Routing use of each global-route cell by layer, and where the crowded units sit

read_db $::env(RISKS_GROUTE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "risks: $::env(RISKS_GROUTE) holds no global-route cells"
}
set out [open $::env(RISKS_OUT) w]
proc emit {args} {
    puts $::out [join $args \t]
}
set units [$tech getDbUnitsPerMicron]
emit units $units

# Capacity and use of every cell. The database keeps the full track count,
# before the flow holds part of each layer back.
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            if {$capacity == 0 && $usage == 0} continue
            emit bin $name [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1] $capacity $usage
        }
    }
}

# Places of the units around the two congestion risks, by name prefix
set groups {
    history_0 {g_decoder[0].u_slice_decoder.u_color_history.}
    history_1 {g_decoder[1].u_slice_decoder.u_color_history.}
    stream {u_stream_fifo. u_chunk_parser.}
    rate_buffer_0 {g_decoder[0].u_rate_buffer. g_decoder[0].u_slice_decoder.u_substream_demux.}
    rate_buffer_1 {g_decoder[1].u_rate_buffer. g_decoder[1].u_slice_decoder.u_substream_demux.}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        emit macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set name [string map {\\ {}} [$inst getName]]
    dict for {group prefixes} $groups {
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                set box [$inst getBBox]
                emit cell $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
emit end
close $out
