# Markers of the detailed router's report (detailed_route -output_drc): one
# list of net names for each marker, from the net: entries of its srcs line.
# Plain Tcl, so that tests can read a report without a database. A line
# that is not understood is an error, never a skipped marker.
proc read_markers {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set markers {}
  set current ""
  set open 0
  foreach line $lines {
    if {[regexp {^\s*violation type:} $line]} {
      if {$open} {
        lappend markers $current
      }
      set current {}
      set open 1
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {!$open} {
        error "markers: srcs line before any violation in $path: $line"
      }
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend current $name
      }
      continue
    }
    if {[regexp {^\s*(bbox = |comment:|congestion information:)} $line] || [string trim $line] eq ""} {
      continue
    }
    error "markers: line not understood in $path: $line"
  }
  if {$open} {
    lappend markers $current
  }
  return $markers
}
