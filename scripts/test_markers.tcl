# Test of flow/markers.tcl: tclsh scripts/test_markers.tcl REPORT EXPECTED
# EXPECTED is the markers' net lists, one marker a line, as read_markers
# returns them; the test fails when they differ or the reader stops.
source flow/markers.tcl
lassign $argv report expected
set markers [read_markers $report]
set stream [open $expected]
set want [split [string trimright [read $stream] "\n"] "\n"]
close $stream
if {$markers ne $want} {
  puts "markers of $report: $markers"
  puts "expected: $want"
  error "marker reader: $report read wrongly"
}
puts "marker reader: $report gives [llength $markers] markers as expected"
