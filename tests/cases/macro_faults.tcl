# Bad inputs for flow/check_physical.tcl, one per FAULT: overlap, outside, supply
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tag [$block findInst u_way_1/u_tag_ram/u_ram]
set vec [$block findInst u_way_0/u_vec_ram/u_ram]

switch $::env(FAULT) {
  overlap {
    # way 1's tag macro pushed 2 um west, into way 0's vector macro
    lassign [$tag getLocation] x y
    $tag setPlacementStatus PLACED
    $tag setLocation [expr {$x - 2000}] $y
  }
  outside {
    # way 1's tag macro moved into the notch
    set die [$block getDieArea]
    $tag setPlacementStatus PLACED
    $tag setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 50000}]
  }
  supply {
    [$vec findITerm VDD] disconnect
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_DB)
