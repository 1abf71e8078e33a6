# Long-life grade from the installed ASAP7 kit: tclsh scripts/derive_grade.tcl OUT

package require fileutil

# The grade as the statement of work gives it. Times in ps.
set grade {
    ocv              0.05
    aging            0.05
    macro_ocv        0.10
    transition       100
    clock_transition 60
    clock_layers     {M6 M7}
}
set macro_masters {fakeram7_256x34 fakeram_256x64}
set roles {slow typical fast}

proc platform_folder {} {
    if {![info exists ::env(FLOW_HOME)]} {
        error "FLOW_HOME is not set, so the kit can't be read"
    }
    set folder [file join $::env(FLOW_HOME) platforms asap7]
    if {![file isdirectory $folder]} {
        error "no ASAP7 platform at $folder"
    }
    return $folder
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# Liberty time unit in ps
proc time_unit_ps {path text} {
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        error "$path: no time_unit of 1ps or 1ns"
    }
    return [expr {$unit eq "ns" ? 1000.0 : 1.0}]
}

# Tightest default or pin max_transition of one Liberty file, in ps
proc liberty_max_transition {path} {
    set text [read_text $path]
    set scale [time_unit_ps $path $text]
    set values [regexp -all -inline -line {^\s*(?:default_)?max_transition\s*:\s*([-0-9.eE+]+)\s*;} $text]
    if {![llength $values]} {
        error "$path: no max_transition"
    }
    set tightest {}
    foreach {line value} $values {
        set ps [expr {$value * $scale}]
        if {$tightest eq "" || $ps < $tightest} {
            set tightest $ps
        }
    }
    return $tightest
}

# Value of VARIABLE in the platform's config.mk
proc config_value {config name} {
    if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value]} {
        error "config.mk sets no $name"
    }
    return $value
}

# Reads what the kit itself states or applies.
proc kit_figures {macro_masters} {
    set platform [platform_folder]
    set libraries [file join $platform lib NLDM]

    # Standard cells, every threshold flavour and corner
    set cell_files [glob -nocomplain -directory $libraries asap7sc7p5t_*VT_*_nldm_*.lib*]
    if {![llength $cell_files]} {
        error "no standard-cell Liberty under $libraries"
    }
    set transition {}
    set transition_source {}
    foreach path [lsort $cell_files] {
        set ps [liberty_max_transition $path]
        if {$transition eq "" || $ps < $transition} {
            set transition $ps
            set transition_source [file tail $path]
        }
    }

    # Macros, which ship a single typical view
    foreach master $macro_masters {
        set views [glob -nocomplain -directory $libraries $master.lib $master\_*.lib]
        if {[llength $views] != 1} {
            error "expected one Liberty view of $master under $libraries, found [llength $views]"
        }
        set path [lindex $views 0]
        set text [read_text $path]
        if {![regexp {default_operating_conditions\s*:\s*(\S+)\s*;} $text -> conditions]} {
            error "$path: no default_operating_conditions"
        }
        if {![string match -nocase tt* $conditions]} {
            error "$path: operating conditions $conditions, not a typical view"
        }
        set ps [liberty_max_transition $path]
        if {$ps < $transition} {
            set transition $ps
            set transition_source [file tail $path]
        }
    }

    # Derates and slew limits that the platform's own scripts set
    set derate {cell_early 1.0 cell_late 1.0 net_early 1.0 net_late 1.0 macro_early 1.0 macro_late 1.0}
    set derate_source "none set by the platform"
    set scripts [fileutil::findByPattern $platform -glob -- {*.tcl *.sdc *.mk}]
    foreach path [lsort $scripts] {
        foreach line [split [read_text $path] \n] {
            set line [string trim $line]
            if {[string match #* $line]} {
                continue
            }
            if {[string match set_timing_derate* $line]} {
                if {![regexp {\s(-early|-late)\s.*?([0-9]+\.[0-9]+|[0-9]+)\s*$} $line -> side value]} {
                    error "$path: can't read '$line'"
                }
                set kinds [expr {[string match *-net_delay* $line] ? {net} : [string match *-cell_delay* $line] ? {cell macro} : {cell net macro}}]
                foreach kind $kinds {
                    set key ${kind}_[string range $side 1 end]
                    set old [dict get $derate $key]
                    dict set derate $key [expr {$side eq "-late" ? max($old, $value) : min($old, $value)}]
                }
                set derate_source [file tail $path]
            }
            if {[string match set_max_transition* $line]} {
                if {![regexp {\s([0-9.]+)\s} "$line " -> value]} {
                    error "$path: can't read '$line'"
                }
                if {$value < $transition} {
                    set transition $value
                    set transition_source [file tail $path]
                }
            }
        }
    }

    # Clock routing layers: the range that fastroute.tcl gives the clock
    set fastroute [read_text [file join $platform fastroute.tcl]]
    if {![regexp {set_routing_layers\s+-clock\s+\$::env\((\w+)\)-\$::env\((\w+)\)} $fastroute -> low_name high_name]} {
        error "fastroute.tcl sets no clock routing layers"
    }
    set config [read_text [file join $platform config.mk]]
    set clock_layers [list [config_value $config $low_name] [config_value $config $high_name]]

    # Routing layers in order, from the technology LEF
    set tech_lef [config_value $config TECH_LEF]
    set tech_lef [string map [list {$(PLATFORM_DIR)} $platform] $tech_lef]
    set layers {}
    foreach {match name} [regexp -all -inline {\nLAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;} [read_text $tech_lef]] {
        lappend layers $name
    }
    if {![llength $layers]} {
        error "$tech_lef: no routing layers"
    }

    return [dict create \
        platform $platform \
        transition $transition transition_source $transition_source \
        derate $derate derate_source $derate_source \
        clock_layers $clock_layers clock_layer_source "$low_name-$high_name in config.mk" \
        layers $layers]
}

# Routing layers from BOTTOM to TOP
proc layer_range {layers bottom top} {
    set low [lsearch -exact $layers $bottom]
    set high [lsearch -exact $layers $top]
    if {$low < 0 || $high < 0 || $low > $high} {
        error "layers $bottom to $top are not a range of $layers"
    }
    return [lrange $layers $low $high]
}

# Early and late derate of one kind of delay at one corner role, as the grade states them.
# Aging multiplies the late derate of cells and macros at the slow corner, on top of OCV.
proc grade_derate {grade role kind} {
    set spread [dict get $grade [expr {$kind eq "macro" ? "macro_ocv" : "ocv"}]]
    set aging [expr {$role eq "slow" && $kind ne "net" ? [dict get $grade aging] : 0.0}]
    return [list [expr {1.0 - $spread}] [expr {(1.0 + $spread) * (1.0 + $aging)}]]
}

# The grade for each item, tightened by the kit where the kit is stricter.
proc derive {grade kit roles} {
    set layers [dict get $kit layers]
    set derates {}
    foreach role $roles {
        set values {}
        foreach kind {cell net macro} {
            lassign [grade_derate $grade $role $kind] early late
            set kit_early [dict get $kit derate ${kind}_early]
            set kit_late [dict get $kit derate ${kind}_late]
            dict set values ${kind}_early [format %.6g [expr {min($early, $kit_early)}]]
            dict set values ${kind}_late [format %.6g [expr {max($late, $kit_late)}]]
        }
        dict set derates $role $values
    }

    set transition [expr {min([dict get $grade transition], [dict get $kit transition])}]
    set clock_transition [expr {min([dict get $grade clock_transition], [dict get $kit transition])}]

    lassign [dict get $kit clock_layers] kit_bottom kit_top
    lassign [dict get $grade clock_layers] grade_bottom grade_top
    set bottom [lindex $layers [expr {max([lsearch -exact $layers $kit_bottom], [lsearch -exact $layers $grade_bottom])}]]
    set top [lindex $layers [expr {min([lsearch -exact $layers $kit_top], [lsearch -exact $layers $grade_top])}]]

    return [dict create \
        derates $derates \
        transition [format %.6g $transition] \
        clock_transition [format %.6g $clock_transition] \
        trunk_layers [layer_range $layers $bottom $top]]
}

proc write_fragment {path kit derived macro_masters} {
    set lines {}
    lappend lines "# Generated by scripts/derive_grade.tcl from [dict get $kit platform]; do not edit."
    lappend lines "# Each value is the tighter of the kit's own figure and the long-life grade's. Times in ps."
    lappend lines ""
    lappend lines "# Kit figures read"
    lappend lines "set ::grade_kit_max_transition [format %.6g [dict get $kit transition]]"
    lappend lines "set ::grade_kit_clock_layers [list [dict get $kit clock_layers]]"
    lappend lines "set ::grade_kit_derate [list [dict get $kit derate]]"
    lappend lines ""
    lappend lines "# Maximum transition"
    lappend lines "set ::grade_max_transition_data [dict get $derived transition]"
    lappend lines "set ::grade_max_transition_clock [dict get $derived clock_transition]"
    lappend lines ""
    lappend lines "# Clock nets above the last buffer level"
    lappend lines "set ::grade_clock_trunk_layers [list [dict get $derived trunk_layers]]"
    lappend lines ""
    lappend lines "# Derates by corner role"
    lappend lines "set ::grade_macro_masters [list $macro_masters]"
    lappend lines "set ::grade_derates {"
    dict for {role values} [dict get $derived derates] {
        lappend lines "    $role [list $values]"
    }
    lappend lines "}"
    lappend lines ""
    lappend lines {# The corner role: signoff sets SIGNOFF_ROLE, the flow GAUGE_CORNER_ROLE.}
    lappend lines {proc grade_role {} {
    foreach name {SIGNOFF_ROLE GAUGE_CORNER_ROLE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            continue
        }
        if {![dict exists $::grade_derates $::env($name)]} {
            error "grade: $name is '$::env($name)', not one of [dict keys $::grade_derates]"
        }
        return $::env($name)
    }
    error "grade: no corner role; set GAUGE_CORNER_ROLE to one of [dict keys $::grade_derates]"
}}
    lappend lines ""
    lappend lines {# A session with several corners loaded takes the role slow, whose late derates are the largest.}
    lappend lines {proc grade_apply_derates {role} {
    set derate [dict get $::grade_derates $role]
    set_timing_derate -early -cell_delay [dict get $derate cell_early]
    set_timing_derate -late -cell_delay [dict get $derate cell_late]
    set_timing_derate -early -net_delay [dict get $derate net_early]
    set_timing_derate -late -net_delay [dict get $derate net_late]

    foreach master $::grade_macro_masters {
        set cells [get_lib_cells -quiet */$master]
        if {![llength $cells]} {
            error "grade: no Liberty view of $master is loaded, so its derate can't be set"
        }
        set_timing_derate -early -cell_delay [dict get $derate macro_early] $cells
        set_timing_derate -late -cell_delay [dict get $derate macro_late] $cells
    }
}}

    file mkdir [file dirname $path]
    set channel [open $path.new w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $path.new $path
}

proc report {grade kit derived} {
    puts [format "%-28s %-16s %-16s %s" item kit grade derived]
    foreach {item kit_value grade_value derived_value} [list \
        "max transition, data (ps)" [dict get $kit transition] [dict get $grade transition] [dict get $derived transition] \
        "max transition, clock (ps)" [dict get $kit transition] [dict get $grade clock_transition] [dict get $derived clock_transition] \
        "clock trunk layers" [dict get $kit clock_layers] [dict get $grade clock_layers] [dict get $derived trunk_layers]] {
        puts [format "%-28s %-16s %-16s %s" $item $kit_value $grade_value $derived_value]
    }
    dict for {role values} [dict get $derived derates] {
        foreach kind {cell net macro} {
            lassign [grade_derate $grade $role $kind] early late
            foreach side {early late} {
                set key ${kind}_$side
                puts [format "%-28s %-16s %-16s %s" "derate $role $key" [dict get $kit derate $key] [format %.6g [set $side]] [dict get $values $key]]
            }
        }
    }
    puts "kit transition from [dict get $kit transition_source]; kit clock layers from [dict get $kit clock_layer_source]; kit derates: [dict get $kit derate_source]"
}

if {[info script] eq $::argv0} {
    if {[llength $argv] != 1} {
        puts stderr "usage: tclsh scripts/derive_grade.tcl OUT"
        exit 2
    }
    set kit [kit_figures $macro_masters]
    set derived [derive $grade $kit $roles]
    write_fragment [lindex $argv 0] $kit $derived $macro_masters
    report $grade $kit $derived
}
