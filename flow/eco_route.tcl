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
# markers left are routed again in the next round.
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

# The net of a cell pin named as the router names it (brackets may be
# escaped), found by query
proc pin_net {pin_name} {
  set block [ord::get_db_block]
  foreach name [list $pin_name [string map {\\ {}} $pin_name]] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "eco route: pin $pin_name named by the router is not in the database"
}

# detailed_route stops (DRT-1231) when it has taken up a net that the ECO
# did not touch and one of that net's pins has no access point, since the
# router worked out access only for the cells that changed (route-5: the SI
# pin of a scan flop beside no changed cell). Run again in the same session
# after such a stop, the router started from a worse state (route-5: 18,149
# markers after the first pass, not 8,684) and stalled near 1,270. So the
# stage ends here with exit code 3 and the pins in 10_eco_release.txt, and
# mk/route.mk starts it again in a new session, which releases those pins'
# nets (wires off) before it routes.
proc route_or_restart {report round} {
  global eco_route_passes
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter $eco_route_passes -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [lsort -unique [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {set pin}]]
  if {![llength $pins]} {
    error "eco route: detailed_route stopped in round $round: $message"
  }
  set stream [open $::env(BUILD)/10_eco_release.txt a]
  foreach pin $pins {
    puts $stream $pin
    puts "eco route: pin $pin has no access point; the stage starts again with its net released"
  }
  close $stream
  exit 3
}

# Nets lose their wires, and the incremental global router is told of each
# by one cell pin taken off and on again (as in flow/eco.tcl). Route-5
# showed that it then routes none of them again ("rerouting 0 nets"): they
# keep the guides they had, which the check below finds; new guides for
# them are open.
proc release_nets {nets why} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      error "eco route: net [$net getName] has no cell pin"
    }
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -verbose
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      error "eco route: net [$net getName] has no global route $why"
    }
  }
}

# Route the touched nets in rounds; the last round's marker report becomes
# 10_eco_drc.rpt
proc route_touched {} {
  global eco_route_passes eco_route_rounds block
  set round 1
  while 1 {
    set report $::env(BUILD)/10_eco_drc_round$round.rpt
    route_or_restart $report $round
    lassign [marker_nets $report] violations nets unnamed
    puts "eco route: round $round, $violations violations on [llength $nets] signal nets, $unnamed naming no signal net"
    if {$violations == 0 || $round == $eco_route_rounds || $unnamed} {
      break
    }
    # The nets at the markers lose their wires and are routed again
    set marker_nets {}
    foreach name $nets {
      puts "eco route: $name routed again"
      lappend marker_nets [$block findNet $name]
    }
    release_nets $marker_nets "after round $round"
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
}

# A pass that touched no net leaves the routed database as it was: its
# wires, and so the marker report of the routing that made them
# (ECO_IN_REPORT), stand.
set touched_stream [open $::env(BUILD)/10_eco_nets.txt]
set touched_names [split [string trim [read $touched_stream]] "\n"]
close $touched_stream
# Nets at pins with no access point, from the stops of earlier sessions
# of this pass (route_or_restart)
set release_path $::env(BUILD)/10_eco_release.txt
if {[file exists $release_path]} {
  set stream [open $release_path]
  set release_pins [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  set release_nets {}
  foreach pin $release_pins {
    set net [pin_net $pin]
    puts "eco route: net [$net getName] of pin $pin released before routing"
    lappend release_nets $net
  }
  release_nets $release_nets "before routing"
}

if {[llength $touched_names]} {
  route_touched
} else {
  puts "eco route: no net touched in this pass; the wires of $::env(ECO_IN) stand, with the markers of $::env(ECO_IN_REPORT)"
  file copy -force $::env(ECO_IN_REPORT) $::env(BUILD)/10_eco_drc.rpt
  write_db $::env(BUILD)/10_eco.odb
}
