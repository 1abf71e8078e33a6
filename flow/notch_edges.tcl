# Routing obstructions along the notch's edges
#
# The router treats the notch, which lies inside the die's bounding box but
# outside the L, as an obstruction on every layer. Between the last row and
# each notch edge lies a margin of 1.08 um with no cell in it, and the
# detailed router used it as a free channel along the edge: route-8's third
# ECO pass ran net10530 on M5 at x = 87.228 um, 0.09 um inside the notch's
# west edge, for 13.7 um, and the M4 landing of its via at y = 100.86 um
# ended 0.067 um short of the edge, under the M4 spacing to the notch; the
# router's repair iterations left that marker standing from the 32nd to the
# 64th. Wires that run along an edge are the only ones that come that near
# it: wires across the margin, to the notch's ports, end on the ports.
#
# So each notch edge gets an obstruction strip on the routing layers that
# run parallel to it (vertical layers on the west edge, horizontal ones on
# the south edge), notch_edge_strip wide and as long as the edge plus the
# strip at the inner corner. The notch's ports are unaffected: those on the
# west edge are on M4 (horizontal) and those on the south edge on M5
# (vertical). A strip of 0.15 um takes the three M5 tracks nearest the west
# edge (87.180 to 87.276 um), so that a via from M5 down to M4 lands at
# least 0.15 um from it. A strip of 0.5 um (scratch run dev17,
# runs/route-9.rst) took most of the edge gcells' capacity, which the
# routes round the inner corner use: setup at global route before repair
# went from -51.3 to -88.4 ps; with 0.15 um (dev18) it was -54.3 ps.
#
# The strips are a routing aid: flow/finish.tcl takes them off before the
# final database is written, so that the hand-off views carry only the
# block's own obstructions.

set notch_edge_strip 0.15
set notch_edge_layers {M2 M3 M4 M5 M6 M7}

# The L's inner corner and outer extent in DBU: {corner_x corner_y width height}
proc notch_corner {block} {
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  # The polygon's list closes on its first point
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [list [[$points get $index] getX] [[$points get $index] getY]]
    if {$point ni $corners} {
      lappend corners $point
    }
  }
  if {[llength $corners] != 6} {
    error "notch edges: the die outline has [llength $corners] corners, not the L's 6"
  }
  set inner {}
  foreach point $corners {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      lappend inner $point
    }
  }
  if {[llength $inner] != 1} {
    error "notch edges: the die outline has [llength $inner] inner corners, not one"
  }
  lassign [lindex $inner 0] x y
  if {$x <= [$die xMin] || $y <= [$die yMin]} {
    error "notch edges: the inner corner ($x, $y) is not the northeast notch's"
  }
  return [list $x $y [$die xMax] [$die yMax]]
}

# Strip boxes: a list of {layer_name x1 y1 x2 y2} in DBU
proc notch_edge_strips {block} {
  global notch_edge_strip notch_edge_layers
  lassign [notch_corner $block] corner_x corner_y die_x die_y
  set tech [[ord::get_db] getTech]
  set strip [expr {round($notch_edge_strip * [$block getDbUnitsPerMicron])}]
  set strips {}
  foreach name $notch_edge_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "notch edges: no layer $name"
    }
    set direction [$layer getDirection]
    if {$direction eq "VERTICAL"} {
      # West edge of the notch, x = corner_x, from the inner corner to the top
      lappend strips [list $name [expr {$corner_x - $strip}] [expr {$corner_y - $strip}] $corner_x $die_y]
    } elseif {$direction eq "HORIZONTAL"} {
      # South edge of the notch, y = corner_y, from the inner corner to the east
      lappend strips [list $name [expr {$corner_x - $strip}] [expr {$corner_y - $strip}] $die_x $corner_y]
    } else {
      error "notch edges: layer $name has no preferred direction"
    }
  }
  return $strips
}

proc add_notch_edge_obstructions {block} {
  set tech [[ord::get_db] getTech]
  set added 0
  foreach strip [notch_edge_strips $block] {
    lassign $strip name x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
    incr added
  }
  puts "notch edges: $added obstruction strips of $::notch_edge_strip um along the notch's edges"
}

proc remove_notch_edge_obstructions {block} {
  set wanted {}
  foreach strip [notch_edge_strips $block] {
    dict set wanted $strip 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $wanted $key]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [dict size $wanted]} {
    error "notch edges: found $removed of the [dict size $wanted] obstruction strips to remove"
  }
  puts "notch edges: $removed obstruction strips removed"
}
