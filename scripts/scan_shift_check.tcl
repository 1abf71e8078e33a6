# Netlist and master counts for the scan shift simulation
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set folder $::env(SCAN_FOLDER)

# Masters in use
# Cells without a signal pin (taps, fillers, decaps) have no function and
# no model, so the netlist leaves them out.
set physical {}
array set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal
    }
  }
  if {!$signal} {
    if {$name ni $physical} {
      lappend physical $name
    }
    continue
  }
  incr used($name)
}

set listing [open $folder/masters.txt w]
foreach name [lsort [array names used]] {
  puts $listing "$name $used($name)"
}
close $listing

# Netlist
write_verilog -remove_cells $physical $folder/gauge_drt.v
puts "scan_shift_check: [array size used] masters, [llength $physical] physical-only masters left out"
