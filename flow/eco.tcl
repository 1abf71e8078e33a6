# ECO on the routed database: setup and hold left after routing, on extracted wires
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_folder $platform/lib/NLDM
set rules $platform/rcx_patterns.rules
set_thread_count $::env(THREADS)

define_corners slow fast
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach slow_lib [glob $lib_folder/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*] {
      read_liberty -corner slow $slow_lib
      read_liberty -corner fast [string map {_SS_ _FF_} $slow_lib]
    }
  }
}
foreach macro {fakeram7_256x34 fakeram_256x64} {
  read_liberty -corner slow $lib_folder/$macro.lib
  read_liberty -corner fast $lib_folder/$macro.lib
}

source $::env(GRADE)
read_db $::env(BUILD)/9_drt.odb
source $platform/setRC.tcl
source flow/layers.tcl
set trunk_layers $::grade_clock_trunk_layers
set_routing_layers -signal M2-M7 -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules

# Setup in the functional mode, scan_en held low; hold with scan_en free,
# so that the shift paths are covered too
proc worst_slacks {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [list $setup $hold]
}

lassign [worst_slacks] setup hold
puts [format "routed: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

set hold_margin 5
if {$setup >= 0 && $hold >= $hold_margin} {
  puts "eco: nothing to repair"
  write_db $::env(BUILD)/10_eco.odb
  exit
}

# Cells and connections before the edits
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair on the extracted wires, then legalize the changed cells only
global_route -start_incremental
if {$setup < 0} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -verbose
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $hold_margin -verbose

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Wires of every net whose pins changed, or whose cells moved or changed size
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key [$inst getName]
      if {![dict exists $before $key] || [dict get $before $key] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(BUILD)/10_eco_congestion.rpt
detailed_route -output_drc $::env(BUILD)/10_eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1

# The database is written before extraction, which drops the router's patches.
write_db $::env(BUILD)/10_eco.odb
extract_parasitics -ext_model_file $rules
lassign [worst_slacks] setup hold
puts [format "after eco: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
