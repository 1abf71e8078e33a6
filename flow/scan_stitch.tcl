# Scan chains by clock gate and location, after global placement
# Eight chains, scan_in[i] to scan_out[i]. Flops of clk and pclk never share
# a chain. Each domain's flops are taken clock gate by clock gate (below),
# each gate's flops along a serpentine over the die (east-west stripes of
# 10 um, alternating direction), and cut into equal runs. QN feeds the next
# SI, so every chain inverts at each flop. The test bench reads the order
# from scan_chains.txt beside the database.
set chain_count 8
set stripe 10.0

set block [ord::get_db_block]
set tie_net [$block findNet scan_in_tie]

proc instance_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [[sta::sta_to_db_inst $object] getName]
  }
  return $names
}

# Flops of each domain
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
    set clocks_of([$inst getName]) 0
  }
}
# The clock gates are registers to the timer too; only scan flops are kept.
set domains {}
foreach clock {clk pclk} {
  set flops {}
  foreach name [instance_names [all_registers -clock [get_clocks $clock] -cells]] {
    if {[info exists clocks_of($name)]} {
      lappend flops $name
      incr clocks_of($name)
    }
  }
  dict set domains $clock $flops
}
foreach name $scan_flops {
  if {$clocks_of($name) != 1} {
    error "scan flop $name is clocked by $clocks_of($name) of clk and pclk"
  }
}

# Chains per domain, in proportion to its flops, at least one each
set clk_flops [llength [dict get $domains clk]]
set pclk_flops [llength [dict get $domains pclk]]
set pclk_chains [expr {max(1, round($chain_count * double($pclk_flops) / ($clk_flops + $pclk_flops)))}]
set chains_of [dict create clk [expr {$chain_count - $pclk_chains}] pclk $pclk_chains]

proc serpentine_key {name} {
  global block stripe
  set location [[$block findInst $name] getLocation]
  set x [expr {[lindex $location 0] / 1000.0}]
  set y [expr {[lindex $location 1] / 1000.0}]
  set band [expr {int($y / $stripe)}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

proc compare_serpentine {a b} {
  lassign $a band_a along_a
  lassign $b band_b along_b
  if {$band_a != $band_b} {
    return [expr {$band_a < $band_b ? -1 : 1}]
  }
  return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b ? 1 : 0)}]
}

# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable in the capture cycle, nor on a flop that drives a port.
# Instance names keep the netlist's escaped brackets (stage\[0\]).
proc unfit_chain_end {name} {
  global block
  if {[regexp {(^|/)(first_stage|stage(_reg)?\\?\[0\\?\])[^/]*$} $name]} {
    return 1
  }
  set net [[[$block findInst $name] findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]]}]
}

# Flops behind one clock gate share a branch of the tree; branches of
# different gates are balanced only coarsely, so a shift path between two
# of them needs hold delay. On route-8, stitched by location alone, 3,960
# of the 5,208 shift paths between flops of different gates (or a gate and
# the root) had under 10 ps of hold slack at FF on the tree, against 43 of
# the 2,450 within one gate or the root (runs/route-8.rst). Each domain's
# flops are therefore taken gate by gate: the groups (one per clock net
# ahead of the tree) in the serpentine order of their centres, and each
# group's flops in serpentine order.
proc clock_group {name} {
  global block
  return [[[[$block findInst $name] findITerm CLK] getNet] getName]
}

set chains {}
foreach clock {clk pclk} {
  set members [dict create]
  foreach name [dict get $domains $clock] {
    dict lappend members [clock_group $name] $name
  }
  set keyed_groups {}
  dict for {group names} $members {
    set x 0.0
    set y 0.0
    foreach name $names {
      lassign [[$block findInst $name] getLocation] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    set count [llength $names]
    set cx [expr {$x / $count / 1000.0}]
    set cy [expr {$y / $count / 1000.0}]
    set band [expr {int($cy / $stripe)}]
    lappend keyed_groups [list [list $band [expr {$band % 2 ? -$cx : $cx}]] $group]
  }
  set ordered {}
  foreach group_entry [lsort -command compare_serpentine -index 0 $keyed_groups] {
    set keyed {}
    foreach name [dict get $members [lindex $group_entry 1]] {
      lappend keyed [list [serpentine_key $name] $name]
    }
    foreach entry [lsort -command compare_serpentine -index 0 $keyed] {
      lappend ordered [lindex $entry 1]
    }
  }
  puts "scan: $clock flops in [dict size $members] clock groups"
  set count [dict get $chains_of $clock]
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [unfit_chain_end [lindex $chain $end]]} {
      incr end -1
    }
    if {[unfit_chain_end [lindex $chain $end]]} {
      error "no flop of a $clock chain can end it"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    lappend chains [list $clock $chain]
  }
}

# Scan ports
# scan_out[i] leaves the RTL tied low through a buffer; that driver is
# removed before the chain's last QN takes the port.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc remove_unloaded_driver {inst} {
  global block
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach name $inputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded_driver [$iterm getInst]
      }
    }
  }
}

proc qn_net {name} {
  global block
  set iterm [[$block findInst $name] findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch
set listing [open $::env(BUILD)/scan_chains.txt w]
puts $listing "# Generated by flow/scan_stitch.tcl: chain, clock, length, then scan_in, each flop (SI to QN, inverting) and scan_out"
for {set i 0} {$i < $chain_count} {incr i} {
  lassign [lindex $chains $i] clock chain
  set previous [port_net "scan_in\[$i\]"]
  foreach name $chain {
    set si [[$block findInst $name] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [qn_net $name]
  }

  set out_net [port_net "scan_out\[$i\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded_driver $driver
    }
  }
  foreach iterm [$out_net getITerms] {
    error "scan_out\[$i\] still drives [[$iterm getInst] getName]"
  }
  set last [[$block findInst [lindex $chain end]] findITerm QN]
  set last_net [$last getNet]
  $last disconnect
  $last connect $out_net
  if {$last_net ne "NULL"} {
    foreach iterm [$last_net getITerms] {
      $iterm disconnect
      $iterm connect $out_net
    }
    odb::dbNet_destroy $last_net
  }
  puts $listing "$i $clock [llength $chain] scan_in\[$i\] [join $chain { }] scan_out\[$i\]"
  puts "scan: chain $i on $clock, [llength $chain] flops"
}
close $listing

if {[llength [$tie_net getITerms]] != 1} {
  error "scan inputs left tied after stitching"
}
odb::dbInst_destroy [$block findInst scan_in_tie]
odb::dbNet_destroy $tie_net
