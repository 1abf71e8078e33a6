# Static IR drop and supply current from signoff's ir check: tclsh scripts/ir_report.tcl OUT
# OUT is the folder given to 'signoff run --only ir --out'; REPORT, if set, gets the report.
# The 2% limit is judged by signoff; this fails on a missing, empty or unreadable file,
# and on a report.json without the ir check's figures ir_drop_mv and ir_drop_pct.
package require json

set out [lindex $argv 0]
if {$out eq ""} {
  puts "usage: tclsh scripts/ir_report.tcl OUT"
  exit 1
}
set supply_nets {VDD VSS}

set lines {}
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}
proc stop {text} {
  puts "IR REPORT FAIL: $text"
  exit 1
}

# Rows of one CSV file after its header, each split into exactly the header's fields
proc read_rows {path header} {
  if {![file exists $path]} {
    stop "$path is missing"
  }
  if {[file size $path] == 0} {
    stop "$path is empty"
  }
  set stream [open $path]
  set first [gets $stream]
  if {$first ne $header} {
    close $stream
    stop "$path begins with '$first', not the header '$header'"
  }
  set count [llength [split $header ,]]
  set rows {}
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != $count} {
      close $stream
      stop "$path line $number cannot be parsed: '$line'"
    }
    lappend rows $fields
  }
  close $stream
  if {![llength $rows]} {
    stop "$path has a header and no rows"
  }
  return $rows
}

proc number {path value} {
  if {![string is double -strict $value]} {
    stop "$path holds '$value' where a number belongs"
  }
  return $value
}

# Supply voltage
# signoff's figures give the worst drop in mV and as a share of the supply, so
# their ratio is the supply it used; with one supply both come from one net.
# The ir check's figures are in checks.ir.figures, or in the top-level figures;
# the report fails without them.
set report_file [file join $out report.json]
if {![file exists $report_file]} {
  stop "$report_file is missing"
}
set stream [open $report_file]
set signoff_report [json::json2dict [read $stream]]
close $stream
proc ir_figure {name} {
  global signoff_report report_file
  if {[dict exists $signoff_report checks ir figures $name]} {
    set value [dict get $signoff_report checks ir figures $name]
  } elseif {[dict exists $signoff_report figures $name]} {
    set value [dict get $signoff_report figures $name]
  } else {
    stop "$report_file has $name neither in checks.ir.figures nor in figures"
  }
  # signoff writes each figure as an object whose "value" holds the number
  if {[llength $value] > 1 && ([llength $value] % 2) == 0 && [dict exists $value value]} {
    set value [dict get $value value]
  }
  return [number $report_file $value]
}
set drop_mv [ir_figure ir_drop_mv]
set drop_pct [ir_figure ir_drop_pct]
if {$drop_pct <= 0} {
  stop "$report_file gives ir_drop_pct $drop_pct, from which no supply follows"
}
set supply [expr {$drop_mv / $drop_pct / 10.0}]
set supply_source "signoff's figures in $report_file ($drop_mv mV, $drop_pct%)"
if {![dict exists $signoff_report checks ir status]} {
  stop "$report_file has no checks.ir.status"
}
set verdict [dict get $signoff_report checks ir status]
set feeds {}
if {[dict exists $signoff_report checks ir notes]} {
  set feeds [lsearch -all -inline [dict get $signoff_report checks ir notes] "static, with ideal supplies*"]
}
say [format "static IR drop in %s, supply %.3f V from %s" $out $supply $supply_source]
say "signoff's own verdict on the ir check: $verdict"
foreach feed $feeds {
  say "signoff's note: $feed"
}

foreach net $supply_nets {
  # Worst drop over the instances' supply pins
  set path [file join $out ir $net.voltage.csv]
  set worst ""
  foreach row [read_rows $path "Instance,Terminal,Layer,X location,Y location,Voltage"] {
    lassign $row instance terminal layer x y voltage
    set instance [string map {\\ {}} $instance]
    set voltage [number $path $voltage]
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $instance $terminal $layer [number $path $x] [number $path $y]]
    }
  }
  lassign $worst drop instance terminal layer x y
  say [format "%s: worst drop %.2f mV (%.3f%% of the supply) at %s/%s on %s (%.3f, %.3f) um" \
    $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $instance $terminal $layer $x $y]

  # Worst current per segment, by layer; a segment between two layers is a via
  set path [file join $out ir $net.current.csv]
  set worst_current {}
  set segments {}
  foreach row [read_rows $path "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"] {
    lassign $row layer0 x0 y0 layer1 x1 y1 current
    set current [expr {abs([number $path $current])}]
    set layer [expr {$layer0 eq $layer1 ? $layer0 : "$layer0-$layer1"}]
    dict incr segments $layer
    if {![dict exists $worst_current $layer] || $current > [lindex [dict get $worst_current $layer] 0]} {
      dict set worst_current $layer [list $current [number $path $x0] [number $path $y0] [number $path $x1] [number $path $y1]]
    }
  }
  foreach layer [lsort -dictionary [dict keys $worst_current]] {
    lassign [dict get $worst_current $layer] current x0 y0 x1 y1
    say [format "%s: %-7s worst %.4f mA of %d segments, (%.3f, %.3f) to (%.3f, %.3f) um" \
      $net $layer [expr {$current * 1e3}] [dict get $segments $layer] $x0 $y0 $x1 $y1]
  }
}
say "ASAP7 states no current density limit, so the currents are reported, not judged."

if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  puts $report "# Generated by scripts/ir_report.tcl"
  puts $report [join $lines \n]
  close $report
}
