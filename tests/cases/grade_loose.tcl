# A grade fragment looser than the kit and the grade, which scripts/check_grade.tcl must fail on.
# It has OCV without aging at the slow corner, the cells' derate on the macros, an 80 ps clock
# transition and an M5 clock trunk.

set ::grade_max_transition_data 100
set ::grade_max_transition_clock 80

set ::grade_clock_trunk_layers {M5 M6 M7}

set ::grade_macro_masters {fakeram_256x64}
set ::grade_derates {
    slow {cell_early 0.95 cell_late 1.05 net_early 0.95 net_late 1.05}
    typical {cell_early 0.95 cell_late 1.05 net_early 0.95 net_late 1.05}
    fast {cell_early 0.95 cell_late 1.05 net_early 0.95 net_late 1.05}
}

proc grade_role {} {
    return $::env(GAUGE_CORNER_ROLE)
}

proc grade_apply_derates {role} {
    set derate [dict get $::grade_derates $role]
    set_timing_derate -early [dict get $derate cell_early]
    set_timing_derate -late -cell_delay [dict get $derate cell_late]
    set_timing_derate -late -net_delay [dict get $derate net_late]
}
