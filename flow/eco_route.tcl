# Detailed route of the nets that the ECO touched; every other wire stays
source flow/setup.tcl
read_db $::env(BUILD)/10_eco_placed.odb
source $platform/setRC.tcl
source flow/layers.tcl
set trunk_layers $::grade_clock_trunk_layers
set_routing_layers -signal M2-M7 -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

set block [ord::get_db_block]

# Passes of the router in each round. Route-3's second ECO try took 3,198
# markers to 2 by the fourth pass and kept those 2 until it was stopped at
# the nineteenth, so a round ends at the sixteenth pass, and the nets of the
# markers left are routed again from new guides in the next round.
set eco_route_passes 16
set eco_route_rounds 3

source flow/markers.tcl

# Signal nets at the markers of a report, and how many markers name none
# (power, ground, an obstruction or a cell alone): those cannot be routed
# again, so the stage stops on them.
proc marker_nets {path} {
  set nets {}
  set unnamed 0
  set markers [read_markers $path]
  foreach names $markers {
    set named 0
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name 1
        set named 1
      }
    }
    if {!$named} {
      incr unnamed
    }
  }
  return [list [llength $markers] [dict keys $nets] $unnamed]
}

set round 1
while 1 {
  set report $::env(BUILD)/10_eco_drc_round$round.rpt
  detailed_route -output_drc $report -droute_end_iter $eco_route_passes -verbose 1
  lassign [marker_nets $report] violations nets unnamed
  puts "eco route: round $round, $violations violations on [llength $nets] signal nets, $unnamed naming no signal net"
  if {$violations == 0 || $round == $eco_route_rounds || $unnamed} {
    break
  }
  # The nets at the markers lose their wires and get new guides from the
  # incremental global router, which is told of each by one cell pin taken
  # off and on again (as in flow/eco.tcl)
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      error "eco route: net $name at a marker has no cell pin"
    }
    $iterm disconnect
    $iterm connect $net
    puts "eco route: $name routed again"
  }
  global_route -end_incremental -verbose
  foreach name $nets {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      error "eco route: net $name has no global route after round $round"
    }
  }
  incr round
}

# The database is written with any markers left, so that fill, the GDS
# and sign-off still run on it; `make check-route` (part of the project's
# own checks) fails on every marker of 10_eco_drc.rpt.
file copy -force $report $::env(BUILD)/10_eco_drc.rpt
if {$violations} {
  puts "eco route: $violations violations left after $round rounds (see 10_eco_drc.rpt); make check-route fails on them"
}
write_db $::env(BUILD)/10_eco.odb
