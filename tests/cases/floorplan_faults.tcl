# Bad inputs for scripts/check_floorplan.tcl, one per FAULT: orientation, pin_side, keep_out, chain, utilization
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  orientation {
    # a tag macro turned to R0, its pins away from the channel
    set tag [$block findInst u_way_0/u_tag_ram/u_ram]
    $tag setPlacementStatus PLACED
    $tag setOrient R0
    $tag setPlacementStatus LOCKED
  }
  pin_side {
    # req_valid moved to the north edge
    set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    set top [[$block getDieArea] yMax]
    odb::dbBox_create $pin $layer 70000 [expr {$top - 200}] 70024 $top
  }
  keep_out {
    # a row of 40 sites laid into way 0's pin channel
    set vec [[$block findInst u_way_0/u_vec_ram/u_ram] getBBox]
    set site [[lindex [$block getRows] 0] getSite]
    odb::dbRow_create $block channel_row $site [expr {[$vec xMin] - 4000}] [expr {[$vec yMin] + 10260}] \
      R0 HORIZONTAL 40 [$site getWidth]
  }
  chain {
    # the second flop of chain 0 takes its scan input from scan_in[1]
    set first [lindex [[[$block findBTerm {scan_in[0]}] getNet] getITerms] 0]
    set second ""
    foreach iterm [[[[$first getInst] findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set second $iterm
      }
    }
    $second disconnect
    $second connect [[$block findBTerm {scan_in[1]}] getNet]
  }
  utilization {
    # 4,000 um2 of decoupling cells piled into the corner square
    set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
    set area [expr {[$decap getWidth] * [$decap getHeight] / 1.0e6}]
    for {set i 0} {$i < int(4000 / $area)} {incr i} {
      set inst [odb::dbInst_create $block $decap "extra_decap_$i"]
      $inst setLocation 20000 20000
      $inst setPlacementStatus PLACED
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_DB)
