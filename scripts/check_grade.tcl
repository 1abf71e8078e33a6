# Fails unless a grade fragment is as strict as the kit and the grade: tclsh scripts/check_grade.tcl FRAGMENT

source [file join [file dirname [info script]] derive_grade.tcl]

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/check_grade.tcl FRAGMENT"
    exit 2
}
set fragment [lindex $argv 0]
set failures 0

proc verdict {item passed found wanted} {
    puts [format "%-4s %-48s %-20s %s" [expr {$passed ? "ok" : "FAIL"}] $item $found $wanted]
    if {!$passed} {
        incr ::failures
    }
}

# Kit figures, read afresh
set kit [kit_figures $macro_masters]

# Fragment in a child interpreter, with the timer's commands recording their calls
set child [interp create]
$child eval {
    set calls {}
    proc set_timing_derate {args} {
        lappend ::calls $args
    }
    proc get_lib_cells {args} {
        return [list "lib_cell:[lindex $args end]"]
    }
}
if {[catch {$child eval [list source $fragment]} message]} {
    puts "FAIL $fragment can't be read: $message"
    exit 1
}
foreach name {grade_max_transition_data grade_max_transition_clock grade_clock_trunk_layers grade_macro_masters grade_derates} {
    if {![$child eval [list info exists ::$name]]} {
        puts "FAIL $fragment sets no $name"
        exit 1
    }
}

# Maximum transition
set limit [expr {min([dict get $grade transition], [dict get $kit transition])}]
set found [$child eval set ::grade_max_transition_data]
verdict "max transition, data (ps)" [expr {$found <= $limit}] $found "at most $limit"

set limit [expr {min([dict get $grade clock_transition], [dict get $kit transition])}]
set found [$child eval set ::grade_max_transition_clock]
verdict "max transition, clock (ps)" [expr {$found <= $limit}] $found "at most $limit"

# Clock trunk layers within both the kit's clock layers and the grade's
set layers [dict get $kit layers]
set allowed [layer_range $layers {*}[dict get $kit clock_layers]]
set stated [layer_range $layers {*}[dict get $grade clock_layers]]
set found [$child eval set ::grade_clock_trunk_layers]
set passed [expr {[llength $found] > 0}]
foreach layer $found {
    if {$layer ni $allowed || $layer ni $stated} {
        set passed 0
    }
}
verdict "clock trunk layers" $passed $found "within $stated and $allowed"

# Every macro with a typical view only is derated
set derated [$child eval set ::grade_macro_masters]
foreach master $macro_masters {
    verdict "macro $master derated" [expr {$master in $derated}] $derated "holds $master"
}

# Derates as applied for each corner role: every case of
# clock or data path, rise or fall, early or late, on the design and on each macro
set targets [list {design cell cell_delay} {design net net_delay}]
foreach master $macro_masters {
    lappend targets [list $master macro cell_delay]
}
$child eval {unset -nocomplain ::env(SIGNOFF_ROLE)}
foreach role $roles {
    $child eval {set ::calls {}}
    $child eval [list set ::env(GAUGE_CORNER_ROLE) $role]
    if {[catch {$child eval {grade_apply_derates [grade_role]}} message]} {
        verdict "derates at $role" 0 "error" $message
        continue
    }

    set applied {}
    foreach call [$child eval set ::calls] {
        set flags [lsearch -all -inline -glob $call -*]
        set operands [lsearch -all -inline -not -glob $call -*]
        set value [lindex $operands 0]
        set target [expr {[llength $operands] > 1 ? [string map {lib_cell:*/ {}} [lindex $operands 1]] : "design"}]
        set whats [expr {"-net_delay" in $flags ? {net_delay} : "-cell_delay" in $flags ? {cell_delay} : {cell_delay net_delay}}]
        set paths [expr {"-clock" in $flags ? {clock} : "-data" in $flags ? {data} : {clock data}}]
        set edges [expr {"-rise" in $flags ? {rise} : "-fall" in $flags ? {fall} : {rise fall}}]
        set sides [expr {"-early" in $flags ? {early} : "-late" in $flags ? {late} : {early late}}]
        foreach what $whats {
            foreach path $paths {
                foreach edge $edges {
                    foreach side $sides {
                        dict set applied $target "$what $path $edge $side" $value
                    }
                }
            }
        }
    }

    foreach entry $targets {
        lassign $entry target kind what
        lassign [grade_derate $grade $role $kind] early late
        set wanted(early) [expr {min($early, [dict get $kit derate ${kind}_early])}]
        set wanted(late) [expr {max($late, [dict get $kit derate ${kind}_late])}]
        foreach side {early late} {
            set values {}
            foreach path {clock data} {
                foreach edge {rise fall} {
                    set case "$what $path $edge $side"
                    if {[dict exists $applied $target $case]} {
                        lappend values [dict get $applied $target $case]
                    } elseif {$target ne "design" && [dict exists $applied design $case]} {
                        lappend values [dict get $applied design $case]
                    } else {
                        lappend values none
                    }
                }
            }
            set passed [expr {"none" ni $values}]
            foreach value $values {
                if {$passed && ($side eq "late" ? $value < $wanted(late) - 1e-9 : $value > $wanted(early) + 1e-9)} {
                    set passed 0
                }
            }
            set bound [expr {$side eq "late" ? "at least" : "at most"}]
            verdict "derate $role $target $what -$side" $passed [lsort -unique $values] "$bound [format %.6g $wanted($side)]"
        }
    }
}

# The role comes from signoff or the flow, and nothing else
$child eval {unset -nocomplain ::env(GAUGE_CORNER_ROLE) ::env(SIGNOFF_ROLE)}
verdict "no role given is an error" [catch {$child eval grade_role}] "" "error"
$child eval {set ::env(SIGNOFF_ROLE) slow; set ::env(GAUGE_CORNER_ROLE) fast}
verdict "signoff's role wins" [expr {![catch {$child eval grade_role} found] && $found eq "slow"}] $found "slow"

interp delete $child
if {$failures} {
    puts "GRADE CHECK FAIL: $failures items in $fragment are looser than the kit or the grade"
    exit 1
}
puts "GRADE CHECK PASS: $fragment"
