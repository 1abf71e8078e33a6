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

# Hold by Vt swap
# Routing the hold buffers of a repair back into this database with the
# incremental global and detailed routers did not work: the detailed router
# laid new routes over the existing wires (over a million violations before
# it was stopped). The ECO therefore changes no connection. Launching flops
# of the hold paths that still fail are swapped from LVT to RVT, which has
# the same footprint and pins, so every wire stays as routed; their later
# clock to output mends the small misses. Setup has over 90 ps to spare.
set block [ord::get_db_block]
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set startpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    dict set startpoints [get_full_name $cell] $cell
  }
  set round_swaps 0
  foreach cell [dict values $startpoints] {
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master_name]} {
      continue
    }
    set slower [[ord::get_db] findMaster [string range $master_name 0 end-1]R]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    incr round_swaps
  }
  incr swapped $round_swaps
  lassign [worst_slacks] setup hold
  puts [format "eco round %d: %d flops to RVT, worst setup %.1f ps, worst hold %.1f ps" $round $round_swaps $setup $hold]
  if {$round_swaps == 0 || $hold >= 0} {
    break
  }
}
puts "eco: $swapped flops swapped to RVT in all"

# Hold paths left, by endpoint pin
set left {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [lindex [split [get_full_name [get_property $path endpoint]] /] end]
  dict incr left $pin
}
puts "eco: hold endpoints left by pin: $left"

# The swaps are applied to the routed database in a session of its own
# (flow/eco_apply.tcl), since extraction here has dropped the router's
# patches from this copy.
set swap_file [open $::env(BUILD)/10_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF*_ASAP7_75t_R $master_name]} {
    puts $swap_file "[$inst getName] $master_name"
  }
}
close $swap_file
