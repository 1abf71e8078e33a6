# Clock arrivals at the registers and way macros of clk and pclk, at one corner: openroad -exit scripts/clock_skew.tcl
# CORNER, CHECK_DB, SDC and WORK as for scripts/corner_session.tcl; REPORT, if set, gets the report.
source scripts/corner_session.tcl

# Skew limits among the registers, in ps
# The plan keeps about 100 ps of each flop-to-flop stage of clk for skew between gated branches.
set skew_limit(clk) 100.0
# pclk is held to the same figure: its registers are few and close together, so a wider spread points at a fault in its tree.
set skew_limit(pclk) 100.0

set lines {}
set misses 0
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}
proc miss {text} {
  global misses
  incr misses
  say "MISS: $text"
}

# Arrival of the rising clock edge, midway between early and late as the SDC's
# mean arrival takes it; empty where the timer has none.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

say "clock arrivals at the $corner corner of $::env(CHECK_DB), parasitics $parasitics; ps, rising edge, midway between early and late"

# Clock pins of the edge-triggered registers and macros, by clock
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set unclocked [get_full_name $pin] 1
}
set register_pins {}
set macro_pins {}
foreach clock {clk pclk} {
  dict set register_pins $clock {}
  dict set macro_pins $clock {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    dict unset unclocked $name
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set macro_pins $clock $name $pin
    } else {
      dict set register_pins $clock $name $pin
    }
  }
}
foreach name [lrange [dict keys $unclocked] 0 9] {
  miss "clock pin $name has no arrival of clk or pclk"
}
set macro_count [llength [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
if {[dict size [dict get $macro_pins clk]] != $macro_count} {
  miss "[dict size [dict get $macro_pins clk]] of the $macro_count way macros are clocked by clk"
}

# Ports with a budget on a clock; the resets and scan_en reach
# synchronizers or every flop and have no port budget.
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n presetn scan_en}} {
    lappend budget_inputs $port
  }
}
set port_registers {}
foreach port $budget_inputs {
  foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
}

foreach clock {clk pclk} {
  set period [get_property [get_clocks $clock] period]
  set registers [dict get $register_pins $clock]
  if {![dict size $registers]} {
    miss "$clock clocks no register"
    continue
  }

  # Registers
  set arrivals {}
  set at_ports {}
  dict for {name pin} $registers {
    set time [arrival $pin]
    if {$time eq ""} {
      miss "$clock: register clock pin $name has no arrival"
      continue
    }
    lappend arrivals $time
    if {[dict exists $port_registers [file dirname $name]]} {
      dict set at_ports $name $time
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  lassign [spread $arrivals] low mean high
  set skew [expr {$high - $low}]
  say [format "%s: %d registers, arrival min %.1f mean %.1f max %.1f, skew %.1f (limit %.0f)" \
    $clock [llength $arrivals] $low $mean $high $skew $skew_limit($clock)]
  if {$skew > $skew_limit($clock)} {
    miss [format "%s: skew among registers %.1f ps exceeds %.0f ps" $clock $skew $skew_limit($clock)]
  }

  # Way macros
  set macro_arrivals {}
  dict for {name pin} [dict get $macro_pins $clock] {
    set time [arrival $pin]
    if {$time eq ""} {
      miss "$clock: macro clock pin $name has no arrival"
      continue
    }
    lappend macro_arrivals $time
  }
  if {[llength $macro_arrivals]} {
    lassign [spread $macro_arrivals] macro_low macro_mean macro_high
    say [format "%s: %d way macros, arrival min %.1f mean %.1f max %.1f, %+.1f from the registers' mean" \
      $clock [llength $macro_arrivals] $macro_low $macro_mean $macro_high [expr {$macro_mean - $mean}]]
  }

  # Port registers against the mean; signoff judges them, this reports the worst.
  if {![dict size $at_ports]} {
    say "$clock: no register on a port path"
    continue
  }
  set worst_name ""
  set worst 0.0
  dict for {name time} $at_ports {
    if {abs($time - $mean) >= abs($worst)} {
      set worst [expr {$time - $mean}]
      set worst_name $name
    }
  }
  say [format "%s: %d port registers, worst %+.1f from the mean at %s (signoff: within 5%% of the period, %.1f, or 30)" \
    $clock [dict size $at_ports] $worst $worst_name [expr {0.05 * $period}]]
}

if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  puts $report "# Generated by scripts/clock_skew.tcl"
  puts $report [join $lines \n]
  close $report
}
if {$misses} {
  puts "clock_skew: $misses misses at the $corner corner"
  exit 1
}
