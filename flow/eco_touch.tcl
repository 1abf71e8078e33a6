# Last ECO pass: data slew and hold on the routed database of the last full
# pass (ECO_IN), repaired on its extracted wires by sizing, buffers on data
# nets and hold cells, and routed incrementally: the nets that the repair
# touched lose their wires and are routed again; every other net, the clock
# nets above all, keeps its wires.
#
# Why: each full pass (flow/eco.tcl, flow/eco_route.tcl) takes every wire
# off and routes the whole design again, which moves clock slew and clock
# arrivals by a few ps, and no pass judges the route of the last one.
# Route-10's fourth pass left one hold endpoint at -3.8 ps at FF in
# sign-off (a shift path whose capture clock ran behind a clock repeater of
# that pass), and a fifth full pass (scratch run dev24) met hold but its
# route put 3 register clock pins at 60.9 ps at TT and 3 clock buffer
# inputs over 100 ps at SS (runs/route-10.rst). This pass changes no clock
# net and no cell on a clock net, so the clock wires that the fourth pass's
# route made, and that sign-off judged, stand, with one exception: the
# drivers of clock net pins that the fourth pass's route left over the
# limit at the slow corner (below).
#
# Route-5's incremental route failed with 1,853 touched nets (750 slew
# buffers, 201 resized cells, 78 trunk nets), its markers piled up at the
# notch's inner corner. Here the repair is hold cells alone, and the notch
# edges are closed to the router since 7290e37 (flow/notch_edges.tcl). On
# route-10's fourth-pass database (scratch run dev25) it put in 5 hold
# cells, touched 10 nets, and the detailed router ended with 0 markers; the
# stage, extraction included, took 6 minutes.
source flow/corners.tcl
read_db $::env(ECO_IN)
source $platform/setRC.tcl
source flow/layers.tcl
set trunk_layers $::grade_clock_trunk_layers
set_routing_layers -signal M2-M7 -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_wire_rc -clock -layers $trunk_layers

# Hold margin, in ps. On route-10's fourth-pass wires the flow's extraction
# read hold at FF 7.6 ps more pessimistic than sign-off (-11.4 against
# -3.8 ps, runs/route-10.rst), and here the wires of untouched nets stay as
# extracted, so the margin covers only the placement estimate of the
# touched nets and the neighbours that the router moves. The setup margin
# is that of flow/eco.tcl: a hold cell may not take a path's setup slack
# below it.
set touch_hold_margin 5
set touch_setup_margin 20

# Slew margin, in ps. The fourth pass repairs slew on global-route
# estimates before its detailed route, and that route can take a data pin
# past the limit: route-13's fourth pass left u_merge/_5532_/A2 at 104.2 ps
# at SS, which this stage read on the extracted wires (104.22 ps) and
# sign-off read alike (104.2 ps, electrical failed). Untouched wires stay as
# extracted, so the margin covers only the placement estimate of the nets
# that the repair makes or changes.
set touch_slew_margin 5

# The nets that the extraction session renamed, renamed alike here
source flow/extract.tcl
puts "eco touch: [rename_clashing_nets] nets renamed apart from their instances"

# Placement estimates for nets the repair makes, then the extracted wires
# (flow/eco_extract.tcl on ECO_IN), then the constraints (flow/eco.tcl
# says why in this order)
estimate_parasitics -placement
read_spef -corner slow $::env(BUILD)/10_eco_in.spef
read_spef -corner fast $::env(BUILD)/10_eco_in.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The cells the repair may not use; flow/data_slew.tcl keeps to them too
set touch_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use $touch_dont_use

set block [ord::get_db_block]

proc report_touch {title} {
  puts "\neco touch: $title"
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1]
    puts [format "worst hold slack at %s %.1f" $corner [get_property [lindex $paths 0] slack]]
  }
  set hold_ends [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts "hold endpoints below 0: $hold_ends"
  report_check_types -max_slew -max_capacitance -max_fanout
}
report_touch "routed, before the repair"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay min -group_path_count 5 -format end
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1

# What each net connects and where, to find the nets the repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
}

# The clock nets as they stand, so that the stage can show that it changed
# none (flow/clock_nets.tcl)
source flow/clock_nets.tcl
set clock_nets [concat {*}[clock_tree_nets $block]]

# Clock net pins over the limit at the slow corner, on the fourth pass's
# extracted wires: mk/route.mk lists their drivers
# (scripts/clock_slew_drivers.tcl, the grade's 60 ps clock limit less
# CLOCK_REPAIR_MARGIN, as in the full passes) in
# 10_eco_touch_clock_drivers.txt before this session starts. Each is
# repaired by the rule of the full passes (flow/clock_slew.tcl): a buffer
# below BUFx16f takes the next size up, a larger one gets a twin. Why here:
# in scratch run dev32 (runs/route-14.rst), the trunk guide steps of
# flow/trunk_guides.tcl were in every full pass, and sign-off found 9
# register clock pins over 60 ps at TT (worst 65.8 ps) on wires that the
# fourth pass's route made and that no pass judged. Only the nets on those
# drivers' pins may change; the stage stops if the repair touches any other
# clock net.
source flow/clock_slew.tcl
source flow/trunk_guides.tcl
proc clock_driver_nets {block file} {
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set name [lindex [split $line " "] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco touch: no clock driver $name in the database"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set names [[$iterm getNet] getName] 1
      }
    }
  }
  close $channel
  return [dict keys $names]
}
set clock_driver_file $::env(BUILD)/10_eco_touch_clock_drivers.txt
set clock_driver_net_names [clock_driver_nets $block $clock_driver_file]
puts "eco touch: [llength $clock_driver_net_names] nets on the clock drivers listed in $clock_driver_file"

# Guides of the trunk nets as they stand, so that those the incremental
# global router routes again can be found and moved up to the trunk layers
# as a full pass moves them (flow/eco_route.tcl)
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $guides]
}
set trunk_guides_before {}
foreach net [lindex [clock_tree_nets $block] 0] {
  dict set trunk_guides_before [$net getName] [net_guides $net]
}

# The incremental global router is started before the repair, so that it
# routes the nets that the repair makes and those whose pins it moves
global_route -start_incremental

repair_clock_drivers $clock_driver_file
# A clock gate listed as a driver takes the next size up among ICGx1 to
# ICGx5, in its own flavour: repair_clock_drivers sizes clock buffers only,
# and the full passes put a repeater behind a gate (flow/clock_slew.tcl,
# repair_clock_wires), which would add a stage here. Route-16's third pass
# listed u_way_3/u_rank_two_gate/u_icg, an ICGx1, at 95.9 ps at SS.
set clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set gates_sized 0
set channel [open $clock_driver_file]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set inst [$block findInst [lindex [split $line " "] 0]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
    continue
  }
  set index [lsearch -exact $clock_gate_sizes $size]
  if {$index < 0 || $index == [llength $clock_gate_sizes] - 1} {
    puts "eco touch: clock gate [$inst getName] is a $master, which has no larger size here; left as it is"
    continue
  }
  set larger [lindex $clock_gate_sizes [expr {$index + 1}]]$flavour
  $inst swapMaster [[ord::get_db] findMaster $larger]
  puts "eco touch: clock gate [$inst getName] from $master to $larger"
  incr gates_sized
}
close $channel
puts "eco touch: $gates_sized clock gates one size up"
# The repair's new nets get placement estimates and the others their
# extracted wires again, as in flow/eco.tcl: without this, repair_design
# stopped on EST-0104 (inconsistent parasitics state) after a twin (scratch
# run dev37 on route-15's first-pass database)
if {[llength $clock_driver_net_names]} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(BUILD)/10_eco_in.spef
  read_spef -corner fast $::env(BUILD)/10_eco_in.spef
}
set clock_nets_after [concat {*}[clock_tree_nets $block]]

# Data slew, capacitance and fanout on the extracted wires (repair_design
# leaves clock nets alone); then the drivers of data nets still over the
# limit less the margin, sized on the extracted wires (flow/data_slew.tcl:
# repair_design estimates the wires from placement and changed nothing on
# route-13's two nets); then hold with scan_en free (both modes) and the
# hold cells freed, as in flow/eco.tcl; no setup or clock repair
repair_design -slew_margin $touch_slew_margin -verbose
source flow/data_slew.tcl
lassign [repair_data_slew $block $clock_nets_after [expr {$::grade_max_transition_data - $touch_slew_margin}] $touch_setup_margin $touch_dont_use] slew_sized slew_left
puts "eco touch: $slew_sized data net drivers sized for slew, $slew_left nets left over the limit"
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $touch_hold_margin -setup_margin $touch_setup_margin -verbose
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Legalize: cells that stood before and kept their master stay put
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    incr held
  }
}
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $::env(BUILD)/10_eco_touch_congestion.rpt -verbose} message]} {
  puts "eco touch: $message"
  error "eco touch: incremental global route left overflow: see $::env(BUILD)/10_eco_touch_congestion.rpt"
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco touch: $held cells held in place while the rest were legalized"

# Trunk nets that the incremental global router routed again (their guides
# changed, or the net is new): guides moved up, confined and grown as in a
# full pass (flow/eco_route.tcl, flow/trunk_guides.tcl)
set rerouted_trunks {}
foreach net [lindex [clock_tree_nets $block] 0] {
  set name [$net getName]
  if {![dict exists $trunk_guides_before $name] || [dict get $trunk_guides_before $name] ne [net_guides $net]} {
    lappend rerouted_trunks $net
  }
}
puts "eco touch: [llength $rerouted_trunks] trunk nets routed again by the incremental global router"
if {[llength $rerouted_trunks]} {
  lassign [lift_trunk_guides $rerouted_trunks $trunk_layers] lifted_nets lifted_length
  puts [format "eco touch: guides of %d trunk nets moved up, %.1f um" $lifted_nets $lifted_length]
  lassign [low_trunk_guides $rerouted_trunks $trunk_layers] low_count low_length
  if {$low_count} {
    error "eco touch: $low_count trunk nets still have guides below [lindex $trunk_layers 0]"
  }
  set confined [confine_trunk_guides $rerouted_trunks $trunk_layers]
  set grown [widen_trunk_guides $rerouted_trunks $trunk_layers]
  puts "eco touch: $confined trunk guides away from the pins replaced on the trunk layers, $grown grown by one gcell"
}

# Nets that the repair touched: new nets, and nets whose pins changed,
# moved or changed master
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    lappend touched $net
  }
}
puts "eco touch: [llength $touched] nets touched"
# A repair that touched no net leaves the routed database and its marker
# report as they were
if {![llength $touched]} {
  puts "eco touch: no net touched; $::env(ECO_IN) and $::env(ECO_IN_REPORT) stand"
  file copy -force $::env(ECO_IN_REPORT) $::env(ECO_DRC)
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  # file copy keeps the source's date, which is older than this stage's
  # stamp, so make would take the stage for out of date and run it again
  # at every later call (route-13's own checks ran it seven times more)
  file mtime $::env(ECO_DRC) [clock seconds]
  file mtime $::env(ECO_OUT) [clock seconds]
  exit 0
}
set touched_clock_nets 0
foreach net $clock_nets {
  if {[$net getName] in $clock_driver_net_names} {
    if {[dict get $signatures [$net getName]] ne [net_signature $net]} {
      puts "eco touch: clock net [$net getName] touched by the clock driver repair"
    }
    continue
  }
  if {[dict get $signatures [$net getName]] ne [net_signature $net]} {
    puts "eco touch: clock net [$net getName] touched"
    incr touched_clock_nets
  }
}
if {$touched_clock_nets} {
  error "eco touch: the repair touched $touched_clock_nets clock nets"
}
report_touch "after the repair, touched nets on placement estimates"

# Nets released by an earlier start of this stage: the detailed router
# stopped on a pin of theirs with no access point (below)
set released {}
if {[file exists $::env(BUILD)/10_eco_touch_release.txt]} {
  set stream [open $::env(BUILD)/10_eco_touch_release.txt]
  foreach pin [split [string trim [read $stream]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      error "eco touch: cell of released pin $pin is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco touch: released pin $pin has no net"
    }
    lappend released [$iterm getNet]
  }
  close $stream
}

# Wires off the touched and released nets; every guide stays. A touched net
# that has no guide cannot be routed, so the stage stops on it.
set unwired 0
foreach net [concat $touched $released] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    error "eco touch: touched net [$net getName] has no global route"
  }
}
puts "eco touch: wires taken off $unwired touched or released nets that still had them ([llength $released] released by an earlier start)"

# Detailed route of the nets without wires, around every wire that stands.
# The router can stop on a pin with no access point (DRT-1231) of a net
# that was not touched, when it takes up such a net beside a changed cell
# (route-5). Run again in the same session, route-5's router started from a
# worse state and stalled, so the stage ends with exit code 3 and the pins
# in 10_eco_touch_release.txt, and mk/route.mk starts it again in a new
# session, which takes those nets' wires off as well.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {set pin}]]
  if {![llength $pins]} {
    error "eco touch: detailed_route stopped: $message"
  }
  set stream [open $::env(BUILD)/10_eco_touch_release.txt a]
  foreach pin $pins {
    puts $stream $pin
    puts "eco touch: pin $pin has no access point; the stage starts again with its net's wires off"
  }
  close $stream
  exit 3
}

set report [open $::env(ECO_DRC)]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco touch: $violations violations"

# Clock nets whose wires the router changed, for the log
set trunk_reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set lowest_trunk_level [[[[ord::get_db] getTech] findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set low_trunks 0
foreach net [lindex [clock_tree_nets $block] 0] {
  if {[$net getWire] ne "NULL" && [lindex [net_wire $net $trunk_reach $lowest_trunk_level] 1] > 0} {
    incr low_trunks
  }
}
puts "eco touch: $low_trunks trunk nets with wire below [lindex $trunk_layers 0] beyond pin access"
write_db $::env(ECO_OUT)
