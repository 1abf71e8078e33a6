# ECO swaps onto the routed database: same footprint, so no wire changes
source flow/setup.tcl
read_db $::env(BUILD)/9_drt.odb

set block [ord::get_db_block]
set swap_file [open $::env(BUILD)/10_eco_swaps.txt]
set swaps 0
foreach line [split [read $swap_file] \n] {
  if {$line eq ""} {
    continue
  }
  # Names hold backslashes, so the line is split, not read as a Tcl list.
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot apply '$line'"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster $master
    incr swaps
  }
}
close $swap_file
puts "eco: $swaps masters swapped"

write_db $::env(BUILD)/10_eco.odb
