# Clock layer report of a routed database: openroad -exit scripts/clock_layers.tcl
# CHECK_DB names the database, REPORT the file to write; PIN_ACCESS_UM (default 2)
# is how far from a pin a wire below the trunk layers still counts as pin access.
#
# A clock net is above the last buffer level when it reaches no register or
# macro clock pin, only clock buffers, inverters and clock gates; the global
# router keeps those nets on its clock layers by the same rule. Every wire of
# such a net below the lowest trunk layer must lie within PIN_ACCESS_UM of
# one of the net's pins, both ends of the segment inside the pin's box grown
# by that much.
source flow/setup.tcl
read_db $::env(CHECK_DB)

set pin_access_um 2.0
if {[info exists ::env(PIN_ACCESS_UM)]} {
  set pin_access_um $::env(PIN_ACCESS_UM)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($pin_access_um * $dbu)}]
set tech [[ord::get_db] getTech]
set lowest_trunk_level [[$tech findLayer [lindex $::grade_clock_trunk_layers 0]] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend layers [$layer getName]
  }
}

# Clock nets, from the clock ports through buffers, inverters and gates
set tree_cell_pattern {^(BUF|INV|CKINV|ICG)}
set trunk_nets {}
set leaf_nets {}
set frontier {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no clock port $port"
  }
  lappend frontier [$bterm getNet]
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set reaches_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp $tree_cell_pattern [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
        continue
      }
      set lib_pin [get_lib_pins -quiet */[get_property [get_cells [$inst getName]] ref_name]/[[$iterm getMTerm] getName]]
      if {[$master isBlock] || ([llength $lib_pin] && [get_property [lindex $lib_pin 0] is_register_clock])} {
        set reaches_sink 1
      } else {
        error "clock net [$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName], neither a tree cell nor a clock pin"
      }
    }
    if {$reaches_sink} {
      lappend leaf_nets $net
    } else {
      lappend trunk_nets $net
    }
  }
  set frontier $next
}
if {![llength $trunk_nets]} {
  error "no clock net above the last buffer level found"
}

# Pin boxes grown by the pin access reach
proc access_boxes {net} {
  global reach
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc within_access {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top
        && $x2 >= $left && $x2 <= $right && $y2 >= $bottom && $y2 <= $top} {
      return 1
    }
  }
  return 0
}

# Wire of one net: {layer length ...} and the length below the trunk layers
# outside pin access, in database units
proc net_wire {net} {
  global tech lowest_trunk_level
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock net [$net getName] has no routed wire"
  }
  set boxes [access_boxes $net]
  set lengths {}
  set outside 0
  set layer ""
  set previous {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $previous x1 y1
        lassign $point x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        dict incr lengths [$layer getName] $length
        if {[$layer getRoutingLevel] < $lowest_trunk_level && ![within_access $boxes $x1 $y1 $x2 $y2]} {
          incr outside $length
        }
      }
      set previous $point
    }
  }
  return [list $lengths $outside]
}

# Report
set report [open $::env(REPORT) w]
puts $report "# Generated by scripts/clock_layers.tcl from $::env(CHECK_DB)"
puts $report "# Clock nets above the last buffer level: wire per layer in um; 'outside' is"
puts $report "# wire below [lindex $::grade_clock_trunk_layers 0] farther than $pin_access_um um from the net's pins"
puts $report ""
puts $report [format "%-48s %s %9s %9s  %s" net [join [lmap name $layers {format %8s $name}] " "] total outside verdict]
set failed 0
set trunk_total 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk_nets] {
  lassign [net_wire $net] lengths outside
  set total 0
  set columns {}
  foreach name $layers {
    set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]
    incr total $length
    lappend columns [format %8.1f [expr {double($length) / $dbu}]]
  }
  set trunk_total [expr {$trunk_total + $total}]
  set verdict pass
  if {$outside > 0} {
    set verdict FAIL
    incr failed
  }
  puts $report [format "%-48s %s %9.1f %9.1f  %s" [$net getName] [join $columns " "] \
    [expr {double($total) / $dbu}] [expr {double($outside) / $dbu}] $verdict]
}
puts $report ""
puts $report [format "%d trunk nets, %.1f um of trunk wire; %d leaf nets (not judged); %d trunk nets fail" \
  [llength $trunk_nets] [expr {double($trunk_total) / $dbu}] [llength $leaf_nets] $failed]
close $report

if {$failed} {
  error "clock layers: $failed clock nets above the last buffer level have wire below [lindex $::grade_clock_trunk_layers 0] beyond pin access; see $::env(REPORT)"
}
puts "clock layers: [llength $trunk_nets] trunk nets on [join $::grade_clock_trunk_layers { and }] beyond pin access; report in $::env(REPORT)"
