# Clock pin slew on the routed database
#
# repair_clock_drivers FILE: each line of FILE names a clock driver with a
# load pin over the limit at the slow corner (scripts/clock_slew_drivers.tcl,
# run on the extracted wires). A buffer
# below BUFx16f takes the next size up; a BUFx16f or larger is joined by a
# second one of its size, fed from the same net, at the centre of the
# loads it takes: the two split the loads by position, across the longer
# side of their box.
set ::clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# A name for a new instance and its output net that no instance or net
# has yet: BASE, or BASE_2, BASE_3 and so on (a later ECO pass can split
# or repeat the same driver again)
proc unused_clock_name {block base} {
  set name $base
  set count 1
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    incr count
    set name ${base}_$count
  }
  return $name
}

proc repair_clock_drivers {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set channel [open $file]
  set resized 0
  set split 0
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    # Names hold backslashes, so the line is split, not read as a Tcl list.
    set fields [split $line " "]
    set name [lindex $fields 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock slew: no instance $name"
    }
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $::clock_buffer_sizes $master]
    if {$size < 0} {
      puts "clock slew: $name is a $master, not a clock buffer; left as it is"
      continue
    }
    # Up to BUFx12f a size up; from BUFx16f, where the slew is mostly the
    # wire's (route-3: 107 ps at TT behind a BUFx16f with ten loads), a twin
    if {$size < [lsearch -exact $::clock_buffer_sizes BUFx16f_ASAP7_75t_L]} {
      $inst swapMaster [$db findMaster [lindex $::clock_buffer_sizes [expr {$size + 1}]]]
      incr resized
      continue
    }
    # Split the loads of the largest buffer with a twin
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    # Split across the longer side of the loads' box
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set half [expr {[llength $loads] / 2}]
    set twin_name [unused_clock_name $block ${name}_twin]
    set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
    set twin_net [odb::dbNet_create $block ${twin_name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm Y] connect $twin_net
    # The twin stands half way between the driver and the centre of the
    # loads it takes. Beside the driver (route-6), its output wire stayed
    # as long, and 11 register clock pins behind such twins in u_way_2
    # were at 66 to 68 ps at TT with 11 to 14 ps at the twins' outputs. At
    # the centre of its loads (route-7), its input wire ran the whole way
    # from the trunk: clkbuf_3_5_0_u_way_3/rank_one_clk_twin/A was at
    # 120.7 ps at SS. Half way, each of the two wires is half as long.
    set sum_x 0
    set sum_y 0
    foreach load [lrange $loads $half end] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $twin_net
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set taken [expr {[llength $loads] - $half}]
    lassign [$inst getLocation] driver_x driver_y
    set x [expr {($driver_x + $sum_x / $taken) / 2}]
    set y [expr {($driver_y + $sum_y / $taken) / 2}]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr split
  }
  close $channel
  global_connect
  puts "clock slew: $resized clock buffers one size up, $split split with a twin"
}

# clock_input_slews NET: the slew at each input pin on NET, on the
# session's parasitics
proc clock_input_slews {net} {
  set slews {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "clock wire: no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock wire: no slew at $name"
    }
    lappend slews $slew
  }
  return $slews
}

# larger_clock_driver NET INST DATA_LIMIT: tries the clock buffer sizes
# above INST's, smallest first, and keeps the first one with which every
# input on NET and INST's own input are within DATA_LIMIT ps on the
# session's parasitics. Returns that size and the worst input on NET with
# it, or "" with INST back at its own size when no size is enough or INST
# is not a clock buffer. An input of INST already over DATA_LIMIT may not
# get worse.
proc larger_clock_driver {net inst data_limit} {
  set db [ord::get_db]
  set own [[$inst getMaster] getName]
  set size [lsearch -exact $::clock_buffer_sizes $own]
  if {$size < 0} {
    return ""
  }
  set input_net [[$inst findITerm A] getNet]
  set upstream_limit [tcl::mathfunc::max $data_limit {*}[clock_input_slews $input_net]]
  foreach larger [lrange $::clock_buffer_sizes [expr {$size + 1}] end] {
    $inst swapMaster [$db findMaster $larger]
    set worst [tcl::mathfunc::max {*}[clock_input_slews $net]]
    set upstream [tcl::mathfunc::max {*}[clock_input_slews $input_net]]
    if {$worst <= $data_limit && $upstream <= $upstream_limit} {
      return [list $larger $worst]
    }
  }
  $inst swapMaster [$db findMaster $own]
  return ""
}

# repair_clock_wires TRUNK_NETS LIMIT DATA_LIMIT: a clock net above the
# last buffer level whose wire takes an input of a clock buffer past LIMIT
# ps is repaired in one of three ways.
# - If a larger driver brings every input on the net within DATA_LIMIT
#   (the sign-off limit; LIMIT lies below it by the repair's margin), and
#   keeps the driver's own input within it (or no worse, if it was over
#   already): the driver takes the smallest such size. Each size is timed
#   on the session's parasitics before it is kept; if none is enough, the
#   driver keeps its size. Up to route-12 a net got the next size only when
#   its worst input was already within DATA_LIMIT, as a prediction. A
#   larger driver makes its loads earlier, if anything, and no later step
#   balances the tree again.
# - Otherwise a twin of the driver, a buffer of the driver's size (BUFx12f
#   at least) fed from the driver's own input net, half way between the
#   driver and the loads over LIMIT. The twin takes those loads and every
#   other load nearer to their centre than to the driver; a driver left
#   with no load is removed, so that the twin stands in its place. Sizing
#   the driver does not help there: route-6's delaynet_26_clk, 150 um from
#   a BUFx16f to the clock buffers of ways 6 and 7, gave 146 ps at SS on
#   their inputs. A twin adds no stage to the loads' branch, where a
#   repeater, fed from the net itself, adds one: route-7's first pass gave
#   clknet_4_7_0_clk_regs a repeater for 81.4 ps, and the 483 registers
#   behind it were clocked about 20 ps later than before, which took the
#   skew among the clk registers at SS from 89.3 to 123.4 ps; route-10's
#   fourth pass put delaybuf_4_clk_repeater on delaynet_4_clk, whose
#   driver was already a BUFx24, for two inputs at 100.7 ps, and the PLRU
#   sets behind it were the latest registers at SS (clk skew 104.5 ps in
#   route-10, route-11 and route-12). With a twin there instead (scratch
#   run dev26 on route-12's third-pass database) the skew was 91.2 ps.
# - A driver that is not a clock buffer, or whose input net has a port
#   (the clock port buffers, which stay alone on their port nets), gets a
#   repeater on the net, a buffer of the driver's size (BUFx12f at least)
#   at the same place, taking the same loads.
# Needs the timing of the session's parasitics; returns the number of
# drivers sized and of twins and repeaters made.
proc repair_clock_wires {trunk_nets limit data_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeaters 0
  set sized 0
  foreach net $trunk_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    set over {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin]} {
        error "clock wire: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "clock wire: no slew at [get_full_name $pin]"
      }
      lassign [$inst getLocation] x y
      lappend loads [list $iterm $x $y]
      if {$slew > $limit} {
        lappend over [list $iterm $x $y]
      }
      set worst [expr {max($worst, $slew)}]
    }
    if {![llength $over]} {
      continue
    }
    set driver_master [[$driver getInst] getMaster]
    set larger [larger_clock_driver $net [$driver getInst] $data_limit]
    if {$larger ne ""} {
      puts [format "clock wire: %s, %d of %d loads over %.0f ps, worst %.1f ps: driver %s from %s to %s, worst %.1f ps" \
        [$net getName] [llength $over] [llength $loads] $limit $worst [[$driver getInst] getName] \
        [$driver_master getName] [lindex $larger 0] [lindex $larger 1]]
      incr sized
      continue
    }
    set centre_x 0
    set centre_y 0
    foreach load $over {
      incr centre_x [lindex $load 1]
      incr centre_y [lindex $load 2]
    }
    set centre_x [expr {$centre_x / [llength $over]}]
    set centre_y [expr {$centre_y / [llength $over]}]
    set taken {}
    foreach load $loads {
      lassign $load iterm x y
      set to_centre [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {[lsearch -exact -index 0 $over $iterm] >= 0 || $to_centre < $to_driver} {
        lappend taken $iterm
      }
    }
    set x [expr {($driver_x + $centre_x) / 2}]
    set y [expr {($driver_y + $centre_y) / 2}]
    set master [[$driver getInst] getMaster]
    if {[lsearch -exact $::clock_buffer_sizes [$master getName]] < [lsearch -exact $::clock_buffer_sizes BUFx12f_ASAP7_75t_L]} {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    }
    # A buffer driver fed from a clock net without a port gets a twin: a
    # buffer of its size on its own input net, which takes the loads. A
    # repeater takes them behind one more stage.
    set driver_inst [$driver getInst]
    set driver_input [$driver_inst findITerm A]
    set twin 0
    if {[lsearch -exact $::clock_buffer_sizes [[$driver_inst getMaster] getName]] >= 0 && $driver_input ne "NULL"} {
      set input_net [$driver_input getNet]
      if {$input_net ne "NULL" && [llength [$input_net getBTerms]] == 0} {
        set twin 1
      }
    }
    if {$twin} {
      set name [unused_clock_name $block "[$driver_inst getName]_twin"]
      set repeater [odb::dbInst_create $block $master $name]
      set repeater_net [odb::dbNet_create $block ${name}_net]
      $repeater_net setSigType CLOCK
      [$repeater findITerm A] connect $input_net
      [$repeater findITerm Y] connect $repeater_net
    } else {
      set name [unused_clock_name $block "[$driver_inst getName]_repeater"]
      set repeater [odb::dbInst_create $block $master $name]
      set repeater_net [odb::dbNet_create $block ${name}_net]
      $repeater_net setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeater_net
    }
    foreach iterm $taken {
      $iterm disconnect
      $iterm connect $repeater_net
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set net_name [$net getName]
    # A driver whose twin took every load stands where the twin stands now
    if {$twin && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "clock wire: [$driver_inst getName] has no load left; removed, its twin drives the loads"
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
    }
    puts [format "clock wire: %s, %d of %d loads (%d over %.0f ps, worst %.1f ps) behind %s %s (%s) at (%.1f, %.1f) um" \
      $net_name [llength $taken] [llength $loads] [llength $over] $limit $worst [expr {$twin ? "twin" : "repeater"}] $name [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr repeaters
  }
  global_connect
  return [list $sized $repeaters]
}
