# Bad input for scripts/clock_layers.tcl: the clock root net gets 20 um of M3
# wire from its driver, far beyond pin access
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [[$block findBTerm clk] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  error "clock root net [$net getName] is not routed"
}

set box [[$block findBTerm clk] getBBox]
set x [expr {[$box xMax] + 30000}]
set y [$box yMin]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20000}]
$encoder end
write_db $::env(FAULT_DB)
