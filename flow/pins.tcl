# Signal pins from a pin plan (scripts/pin_plan.py): a first line
# "die WIDTH HEIGHT", then one pin a line, "name layer x0 y0 x1 y1" in um on
# the die. The die must be the plan's, every signal pin of the block must be
# in the plan once, and the plan may name no other pin.
proc place_planned_pins {plan die_width die_height} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set placed [dict create]
    set file [open $plan]
    set die_seen 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] eq "die" && [llength $fields] == 3} {
            lassign $fields - width height
            if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
                error [format "Pins: the plan %s is for a die of %s x %s um, not %.3f x %.3f um" $plan $width $height $die_width $die_height]
            }
            set die_seen 1
            continue
        }
        if {[llength $fields] != 6} {
            error "Pins: cannot read '$line' in $plan"
        }
        lassign $fields name layer_name x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "Pins: the plan names $name, which the block does not have"
        }
        if {[dict exists $placed $name]} {
            error "Pins: the plan names $name twice"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "Pins: no layer $layer_name for $name"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        $bpin setPlacementStatus FIRM
        dict set placed $name 1
    }
    close $file
    if {!$die_seen} {
        error "Pins: the plan $plan gives no die"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} {
            error "Pins: [$bterm getName] is not in the plan $plan"
        }
    }
    puts "Pins: [dict size $placed] placed from $plan"
}
