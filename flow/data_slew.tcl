# Data slew on a routed database's extracted wires, repaired by sizing the
# drivers of the nets whose loads are over the limit.
#
# repair_design estimates each net's wire from placement while it repairs,
# so on extracted wires it can find a pin over the limit and leave it: in
# route-13's last pass it found the two nets behind u_merge/_5532_/A2 and
# u_merge/_5531_/A2 (104.2 ps at SS on the extracted wires, and in
# sign-off) and changed nothing. Here each size is timed on the session's
# own parasitics (the extracted wires of the net stay as they are when its
# driver changes master) before it is kept.

# Input pins of data nets whose slew is over LIMIT ps in the session, as
# {pin slew} pairs, worst first. Clock nets are left out: the clock repair
# has its own rules (flow/clock_slew.tcl).
proc data_slew_pins {block clock_nets limit} {
  set skip {}
  foreach net $clock_nets {
    dict set skip [$net getName] 1
  }
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $skip [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "data slew: no timing pin for $name"
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "data slew: no slew at $name"
      }
      if {$slew > $limit} {
        lappend over [list $name $slew]
      }
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# Worst setup slack in the functional mode, in ps
proc data_worst_setup {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

# Worst slew at the inputs on a net, in ps
proc data_net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# The cells that can stand in for INST's master with a larger drive: the
# same family (the name before its drive strength, as in NAND2 of
# NAND2x1p5_ASAP7_75t_R), the same threshold flavour and the same pins,
# larger in area, and matching none of DONT_USE (the session's
# set_dont_use patterns); smallest first
proc data_larger_masters {inst dont_use} {
  set own [$inst getMaster]
  set pattern {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [$own getName] - family - flavour]} {
    return {}
  }
  set own_pins [lsort [lmap mterm [$own getMTerms] {$mterm getName}]]
  set own_area [expr {[$own getWidth] * [$own getHeight]}]
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp $pattern $name - other_family - other_flavour]
          || $other_family ne $family || $other_flavour ne $flavour} {
        continue
      }
      set barred 0
      foreach bar $dont_use {
        if {[string match $bar $name]} {
          set barred 1
        }
      }
      set area [expr {[$master getWidth] * [$master getHeight]}]
      if {!$barred && $area > $own_area
          && [lsort [lmap mterm [$master getMTerms] {$mterm getName}]] eq $own_pins} {
        lappend candidates [list $name $area]
      }
    }
  }
  return [lmap candidate [lsort -integer -index 1 $candidates] {lindex $candidate 0}]
}

# repair_data_slew BLOCK CLOCK_NETS LIMIT SETUP_FLOOR DONT_USE: for each data net
# with an input over LIMIT ps, the driver's larger sizes are tried, smallest
# first, and the first with which every input on the net is within LIMIT is
# kept, if the inputs of the driver stay within LIMIT (or no worse than
# before) and the worst setup slack stays at SETUP_FLOOR ps or above (or no
# worse than before), in the functional mode (scan_en at 0). Returns
# {nets_sized nets_left}.
proc repair_data_slew {block clock_nets limit setup_floor dont_use} {
  set db [ord::get_db]
  set done {}
  set sized 0
  set left 0
  foreach entry [data_slew_pins $block $clock_nets $limit] {
    lassign $entry name slew
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {[dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      puts [format "data slew: %s, %.1f ps at %s: no cell drives it that could be sized" [$net getName] $slew $name]
      incr left
      continue
    }
    set own [[$driver getMaster] getName]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend inputs [$iterm getNet]
      }
    }
    set upstream_before [tcl::mathfunc::max 0.0 {*}[lmap input $inputs {data_net_worst_slew $input}]]
    set upstream_limit [expr {max($limit, $upstream_before)}]
    set setup_before [data_worst_setup]
    set setup_limit [expr {min($setup_floor, $setup_before)}]
    set kept ""
    foreach larger [data_larger_masters $driver $dont_use] {
      $driver swapMaster [$db findMaster $larger]
      set worst [data_net_worst_slew $net]
      set upstream [tcl::mathfunc::max 0.0 {*}[lmap input $inputs {data_net_worst_slew $input}]]
      set setup [data_worst_setup]
      if {$worst <= $limit && $upstream <= $upstream_limit && $setup >= $setup_limit} {
        set kept $larger
        break
      }
    }
    if {$kept eq ""} {
      $driver swapMaster [$db findMaster $own]
      puts [format "data slew: %s, %.1f ps at %s: no larger size of %s (%s) is enough" [$net getName] $slew $name [$driver getName] $own]
      incr left
    } else {
      puts [format "data slew: %s, %.1f ps at %s: driver %s from %s to %s, worst %.1f ps" [$net getName] $slew $name [$driver getName] $own $kept $worst]
      incr sized
    }
  }
  return [list $sized $left]
}
