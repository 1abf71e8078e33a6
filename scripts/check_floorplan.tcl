# Floorplan and scan targets held against a placed database: openroad -exit scripts/check_floorplan.tcl
# CHECK_DB names the database. Exits 1 on any miss; make test-checks shows each miss once.
set db_file $::env(CHECK_DB)
read_db $db_file

# The flow's routing layer settings; LAYERS may name another file to hold to the targets.
source [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "flow/layers.tcl"}]

set block [ord::get_db_block]
set misses 0
proc miss {text} {
  global misses
  if {[incr misses] <= 40} {
    puts "MISS: $text"
  }
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Targets
set utilization_target 53.0
set utilization_band 3.0
set channel_um 6.0
set halo_x_um 3.0
set halo_y_um 2.0
set chain_count 8
set corner_reach_um 40.0
set top_signal_layer M7
set port_edges {
  req_ west  pred_ west  clk west  rst_n west
  wb_ south
  apb_ north  pclk north  presetn north  scan_ north
  prb_ notch_west
  rls_ notch_south
}

# L outline: the concave corner is the die point strictly inside its box
set die [$block getDieArea]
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
set corner {}
foreach {x y} $die_points {
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    lappend corner $x $y
  }
}
if {[llength $corner] != 2 || [llength $die_points] != 12} {
  miss "die is not an L polygon: $die_points"
  exit 1
}
lassign $corner corner_x corner_y
foreach {x y} $die_points {
  if {$x == [$die xMax] && $y == [$die yMax]} {
    miss "the notch is not at the northeast"
  }
}
set box_area [expr {[um [$die dx]] * [um [$die dy]]}]
set notch_area [expr {[um [expr {[$die xMax] - $corner_x}]] * [um [expr {[$die yMax] - $corner_y}]]}]
set notch_share [expr {100.0 * $notch_area / $box_area}]
puts [format "outline: box %.3f x %.3f um, notch %.1f%% of it" [um [$die dx]] [um [$die dy]] $notch_share]
if {abs($notch_share - 100.0 / 3) > 1.0} {
  miss [format "notch is %.1f%% of the box, not one third" $notch_share]
}

# Utilization over the L
source scripts/utilization.tcl
if {abs($utilization - $utilization_target) > $utilization_band} {
  miss [format "utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $utilization_band $utilization_target]
}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Macros: tag MY facing its vector macro R0 across the channel; ways 2 and 3
# mirrored about the x axis (R180 and MX), clock pins toward the rows
set ways {}
foreach inst $macros {
  if {![regexp {u_way_(\d+)/} [$inst getName] -> way]} {
    miss "macro [$inst getName] is not in a way"
    continue
  }
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set mirrored [expr {$way == 2 || $way == 3}]
  set tag_orient [expr {$mirrored ? "R180" : "MY"}]
  set vector_orient [expr {$mirrored ? "MX" : "R0"}]
  if {$master eq "fakeram7_256x34" && $orient ne $tag_orient} {
    miss "tag macro [$inst getName] is $orient, not $tag_orient"
  }
  if {$master eq "fakeram_256x64" && $orient ne $vector_orient} {
    miss "vector macro [$inst getName] is $orient, not $vector_orient"
  }
  dict set ways $way $master $inst
}
if {[dict size $ways] != 8} {
  miss "[dict size $ways] ways, not 8"
}
set keep_outs {}
dict for {way pair} $ways {
  if {[dict size $pair] != 2} {
    miss "way $way has [dict size $pair] macros"
    continue
  }
  set tag [[dict get $pair fakeram7_256x34] getBBox]
  set vec [[dict get $pair fakeram_256x64] getBBox]
  set gap [um [expr {[$vec xMin] - [$tag xMax]}]]
  if {abs($gap - $channel_um) > 0.01 || [$tag yMin] != [$vec yMin]} {
    miss "way $way: channel of $gap um between the tag and vector macros"
  }
  lappend keep_outs [list $way \
    [expr {[$tag xMin] - round($halo_x_um * 1000)}] [expr {[$tag yMin] - round($halo_y_um * 1000)}] \
    [expr {[$vec xMax] + round($halo_x_um * 1000)}] [expr {[$vec yMax] + round($halo_y_um * 1000)}]]
}

# Keep-outs: no row over a way, its channel or its halo, so no cell can
# stand there once legalized
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out way x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      if {[incr intruders] <= 10} {
        miss "row [$row getName] enters the keep-out of way $way"
      }
    }
  }
}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    miss "[$inst getName] is not placed"
  }
}
set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
puts "keep-outs: $intruders rows inside, $mouths soft blockages at channel mouths"
if {$mouths < 10} {
  miss "$mouths soft blockages at the channel mouths, not 10"
}

# Pin sides
proc pin_edge {box} {
  global die corner_x corner_y
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box xMax] == $corner_x && [$box yMin] >= $corner_y} {
    return notch_west
  }
  if {[$box yMax] == $corner_y && [$box xMin] >= $corner_x} {
    return notch_south
  }
  return inside
}
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {prefix edge} $port_edges {
    if {[string match $prefix* $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    miss "port $name has no edge in the plan"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set edge [pin_edge $box]
      if {$edge ne $expected} {
        miss "port $name is on the $edge edge, not $expected"
      }
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]} {
        miss "port $name is on [[$box getTechLayer] getName], above $top_signal_layer"
      }
      if {$expected in {notch_west notch_south}} {
        set reach [um [expr {max(abs([$box xMin] - $corner_x), abs([$box yMin] - $corner_y))}]]
        if {$reach > $corner_reach_um} {
          miss "port $name is $reach um from the notch's inner corner"
        }
      }
    }
  }
  incr pins_checked
}
puts "pins: $pins_checked ports on their edges"

# Routing layers for signals
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set signal_top [$block getMaxRoutingLayer]
if {$signal_top < 1 || $signal_top > $top_level} {
  miss "signal routing reaches above $top_signal_layer"
} else {
  puts "routing: signals on [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer $signal_top] getName]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || ![$net isSpecial]} {
    continue
  }
  miss "signal net [$net getName] carries special wires"
}

# Scan chains: trace scan_in[i] through SI and QN to scan_out[i]
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The port that drives a net through buffers and inverters, with the
# number of inversions on the way
proc driving_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return {}
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set scan_total 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_total
    set in_chain([$inst getName]) 0
    lassign [driving_port [[$inst findITerm SE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
      miss "[$inst getName] has SE off scan_en"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    miss "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set clocks {}
  set last ""
  set reached 0
  while {$net ne "NULL" && $length <= $scan_total} {
    if {[$block findBTerm "scan_out\[$i\]"] in [$net getBTerms]} {
      set reached 1
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set name [$next getName]
    incr in_chain($name)
    incr length
    dict set clocks [clock_root $next] 1
    set last $name
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached} {
    miss "chain $i does not reach scan_out\[$i\] from scan_in\[$i\]"
    continue
  }
  if {[dict size $clocks] != 1} {
    miss "chain $i mixes clocks [dict keys $clocks]"
  }
  if {[regexp {(^|/)(first_stage|stage(_reg)?\\?\[0\\?\])[^/]*$} $last]} {
    miss "chain $i ends on the synchronizer first stage $last"
  }
  dict lappend lengths [lindex [dict keys $clocks] 0] $length
  puts "scan: chain $i on [dict keys $clocks], $length flops"
}
set unchained 0
foreach name [array names in_chain] {
  if {$in_chain($name) != 1} {
    incr unchained
  }
}
if {$unchained} {
  miss "$unchained scan flops are not in exactly one chain"
}
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} {
    miss "chains on $clock differ by $spread flops"
  }
}

if {$misses} {
  puts "check_floorplan: $misses misses in $db_file"
  exit 1
}
puts "check_floorplan: $db_file meets the floorplan and scan targets"
