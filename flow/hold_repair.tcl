# Hold repair with one margin for the scan shift paths and another for the
# rest, for the stages before routing (flow/repair_timing.tcl and
# flow/route_global.tcl). Sourced with the timing of the stage set up,
# scan_en free and the hold cells freed.
#
# repair_hold_by_kind MARGIN SHIFT_MARGIN ?SETUP_MARGIN?: every hold path
# but those into a scan flop's SI pin is repaired to MARGIN ps; then the
# paths into SI pins alone are repaired to SHIFT_MARGIN ps. With
# SETUP_MARGIN, both repairs keep that much setup slack.
#
# The second repair is held to the SI pins by a false path on every other
# endpoint that the first left under SHIFT_MARGIN. Without it (route-8's
# first try), the global-route stage's first repair could not take every
# functional endpoint to 25 ps within the setup margin (RSZ-0064, worst
# -15.9 ps at u_cleanq/work[26]), the second took them to 10 ps with small
# buffers on the wb_ready paths, and setup on the route after legalization
# read -103.8 ps (wb_ready to u_cleanq/current_region[7]) where route-7
# had read -32.6 ps.
#
# Why two margins: a shift path runs from one scan flop's QN to the next
# flop's SI, a few microns away. Since flow/scan_stitch.tcl stitches the
# chains clock gate by clock gate, all but about 300 of the 7,658 shift
# paths join two flops of one gate or two flops of the root, whose clock
# arrivals the tree keeps together (scratch run dev13 on route-8's
# placement: 178 SI pins under 10 ps before any hold repair, against 4,003
# with the chains stitched by location alone, 3,960 of them between flops
# of different gates). On route-7 the tree stage's estimate of the SI hold
# slack at FF, after its repair, and sign-off's extraction of the routed
# wires differed by -2 to +4 ps at 80% of the SI pins; 2.6% lost more than
# 20 ps, all behind clock changes made after the tree, which the repairs
# at global route and in the ECO see. The 25 ps margin that the other
# paths need (flow/margins.tcl) still put 7,638 hold cells on the tree
# stage of dev13, mostly on shift paths with 10 to 25 ps; with 10 ps for
# the SI pins (scratch run dev14, from dev13's tree) the tree stage made
# 1,223 and the global-route stage 1,146, and design area after global
# route was 15,591 um2 against route-8's 16,348 um2 (2.6 points of the
# L), setup -44.5 ps against -32.6 ps there.
#
# The first try of this split on chains stitched by location alone
# (route-8's first try, a3840b8) left the functional endpoints worse at
# global route (hold -31.7 ps at FF before its repair, against -15.0),
# whichever global-route code followed (scratch runs dev10 and dev11,
# runs/route-8.rst), and the stages went back to one margin (b33ab60).
#
# The shift paths' repair uses HB1xp67 alone, the smallest hold cell (0.058
# um2 against HB4xp67's 0.102). Given all four, the repair took HB4xp67 for
# 6,115 of 6,238 cells: with the 10 ps margin for SI pins on route-7's tree
# (scratch run dev8), 4,799 hold cells went to 4,654 SI endpoints, and the
# tree stage ended at 55.1% of the L against 55.9% with 25 ps.
set ::shift_barred_hold_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold_by_kind {margin shift_margin {setup_margin ""}} {
  set shift_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
  if {![llength $shift_pins]} {
    error "hold repair: no SI pin of a scan flop found"
  }
  set setup_options {}
  if {$setup_margin ne ""} {
    set setup_options [list -setup_margin $setup_margin]
  }
  puts "hold repair: [llength $shift_pins] SI pins repaired to $shift_margin ps, the other endpoints to $margin ps"
  puts "hold repair: SI pins under $shift_margin ps before the repair: [hold_endpoints_under $shift_pins $shift_margin]"
  set_false_path -hold -to $shift_pins
  repair_timing -hold -hold_margin $margin {*}$setup_options -verbose
  unset_path_exceptions -hold -to $shift_pins
  # The other endpoints that the first repair left under SHIFT_MARGIN, the
  # only ones besides the SI pins that the second would take up
  set shift_names {}
  foreach pin $shift_pins {
    dict set shift_names [get_full_name $pin] 1
  }
  set other_ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $shift_margin -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![dict exists $shift_names [get_full_name $end]]} {
      lappend other_ends $end
    }
  }
  puts "hold repair: other endpoints under $shift_margin ps, held out of the SI repair: [llength $other_ends]"
  if {[llength $other_ends]} {
    set_false_path -hold -to $other_ends
  }
  set_dont_use $::shift_barred_hold_cells
  repair_timing -hold -hold_margin $shift_margin {*}$setup_options -verbose
  unset_dont_use $::shift_barred_hold_cells
  if {[llength $other_ends]} {
    unset_path_exceptions -hold -to $other_ends
  }
  puts "hold repair: SI pins under $shift_margin ps after the repair: [hold_endpoints_under $shift_pins $shift_margin]"
}

# The number of PINS whose worst hold slack is under LIMIT ps
proc hold_endpoints_under {pins limit} {
  set count 0
  foreach path [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 -slack_max $limit] {
    incr count
  }
  return $count
}
