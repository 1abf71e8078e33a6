# Extraction of routed wires, set up as sign-off extracts them
#
# OpenRCX takes wire resistance and capacitance from the platform's pattern
# rules, but the resistance of a via from the cut layer of the technology
# database, which the technology LEF leaves at zero. Sign-off sets each cut
# layer's resistance before it extracts; without it, the flow's extraction
# of route-2 gave +93.0 ps of setup at SS where sign-off gave -75.9 ps, the
# difference lying on long paths through the via stacks up to M6 and M7.
# The resistances per cut, in ohms, are the platform's own via figures
# (set_layer_rc -via in its setRC.tcl, there in kilohms); V9 takes V8's.
set ::extract_cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set ::extract_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::extract_cut_ohms {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "extract: no cut layer $layer in the technology"
    }
    $cut setResistance $ohms
  }
}

# Nets named like an instance
# A SPEF names pins as instance:pin and nets by name, so a reader takes the
# nodes of a net named like an instance for the instance's pins and drops
# them (STA-1652). The repair stage's scan enable tree named each buffer and
# its output net alike until its nets took the suffix _net at the source
# (flow/repair_timing.tcl); any such net left gets the suffix here, by the
# same rule in every session, so a SPEF written in one reads back in another.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}

# Extract the routed wires of the database in this session. Extraction
# drops the router's patches, so a database that is to be kept is written
# before this is called.
proc extract_routed {} {
  puts "extract: [rename_clashing_nets] nets renamed apart from their instances"
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extract_rules
}

# Extract and write a SPEF, for a later session to read with read_spef
proc extract_routed_to {spef_file} {
  extract_routed
  write_spef $spef_file
}
