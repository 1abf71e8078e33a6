# Clock tree: trunks on the grade's clock layers, way macros hung on the register tree
source flow/setup.tcl
read_db $::env(BUILD)/6_dpl.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/layers.tcl

# Trunk layers
# The router keeps a clock net that reaches no register or macro clock pin
# (buffers and clock gates only) within the -clock range, so trunks stay on
# M6 and M7 and leaf nets take the signal layers. The tree builder and the
# estimates price trunk wire at M6 and M7 instead of the platform's 51 ohm/um.
set trunk_bottom [lindex $::grade_clock_trunk_layers 0]
set trunk_top [lindex $::grade_clock_trunk_layers end]
set_routing_layers -signal M2-M7 -clock $trunk_bottom-$trunk_top
set_wire_rc -clock -layers $::grade_clock_trunk_layers

# Way macro clock pins
# The tree builder gives macros a tree of their own, clocked well apart from
# the registers, so their clock pins leave the net until the tree is built.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::grade_macro_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clock_pins $pin [[$pin getNet] getName]
  $pin disconnect
}
if {[llength $macro_clock_pins] != 32} {
  error "found [expr {[llength $macro_clock_pins] / 2}] way macro clock pins, not 16"
}

# Tree
# Every clock cell is LVT: the other flavours are barred while the tree,
# including its balancing loads, is built.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

# Clock port buffers
# The router lets a net with a port use the port's own layer (M4 or M5),
# so each clock port gets a buffer beside it, and the run to the root
# buffer starts from that buffer on the trunk layers.
set core [$block getCoreArea]
set inside 1000
foreach port {clk pclk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inside), [$core xMax] - $inside)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inside), [$core yMax] - $inside)}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $port \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
  set port_net [[$block findBTerm $port] getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  $port_net setSigType CLOCK
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts "$port: port buffer [$buffer getName], [llength [$port_net getITerms]] load on the port net"
}

# Free registers onto the gated registers' arrival
# The builder delays the branch of the free registers to match its estimate
# of the gated branches, and on this design it overshoots: the free
# registers come out some 60 ps after the gated ones, so the scan paths
# between the two need hold buffers by the thousand, and the port registers,
# mostly free, fall outside the port window around the mean. Delay buffers
# in series on the free branch are taken out, as many as that difference
# calls for, measured here.
proc behind_clock_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc arrival_means {} {
  set sums {0 0.0 1 0.0}
  set counts {0 0 1 0}
  set example ""
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set gated [behind_clock_gate [[sta::sta_to_db_pin $pin] getNet]]
    dict set sums $gated [expr {[dict get $sums $gated] + [get_property $pin arrival_max_rise]}]
    dict incr counts $gated
    if {!$gated} {
      set example [sta::sta_to_db_pin $pin]
    }
  }
  return [list [expr {[dict get $sums 0] / [dict get $counts 0]}] [expr {[dict get $sums 1] / [dict get $counts 1]}] $example]
}

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
lassign [arrival_means] free_mean gated_mean free_register
puts [format "clk after the builder: free registers %.1f ps, gated registers %.1f ps" $free_mean $gated_mean]

# Early clock gates onto the mean register arrival
# The builder gives each clock gate's registers a tree of their own below
# the gate, and the gate's arrival is whatever its trunk tap gives. On
# route-8's tree (placement estimates at SS) every leaf net lay within 10 ps
# of its own mean, and the leaf nets' means set the skew: the rank-one
# vector gates of ways 0 to 3, 90 registers each, came out at 273 to 289 ps
# (way 2) and 302 to 313 ps (ways 0, 1 and 3), every other leaf net at 313
# to 384 ps, with a mean of 345 ps; sign-off then read 124.8 ps of clk skew
# from 265.0 ps. A gate whose registers' mean arrival lies more than
# gate_lead_limit before the mean of all clk registers gets clock buffers in
# series on its clock input, beside it, one at a time, until the lead is
# under half the delay of the last buffer or the gate has gate_buffer_limit
# of them. The new nets are clock nets above the last buffer level, so they
# take the trunk layers like the net they leave. On route-9's placement
# (scratch runs dev15 and dev22, runs/route-9.rst) 7 of 303 gates got one
# buffer each; the arrivals after the tree spanned 80.5 ps against 122.5,
# and setup at global route read -29.3 ps against -39.9 without it.
proc clock_gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc gate_arrivals {} {
  set sums {}
  set counts {}
  set all_sum 0.0
  set all_count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set all_sum [expr {$all_sum + $arrival}]
    incr all_count
    set gate [clock_gate_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate eq ""} {
      continue
    }
    set name [$gate getName]
    if {![dict exists $sums $name]} {
      dict set sums $name 0.0
      dict set counts $name 0
    }
    dict set sums $name [expr {[dict get $sums $name] + $arrival}]
    dict incr counts $name
  }
  set means {}
  dict for {name sum} $sums {
    dict set means $name [expr {$sum / [dict get $counts $name]}]
  }
  return [list [expr {$all_sum / $all_count}] $means $counts]
}

set gate_lead_limit 20.0
set gate_buffer_limit 6
set gate_buffer_master BUFx4_ASAP7_75t_L
lassign [gate_arrivals] register_mean gate_means gate_counts
set early_gates {}
dict for {name mean} $gate_means {
  if {$register_mean - $mean > $gate_lead_limit} {
    lappend early_gates $name
  }
}
puts [format "clk: mean register arrival %.1f ps; %d of %d clock gates lead it by more than %.0f ps" \
  $register_mean [llength $early_gates] [dict size $gate_means] $gate_lead_limit]
set gate_buffers 0
foreach name $early_gates {
  set gate [$block findInst $name]
  lassign [$gate getLocation] gate_x gate_y
  set first_mean [dict get $gate_means $name]
  set lead [expr {$register_mean - $first_mean}]
  set added 0
  set last_delay 0.0
  while {$added < $gate_buffer_limit && $lead >= $last_delay / 2 && $lead > 0} {
    set clock_pin [get_pins $name/CLK]
    set before [get_property $clock_pin arrival_max_rise]
    insert_buffer -buffer_cell $gate_buffer_master -load_pins [list $clock_pin] \
      -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
      -buffer_name gate_delay_clk -net_name gate_delay_clk
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    incr added
    incr gate_buffers
    estimate_parasitics -placement
    set last_delay [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $before}]
    lassign [gate_arrivals] - means -
    set lead [expr {$register_mean - [dict get $means $name]}]
  }
  puts [format "clk gate %s (%d registers): mean %.1f -> %.1f ps with %d buffers" \
    $name [dict get $gate_counts $name] $first_mean [expr {$register_mean - $lead}] $added]
}
lassign [arrival_means] free_mean gated_mean free_register
puts [format "clk after %d gate delay buffers: free registers %.1f ps, gated registers %.1f ps" $gate_buffers $free_mean $gated_mean]

# Series delay buffers from the free registers back to the root
set chain {}
set net [$free_register getNet]
while {[set driver [$net getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  set input_net [[$inst findITerm A] getNet]
  if {[string match delaybuf_* [$inst getName]] && [llength [$net getITerms]] == 2} {
    lappend chain $inst
  }
  set net $input_net
}
set excess [expr {$free_mean - $gated_mean}]
set removed 0
foreach inst $chain {
  set input_pin [get_pins [$inst getName]/A]
  set output_pin [get_pins [$inst getName]/Y]
  set delay [expr {[get_property $output_pin arrival_max_rise] - [get_property $input_pin arrival_max_rise]}]
  if {$excess < $delay / 2} {
    break
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  set excess [expr {$excess - $delay}]
  incr removed
}
estimate_parasitics -placement
lassign [arrival_means] free_mean gated_mean free_register
puts [format "clk after removing %d of %d delay buffers: free registers %.1f ps, gated registers %.1f ps" $removed [llength $chain] $free_mean $gated_mean]

# Way macros onto the register tree
# A macro takes 50 ps of hold on its inputs and gives 218 ps from clock to
# output, while the write paths into it have over 500 ps of setup to spare.
# Each way's two macros are therefore clocked about 100 ps before the mean
# register arrival: its write paths then need few hold buffers, and its read
# paths gain the same time. The way's buffer stands just beyond the channel
# end where both clock pins sit, fed from the trunk net whose arrival, plus
# the buffer's delay and 0.3 ps a micron of trunk wire to it, comes nearest
# to that target. Both figures were measured on this tree.

set arrival_sum 0.0
set register_count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
  incr register_count
}
set mean_arrival [expr {$arrival_sum / $register_count}]
set macro_lead 100.0
set way_buffer_delay 60.0
set trunk_delay_per_um 0.3
set tap_target [expr {$mean_arrival - $macro_lead - $way_buffer_delay}]
puts [format "clk: mean register arrival %.1f ps, tap target %.1f ps" $mean_arrival $tap_target]

# Trunk taps: clk tree buffers whose output feeds buffers only
proc trunk_taps {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend found $inst
    }
  }
  return $found
}

set ways {}
foreach {pin root_name} $macro_clock_pins {
  if {$root_name ne "clk"} {
    error "macro [[$pin getInst] getName] is clocked by $root_name, not clk"
  }
  regexp {u_way_(\d+)/} [[$pin getInst] getName] -> way
  dict lappend ways $way $pin
}

set taps {}
set all_taps {}
foreach tap [trunk_taps] {
  set arrival [get_property [get_pins [$tap getName]/Y] arrival_max_rise]
  lappend all_taps $tap $arrival
  if {$arrival < $tap_target} {
    lappend taps $tap $arrival
  }
}
if {![llength $taps]} {
  error [format "no clk trunk buffer arrives before the tap target %.1f ps" $tap_target]
}

set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set halo_y 2000
set beyond_halo 1500
dict for {way pins} $ways {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set macro_box [[[lindex $pins 0] getInst] getBBox]
  if {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set y [expr {[$macro_box yMax] + $halo_y + $beyond_halo}]
  } else {
    set y [expr {[$macro_box yMin] - $halo_y - $beyond_halo}]
  }

  set nearest ""
  set nearest_error 1e30
  foreach {tap arrival} $taps {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set predicted [expr {$arrival + $trunk_delay_per_um * $distance / 1000.0}]
    if {abs($predicted - $tap_target) < $nearest_error} {
      set nearest $tap
      set nearest_error [expr {abs($predicted - $tap_target)}]
      set nearest_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $macro_buffer_master way${way}_ram_clock_buffer]
  set net [odb::dbNet_create $block way${way}_ram_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "way %s: macro clock buffer fed from %s (%.1f ps), %.1f um away" \
    $way [$nearest getName] [dict get $taps $nearest] [expr {$nearest_distance / 1000.0}]]
}
global_connect

# Legalize the tree's buffers
detailed_placement
check_placement -verbose

# Tree figures at SS, before repair
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
report_clock_skew -setup
report_clock_latency
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_ram] -filter "name == clk"] {
  puts [format "macro clock %s: arrival %.1f ps, slew %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_tns
report_cts

write_db $::env(BUILD)/7_tree.odb
