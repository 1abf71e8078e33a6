# Timing repair after the tree: setup at SS, hold at SS and FF
source flow/corners.tcl
source flow/margins.tcl
read_db $::env(BUILD)/7_tree.odb
source $platform/setRC.tcl
source flow/layers.tcl
set_routing_layers -signal M2-M7 -clock [lindex $::grade_clock_trunk_layers 0]-[lindex $::grade_clock_trunk_layers end]
set_wire_rc -clock -layers $::grade_clock_trunk_layers

# Port budgets from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Setup as sign-off's functional mode sees it, with scan_en held low, and
# hold at each corner with scan_en free
proc report_corners {title} {
  puts "\n$title"
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    set slacks {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
      lappend slacks [get_property $path slack]
    }
    puts [format "worst hold slack at %s %.1f" $corner [tcl::mathfunc::min {*}$slacks]]
  }
  report_design_area
}

report_corners "Before repair"

# Scan enable tree
# Placement's slew repair strung the scan enable's buffers into chains up
# to 86 deep, and repair_design under a fanout limit still builds chains
# 15 deep; both miss the half-period budget by 250 ps or more at the clock
# gates, whose clock arrives some 170 ps before the registers'. The chains
# are taken out and the net rebuilt as a tree by location: a leaf buffer
# for the loads of each 8 um square, a branch buffer for the leaves of each
# 40 um square, and one root buffer. Each buffer's output net takes the
# buffer's name with _net, so that no net is named like an instance (a SPEF
# reader takes such a net's nodes for the instance's pins).
set block [ord::get_db_block]
set scan_enable_buffers {}
set frontier [list [get_nets scan_en]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend scan_enable_buffers $cell
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  set frontier $next
}
puts "scan enable: removing [llength $scan_enable_buffers] buffers"
if {[llength $scan_enable_buffers]} {
  remove_buffers {*}$scan_enable_buffers
}

proc buffer_by_square {loads square master prefix} {
  global block
  set groups {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] $load
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [$member getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach member $members {
      $member disconnect
      $member connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set scan_enable_net [$block findNet scan_en]
set scan_enable_loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend scan_enable_loads $iterm
  }
}
set leaves [buffer_by_square $scan_enable_loads 8000 BUFx4f_ASAP7_75t_L scan_enable_leaf]
set branches [buffer_by_square $leaves 40000 BUFx12f_ASAP7_75t_L scan_enable_branch]
set root [buffer_by_square $branches 1000000 BUFx16f_ASAP7_75t_L scan_enable_root]
[lindex $root 0] connect $scan_enable_net
puts "scan enable: [llength $scan_enable_loads] loads, [llength $leaves] leaf and [llength $branches] branch buffers"
global_connect
detailed_placement

# Input port buffers
# Sign-off wants a buffer beside each input that switches (route-2: 49
# inputs drove their loads straight from the pin). The clock ports have
# theirs from the tree stage and the scan enable its root buffer, which
# stands in the middle of the tree it drives, so each gets one here too.
set port_buffers_before [llength [get_cells -quiet input*]]
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_L -verbose
puts "input port buffers: [expr {[llength [get_cells -quiet input*]] - $port_buffers_before}] inserted"
detailed_placement

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design -verbose
detailed_placement
estimate_parasitics -placement
report_corners "After design repair"

# Setup, then hold
# Setup is repaired in the functional mode, with scan_en held low as
# sign-off holds it; shift runs at 10 ns. With scan_en free, its paths into
# pclk registers fall under the crossing's 1111 ps bound and would keep the
# repair busy on paths that no mode times. Hold is repaired with scan_en
# free, so that shift paths are covered, with the margins of
# flow/margins.tcl (flow/hold_repair.tcl); the ECO stage on the routed
# database takes what routing moves.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::cts_setup_margin -verbose
unset_case_analysis [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_corners "After setup repair"

# The hold cells HB1xp67 to HB4xp67 give several buffers' delay in one
# cell; the *xp* pattern above bars them, so they are freed for this step.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Input hold, once, at the port
# An input's hold delay belongs right after its port buffer, where one
# cell serves every register the input reaches; route-2's repair put two
# 107 ps hold cells in series on req_valid's way to one register. Each
# input with a hold miss at either corner gets hold cells after its port
# buffer, as long as its setup keeps the margin; repair_timing then covers
# what is left, register by register.
source flow/port_hold.tcl
repair_port_hold $::port_hold_margin $::cts_setup_margin
detailed_placement
estimate_parasitics -placement

source flow/hold_repair.tcl
repair_hold_by_kind $::cts_hold_margin $::shift_hold_margin
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "After hold repair"

# Tree and worst paths
report_clock_skew -setup -digits 1
report_clock_skew -hold -corner fast -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3

write_db $::env(BUILD)/7_cts.odb
