# ECO on the routed database: slew, setup and hold left after routing,
# repaired on extracted wires set up as sign-off extracts them. The routes
# are made again by flow/eco_route.tcl.
#
# ECO_IN is the routed database of this pass: 9_drt.odb in the first pass,
# the first pass's result in the second (mk/route.mk). 10_eco_in.spef comes
# from flow/eco_extract.tcl, a session of its own on ECO_IN, since
# extraction drops the router's patches from the session's copy of the
# database, and this session writes the database.
source flow/corners.tcl
read_db $::env(ECO_IN)
source $platform/setRC.tcl
source flow/layers.tcl
set trunk_layers $::grade_clock_trunk_layers
set_routing_layers -signal M2-M7 -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_wire_rc -clock -layers $trunk_layers

# ECO margins, in ps
# Here the parasitics of every untouched net are those that sign-off
# extracts; a net that the repair makes or changes is estimated from
# placement until it is routed, and flow/eco_route.tcl routes every net
# again. On route-5's first pass, routed again in full, this session's
# timing gave -21.4 ps setup where sign-off gave -33.6 ps on the same
# database, and +3.2 ps hold at FF where sign-off gave +10.7 ps; most of
# that gap came from reading the SDC before the parasitics (below), which
# route-6 found after it had run. The full route moves the wires of nets
# the repair did not touch as well:
# with the clock trunks' guides moved up (flow/trunk_guides.tcl), sign-off
# gave -50.3 ps on the same repair where it had given -33.6 without. The
# setup margin covers the 12 ps and part of that movement. Hold: a 5 ps
# margin on route-6's second pass gave +5.4 ps here and +9.3 ps at sign-off,
# but the same pass with the repair on the new global route
# (flow/eco_route.tcl) gave +0.2 ps at sign-off (scratch run dev6,
# runs/route-7.rst): that route moves clock arrivals by as much again, so
# the margin is 10 ps.
set eco_setup_margin 20
set eco_hold_margin 10

# The nets that the extraction session renamed, renamed alike here
source flow/extract.tcl
puts "eco: [rename_clashing_nets] nets renamed apart from their instances"

# Placement estimates for nets the repair makes, then the extracted wires
# over every net that the SPEF holds. They come before the constraints:
# the SDC sets the port budgets from the register whose clock arrival is
# nearest the mean, measured as it is read, and read first it measured
# arrivals without wires (route-6: the inputs' worst slack read +22.6 ps
# where sign-off gave -2.3 ps; runs/route-6.rst).
estimate_parasitics -placement
read_spef -corner slow $::env(BUILD)/10_eco_in.spef
read_spef -corner fast $::env(BUILD)/10_eco_in.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

proc report_eco {title} {
  puts "\n$title"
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
report_eco "Routed, before the ECO"

# What each net connects and where, to find the nets the repair touches
set block [ord::get_db_block]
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

# Cells that stand now are held while the new and resized ones are legalized
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Repair: clock net pins over the grade's clock limit less the margin at
# the slow corner first (listed by scripts/clock_slew_drivers.tcl), then
# data slew, capacitance and fanout; setup in the functional mode; hold
# with scan_en free and the hold cells freed
source flow/clock_slew.tcl
repair_clock_drivers $::env(BUILD)/10_eco_clock_drivers.txt
estimate_parasitics -placement
read_spef -corner slow $::env(BUILD)/10_eco_in.spef
read_spef -corner fast $::env(BUILD)/10_eco_in.spef
# Clock nets above the last buffer level whose wire takes a clock buffer's
# or gate's input past the grade's clock limit less 5 ps, on this
# session's slow corner: repair_design leaves clock nets alone (route-6:
# way6_ram_clock_buffer/A and way7_ram_clock_buffer/A at 141 and 146 ps at
# SS, behind 150 um of delaynet_26_clk). Up to route-15 these inputs were
# held to 80 ps, below the data limit.
source flow/clock_nets.tcl
set clock_wire_limit [expr {$::grade_max_transition_clock - 5}]
lassign [repair_clock_wires [lindex [clock_tree_nets $block] 0] $clock_wire_limit $::grade_max_transition_clock] sized repeaters
puts "eco: $sized clock drivers sized up and $repeaters clock twins or repeaters for inputs over $clock_wire_limit ps"
# Output ports driven by a buffer or an inverter that stands more than
# 10 um away get a buffer of their own beside them (route-6: prb_ready,
# rls_valid and rls_id[0], on the notch's inner edge, were driven from 30
# to 38 um away in u_probe, and reached 101 to 136 ps at SS). The new
# buffer takes the port alone on a new net (far_port_net_N); the driver
# keeps its other loads on its net, which takes the name far_port_drive_N
# if it bore the port's name, since a written netlist names a port's wire
# by the port (route-7's first try left the driver's net named prb_ready:
# the netlist then drove the port from both cells, and the gate-level
# bench failed). It is made here, before the parasitics are read again, so
# that both nets, new to the extracted wires by name, are estimated from
# placement.
set port_reach [expr {10 * [$block getDbUnitsPerMicron]}]
set far_port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$distance <= $port_reach} {
    continue
  }
  set count 1
  while {[$block findInst far_port_buffer_$count] ne "NULL" || [$block findNet far_port_net_$count] ne "NULL"
         || [$block findNet far_port_drive_$count] ne "NULL"} {
    incr count
  }
  if {[$net getName] eq [$bterm getName]} {
    $net rename far_port_drive_$count
  }
  set port_net [odb::dbNet_create $block far_port_net_$count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] far_port_buffer_$count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr far_port_buffers
  puts [format "eco: far_port_buffer_%d beside output %s, its driver %s %.1f um away" $count [$bterm getName] \
    [[$driver getInst] getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect
puts "eco: $far_port_buffers buffers beside outputs driven from afar"
estimate_parasitics -placement
read_spef -corner slow $::env(BUILD)/10_eco_in.spef
read_spef -corner fast $::env(BUILD)/10_eco_in.spef
# Output ports: a buffer beside each one that a cell other than a buffer or
# an inverter drives (route-3: scan_out[7] came straight from its flop)
foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [[$bterm getNet] getName] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name output_port_buffer -net_name output_port_net
  puts "eco: buffer after [[$driver getInst] getName] for output [get_full_name $port]"
}

# The slew margin covers the placement estimate of the nets the repair
# makes (route-3: 45 pins over 100 ps at SS after an ECO without one)
repair_design -slew_margin 20 -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# The hold repair keeps the setup margin, as at global route (route-4b:
# without it, hold cells took setup from +30.3 to -63.9 ps).
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Legalize: cells that stood before and kept their master stay put
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name] && [lindex [dict get $standing $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    incr held
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: $held cells held in place while the rest were legalized"

# Nets that the repair touched: new nets, and nets whose pins changed,
# moved or changed master. flow/eco_route.tcl routes every net again when
# there is one or more, and leaves the routed database as it was when
# there is none.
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
puts "eco: [llength $touched] nets touched"

# Trunk nets with wire below the trunk layers beyond pin access, counted
# with the rule and reach of the clock layer report (flow/clock_nets.tcl,
# scripts/clock_layers.tcl). They are not a reason to route again: the
# full route of flow/eco_route.tcl gives them the same router and guides.
set trunk_reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set lowest_trunk_level [[[[ord::get_db] getTech] findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set low_trunks 0
foreach net [lindex [clock_tree_nets $block] 0] {
  if {[$net getWire] ne "NULL" && [lindex [net_wire $net $trunk_reach $lowest_trunk_level] 1] > 0} {
    incr low_trunks
  }
}
puts "eco: $low_trunks trunk nets of $::env(ECO_IN) with wire below [lindex $trunk_layers 0] beyond pin access"

set touched_file [open $::env(BUILD)/10_eco_nets.txt w]
foreach net $touched {
  puts $touched_file [$net getName]
}
close $touched_file

report_eco "After the ECO, touched nets on placement estimates"
write_db $::env(BUILD)/10_eco_placed.odb
