# Global route with the clock trunks on the grade's clock layers
source flow/setup.tcl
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

# Clocks, before routing, so that the router finds the clock nets
# The repair stages leave scan_en free so that shift paths get hold repair;
# here it is held low, as sign-off's functional mode does.
set ::clock_tree_built 1
estimate_parasitics -placement
unset -nocomplain ::env(GAUGE_SCAN_EN_FREE)
read_sdc $::env(SDC)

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

# Timing at SS on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -setup -digits 1
report_checks -path_delay max -group_path_count 5
report_design_area

# A setup miss of more than 5% of the period is not closed by routing.
set setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "setup at global route: %.1f ps, floor %.1f ps" $setup_worst $setup_floor]
if {$setup_worst < $setup_floor} {
  write_db $::env(BUILD)/8_grt_slow.odb
  error [format "setup misses by %.1f ps, more than 5%% of the period: not passed to detailed route" [expr {-$setup_worst}]]
}

write_db $::env(BUILD)/8_grt.odb
