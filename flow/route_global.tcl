# Global route with the clock trunks on the grade's clock layers, then
# repair on the routed estimates with incremental global routing
source flow/corners.tcl
source flow/margins.tcl
read_db $::env(BUILD)/7_cts.odb
source $platform/setRC.tcl
source flow/layers.tcl
set trunk_layers $::grade_clock_trunk_layers
set_routing_layers -signal M2-M7 -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_wire_rc -clock -layers $trunk_layers

# Layer adjustments
# The platform's 0.25 on every layer, with M2 and M3 kept a little emptier:
# they carry the pin access of the dense logic under the M1/M2 rails.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.3

# Obstruction strips along the notch's edges (flow/notch_edges.tcl); they
# stay in the database through detailed route and the ECO passes.
source flow/notch_edges.tcl
add_notch_edge_obstructions [ord::get_db_block]

# Clocks, before routing, so that the router finds the clock nets
# scan_en is left free, so that hold repair covers the shift paths; setup
# repair and the reports hold it low, as sign-off's functional mode does.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Clock nets without their non-default rule
# The tree builder gives 622 clock nets double spacing. On M6 and M7, where
# the trunk nets must stay, those rules left the only overflow of a trial
# route (327 on M6 and M7, none below), so the nets take the default rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global route: non-default rule taken off $ndr_nets clock nets"

# A route with overflow is saved apart for its congestion map, and the stage fails.
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $::env(BUILD)/8_grt_congestion.rpt -verbose} message]} {
  puts "global route: $message"
  write_db $::env(BUILD)/8_grt_overflow.odb
  error "global route left overflow: see $::env(BUILD)/8_grt_congestion.rpt"
}

# Timing on the routed estimate, both corners
proc report_routed {title} {
  puts "\n$title"
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1]
    puts [format "worst hold slack at %s %.1f" $corner [get_property [lindex $paths 0] slack]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout
  report_design_area
}
estimate_parasitics -global_routing
report_routed "Global route, before repair"

# Repair on the routed estimate
# Slew first, then setup in the functional mode, then hold with scan_en
# free and the hold cells freed. The resizer reroutes the nets it changes
# with the incremental global router; the cells it moved are then
# legalized and their nets routed again.
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::grt_setup_margin -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# The hold repair keeps the setup margin too: without it (route-4b) its
# 1,611 cells took setup from +30.3 to -63.9 ps once the moved cells were
# legalized and their nets routed again, two 129 ps hold cells landing on
# one path from a queue entry into u_cleanq/work[21].
# Paths from the data inputs are held out of it and repaired at their
# ports instead, as at the tree stage (flow/port_hold.tcl: hold cells
# right after the port buffer, each kept only while the input's own setup
# slack stays over the margin). Repaired with the rest, a hold cell lands
# on an input's shared path after its port buffer and delays every path
# of the input: in scratch runs dev15 and dev18 (runs/route-9.rst) this
# repair put a BUFx2 of about 60 ps after wb_ready's port buffer, and 65
# and 75 paths from wb_ready into u_cleanq missed setup by up to 38 ps.
# The port repair runs inside the incremental global route, so that its
# new nets are routed with the moved cells' (dev21: 53 hold cells on 50
# inputs, setup -39.9 ps against -51.2 with the inputs in the general
# repair, hold +10.0 ps at FF).
source flow/hold_repair.tcl
set data_inputs [all_inputs -no_clocks]
set_false_path -hold -from $data_inputs
repair_hold_by_kind $::grt_hold_margin $::shift_hold_margin $::grt_setup_margin
unset_path_exceptions -hold -from $data_inputs
global_route -start_incremental
source flow/port_hold.tcl
repair_port_hold $::port_hold_margin $::grt_setup_margin
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $::env(BUILD)/8_grt_repair_congestion.rpt} message]} {
  puts "global route after repair: $message"
  write_db $::env(BUILD)/8_grt_overflow.odb
  error "global route after repair left overflow: see $::env(BUILD)/8_grt_repair_congestion.rpt"
}
check_placement -verbose
estimate_parasitics -global_routing
report_routed "Global route, after repair"
set_case_analysis 0 [get_ports scan_en]
report_clock_skew -setup -digits 1
report_checks -path_delay max -group_path_count 5
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner fast -group_path_count 3

# A setup miss of more than 5% of the period is not closed by routing.
set setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
set_case_analysis 0 [get_ports scan_en]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports scan_en]
puts [format "setup at global route: %.1f ps, floor %.1f ps" $setup_worst $setup_floor]
if {$setup_worst < $setup_floor} {
  write_db $::env(BUILD)/8_grt_slow.odb
  error [format "setup misses by %.1f ps, more than 5%% of the period: not passed to detailed route" [expr {-$setup_worst}]]
}

write_db $::env(BUILD)/8_grt.odb
