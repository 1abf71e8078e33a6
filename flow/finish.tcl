# Fill and the final database
source flow/setup.tcl
read_db $::env(BUILD)/10_eco.odb

# The routing aid along the notch's edges comes off (flow/notch_edges.tcl)
source flow/notch_edges.tcl
remove_notch_edge_obstructions [ord::get_db_block]

# Decap first, where the gaps allow, then plain fillers, in every Vt
# flavour, since a gap takes the implant of the cells beside it
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Nets named like an instance
# A Verilog netlist cannot hold a net named like an instance. The repair
# stage's scan enable tree now names its nets apart at the source
# (flow/repair_timing.tcl); any such net left gets a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from their instances"

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
