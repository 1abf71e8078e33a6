# Clock nets above the last buffer level, and their wire below the trunk
# layers beyond pin access. Used by the clock layer report
# (scripts/clock_layers.tcl) and by the ECO (flow/eco.tcl), which routes
# such nets again. Needs the database and the Liberty views read.
#
# A clock net is above the last buffer level when it reaches no register or
# macro clock pin, only clock buffers, inverters and clock gates; the global
# router keeps those nets on its clock layers by the same rule. Wire of such
# a net below the lowest trunk layer counts as pin access only with both
# ends of the segment inside one of the net's pin boxes grown by the reach.

# Trunk and leaf nets: {trunk_nets leaf_nets}, from the clock ports through
# buffers, inverters and clock gates
proc clock_tree_nets {block} {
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
  return [list $trunk_nets $leaf_nets]
}

# Pin boxes of a net grown by the pin access reach, in database units
proc access_boxes {net reach} {
  set boxes {}
  set terms [concat [$net getITerms] [$net getBTerms]]
  foreach term $terms {
    set box [$term getBBox]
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

# Wire of one net: {{layer length ...} outside}, where outside is the length
# below the lowest trunk level beyond pin access; lengths in database units
proc net_wire {net reach lowest_trunk_level} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock net [$net getName] has no routed wire"
  }
  set boxes [access_boxes $net $reach]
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
