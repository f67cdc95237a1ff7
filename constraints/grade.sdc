# Speed grades of clk_core: period and setup uncertainty (ns)

# The grade comes from SPEED_GRADE, a Tcl or environment variable. There is
# no default, so that a session can never time one grade for another.
set core_grades {
    78.75 {12.698 0.381}
    90    {11.111 0.333}
}
if {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
} else {
    error "SPEED_GRADE is not set (one of [dict keys $core_grades])"
}
if {![dict exists $core_grades $speed_grade]} {
    error "unknown SPEED_GRADE $speed_grade (one of [dict keys $core_grades])"
}
lassign [dict get $core_grades $speed_grade] core_period core_setup_uncertainty
