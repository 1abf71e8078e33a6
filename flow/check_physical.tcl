# Flow check: legal macros and connected supplies; exits 1 on a fault
source flow/setup.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set faults 0
proc fault {text} {
  global faults
  if {[incr faults] <= 40} {
    puts "FAULT: $text"
  }
}

# Die outline
# The L has one concave corner, so a rectangle lies inside it when its four
# corners do; each corner is tested one unit inward, off the outline itself.
set die_points {}
set outline_points [odb::Polygon_getPoints [$block getDieAreaPolygon]]
for {set i 0} {$i < [$outline_points size]} {incr i} {
  set point [$outline_points get $i]
  lappend die_points [$point x] [$point y]
}
# The polygon closes on its first point; that repeat is dropped.
if {[lrange $die_points 0 1] eq [lrange $die_points end-1 end]} {
  set die_points [lrange $die_points 0 end-2]
}

proc point_in_die {x y} {
  global die_points
  set inside 0
  set count [expr {[llength $die_points] / 2}]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lrange $die_points [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $die_points [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc inside_die {x0 y0 x1 y1} {
  foreach x [list [expr {$x0 + 1}] [expr {$x1 - 1}]] {
    foreach y [list [expr {$y0 + 1}] [expr {$y1 - 1}]] {
      if {![point_in_die $x $y]} {
        return 0
      }
    }
  }
  return 1
}

# Macros
set grid [[ord::get_db] getTech]
set grid_step [expr {[$grid getManufacturingGrid] > 0 ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {![inside_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fault "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid_step || $y % $grid_step} {
    fault "macro $name is off the manufacturing grid"
  }
}
if {[llength $macros] != 16} {
  fault "[llength $macros] macros, not 16"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supply pins on their nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fault "supply $name has no block pin"
    continue
  }
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    fault "grid of $name: $message"
  }
}

# Each M4 supply stripe of a macro is met by at least one via of the grid
foreach name {VDD VSS} {
  set via_boxes {}
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getTechVia] ne "NULL" && [[[$sbox getTechVia] getBottomLayer] getName] eq "M4"} {
        lappend via_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M4"} {
        lappend via_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach inst $macros {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      fault "macro [$inst getName] has no $name pin"
      continue
    }
    set open 0
    foreach geometry [$iterm getGeometries] {
      set pin_box [lindex $geometry 1]
      set met 0
      foreach via $via_boxes {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$pin_box xMax] && [$pin_box xMin] < $x1 && $y0 < [$pin_box yMax] && [$pin_box yMin] < $y1} {
          set met 1
          break
        }
      }
      if {!$met} {
        incr open
      }
    }
    if {$open} {
      fault "macro [$inst getName]: $open $name stripes reach no grid via"
    }
  }
}

if {$faults} {
  puts "check_physical: $faults faults in $::env(CHECK_DB)"
  exit 1
}
puts "check_physical: [llength $macros] macros legal, supplies connected in $::env(CHECK_DB)"
