# Liberty views read back: sta -exit scripts/check_liberty.tcl with VIEWS and CORNERS set
# Each must parse, hold the cell gauge_drt, and have exactly the abstract LEF's pins.
set views $::env(VIEWS)

# Pins of the abstract, supply pins too
set stream [open $views/gauge_drt.lef]
set abstract [read $stream]
close $stream
set lef_pins {}
foreach {match name} [regexp -all -line -inline {^\s*PIN (\S+)$} $abstract] {
  dict set lef_pins $name 1
}
if {![dict size $lef_pins]} {
  error "$views/gauge_drt.lef has no pin"
}

set faults 0
foreach corner $::env(CORNERS) {
  set path $views/gauge_drt.$corner.lib
  read_liberty $path
  set library gauge_drt_$corner
  set cell [get_lib_cells -quiet $library/gauge_drt]
  if {![llength $cell]} {
    puts "LIBERTY FAIL: $path has no cell gauge_drt in a library $library"
    incr faults
    continue
  }

  # Bus pins come with their bits; only the bits are compared.
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {![regexp {\[} $name] && [llength [get_lib_pins -quiet $library/gauge_drt/$name\[*\]]]} {
      continue
    }
    dict set lib_pins $name 1
  }
  set missing [lmap name [dict keys $lef_pins] {expr {[dict exists $lib_pins $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $lib_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
  if {[llength $missing]} {
    puts "LIBERTY FAIL: $path lacks [llength $missing] of the abstract's pins: [lrange $missing 0 4]"
    incr faults
  }
  if {[llength $extra]} {
    puts "LIBERTY FAIL: $path has [llength $extra] pins that the abstract lacks: [lrange $extra 0 4]"
    incr faults
  }
  if {[llength $missing] || [llength $extra]} {
    continue
  }
  puts "$path: gauge_drt with [dict size $lib_pins] pins, as the abstract"
}
if {$faults} {
  exit 1
}
