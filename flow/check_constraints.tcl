# Flow check: every SDC name matches an object and every endpoint is
# constrained; exits 1 on a fault. The SDC is read as sign-off reads it.
source flow/setup.tcl
read_db $::env(CHECK_DB)
source $platform/setRC.tcl

utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_messages [utl::teeStringEnd]

set faults 0
foreach line [split $sdc_messages \n] {
  if {[regexp {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $line]} {
    puts "FAULT: $::env(CHECK_SDC) matches nothing: $line"
    incr faults
  }
}

# check_setup lists unconstrained endpoints, unclocked registers, loops and
# clock faults; it prints nothing when all is well. It runs in the functional
# mode only: with scan_en held at 1 in shift, OpenSTA passes no clock edge
# through the ICG cells, so every gated flop would read as unconstrained.
if {$::env(CHECK_SETUP)} {
  utl::teeStringBegin
  check_setup -verbose
  set setup_messages [string trim [utl::teeStringEnd]]

  # An asynchronous input bounded by set_max_delay has no input delay and
  # ends on an unclocked first stage; sign-off takes it as constrained, so a
  # listed port or pin passes here only when such a bounded path reaches it.
  set section ""
  foreach line [split $setup_messages \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || [string match {\[*} $name]} {
      continue
    }
    set bounded 0
    set paths {}
    if {$section in {"input port missing set_input_delay" "input ports missing set_input_delay"}} {
      set paths [find_timing_paths -from [get_ports $name] -path_delay max]
      set bounded [expr {[llength $paths] > 0}]
    } elseif {$section in {"unconstrained endpoint" "unconstrained endpoints"}} {
      set paths [find_timing_paths -to [get_pins $name] -path_delay max]
      set bounded [expr {[llength $paths] > 0}]
    }
    foreach path $paths {
      if {![string is double -strict [$path slack]]} {
        set bounded 0
      }
    }
    if {$bounded} {
      puts "check_setup: $name ($section) is bounded by set_max_delay"
    } else {
      puts "FAULT: check_setup: $section: $name"
      incr faults
    }
  }
}

if {$faults} {
  puts "check_constraints: $faults faults with $::env(CHECK_SDC) on $::env(CHECK_DB)"
  exit 1
}
puts "check_constraints: $::env(CHECK_SDC) on $::env(CHECK_DB) is clean"
