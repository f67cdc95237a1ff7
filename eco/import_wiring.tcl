# The changed nets' wiring from the ECO's routing session, written into the
# loaded database net by net: each net's old wire is replaced, and every
# other net keeps its wire as it is

proc read_net_entries {path names} {
    set entries {}
    set handle [open $path]
    set inside 0
    set current ""
    while {[gets $handle line] >= 0} {
        if {[string match "NETS *" $line]} {
            set inside 1
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {!$inside} continue
        if {[string match "    - *" $line]} {
            set name [lindex $line 1]
            set current [expr {[dict exists $names $name] ? $name : ""}]
        }
        if {$current ne ""} {
            dict append entries $current " $line"
            if {[string match "*;" [string trimright $line]]} {
                set current ""
            }
        }
    }
    close $handle
    return $entries
}

proc import_wiring {net text} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set start [string first "+ ROUTED" $text]
    if {$start < 0} {
        return 0
    }
    set tokens [regexp -all -inline {\S+} [string range $text [expr {$start + 8}] end]]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set index 0
    set count [llength $tokens]
    set expect_layer 1
    set last_x 0
    set last_y 0
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$expect_layer} {
            set layer [$tech findLayer $token]
            if {$layer eq "NULL"} {
                error "ECO import: [$net getName] names no layer $token"
            }
            $encoder newPath $layer ROUTED
            set expect_layer 0
            set first 1
            incr index
            continue
        }
        switch -- $token {
            NEW {
                set expect_layer 1
                incr index
            }
            ( {
                set x [lindex $tokens [expr {$index + 1}]]
                set y [lindex $tokens [expr {$index + 2}]]
                if {[lindex $tokens [expr {$index + 3}]] ne ")"} {
                    error "ECO import: [$net getName] has a point with an extension"
                }
                if {$x eq "*"} { set x $last_x }
                if {$y eq "*"} { set y $last_y }
                $encoder addPoint $x $y
                set last_x $x
                set last_y $y
                incr index 4
            }
            RECT {
                lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                incr index 7
            }
            + - ; {
                break
            }
            default {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $token]
                    if {$via eq "NULL"} {
                        error "ECO import: [$net getName] names no via $token"
                    }
                    $encoder addVia $via
                }
                incr index
            }
        }
    }
    $encoder end
    return 1
}
