# Router markers left on the final routed database:
#   tclsh scripts/check_route_markers.tcl REPORT
# REPORT is the ECO router's last marker report (build/.../10_eco_drc.rpt).
# The check passes only on a report that exists and holds no marker; a
# missing report or a line the reader does not understand fails it.
source flow/markers.tcl
lassign $argv report
if {$report eq "" || ![file exists $report]} {
  puts "ROUTE CHECK FAIL: no router report '$report'"
  exit 1
}
set markers [read_markers $report]
if {[llength $markers]} {
  puts "ROUTE CHECK FAIL: $report holds [llength $markers] router markers"
  foreach names [lrange $markers 0 19] {
    puts "  marker on nets: [expr {[llength $names] ? [join $names { }] : {(no net named)}}]"
  }
  exit 1
}
puts "ROUTE CHECK PASS: $report holds no router marker"
