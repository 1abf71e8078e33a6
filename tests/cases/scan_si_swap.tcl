# Bad input for scripts/scan_shift_check.sh: the 500th flops of chains 0 and 1 swap their scan inputs
# Both chains keep 1004 flops, but each now ends on the other's tail.
read_db $::env(SCAN_SOURCE)
set block [ord::get_db_block]
set place 500

# Flops from the listing
# Names keep the database's escaped brackets, so lines are split, not read as lists.
set flops {}
set listing [open $::env(SCAN_CHAINS)]
while {[gets $listing line] >= 0} {
  set fields [split $line " "]
  if {[lindex $fields 0] in {0 1}} {
    lappend flops [$block findInst [lindex $fields [expr {3 + $place}]]]
  }
}
close $listing
if {[llength $flops] != 2 || "NULL" in $flops} {
  error "the 500th flops of chains 0 and 1 are not in the database"
}

# Swap
lassign $flops first second
set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
puts "scan_si_swap: [$first getName] and [$second getName] swapped their scan inputs"

write_db $::env(SCAN_BAD_DATABASE)
