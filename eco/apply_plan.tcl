# The plan of eco/plan.py carried out on the loaded block: spare cells taken
# out of their tie and wired, and loads moved

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name"
    }
    return $inst
}
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco_* $name]} {
        error "ECO: no net $name"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend ::new_nets $name
    return $net
}
proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

set cells_before [llength [[ord::get_db_block] getInsts]]
set changed_nets {}
set reconnected {}
set new_nets {}

# Pins move from net to net: the nets on both sides change
proc move_pin {iterm net_name} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::changed_nets [$old getName]
        $iterm disconnect
    }
    set net [find_net $net_name]
    $iterm connect $net
    lappend ::changed_nets $net_name
    lappend ::reconnected [[$iterm getInst] getName]
}

# The plan: spare cells taken out of their tie, wired, and loads moved
set plan [open $::env(ECO_DIR)/plan.txt]
set used {}
set seen_end 0
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set words [split $line]
    switch -- [lindex $words 0] {
        literal {}
        use {
            lassign $words - name master group function
            set inst [find_inst $name]
            if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
                error "ECO: $name is [[$inst getMaster] getName], planned $master"
            }
            if {$::check_dont_touch && ![$inst isDoNotTouch]} {
                error "ECO: spare $name is not dont_touch"
            }
            $inst setDoNotTouch 0
            foreach pair [lrange $words 5 end] {
                lassign [split $pair =] pin net_name
                if {$pin eq "OUT"} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} {
                            if {[$iterm getNet] ne "NULL"} {
                                error "ECO: spare output $name/[[$iterm getMTerm] getName] is in use"
                            }
                            move_pin $iterm $net_name
                        }
                    }
                } else {
                    move_pin [find_pin $inst $pin] $net_name
                }
            }
            lappend used [list $name $master $group $function]
        }
        move {
            lassign $words - name pin net_name
            set inst [find_inst $name]
            if {[string match spare_* $name]} {
                error "ECO: $name is a spare cell, not a load"
            }
            move_pin [find_pin $inst $pin] $net_name
        }
        tie {}
        end { set seen_end 1 }
        default { error "ECO: plan line not understood: $line" }
    }
}
close $plan
if {!$seen_end} {
    error "ECO: the plan ends early"
}
if {[llength [[ord::get_db_block] getInsts]] != $cells_before} {
    error "ECO: the cell count changed"
}

