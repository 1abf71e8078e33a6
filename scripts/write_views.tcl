# Hand-off views from the final database: abstract LEF, netlists, SDC and SPEF
# CHECK_DB, SDC, WORK and VIEWS set; the slow corner's session as in scripts/corner_session.tcl.
set ::env(CORNER) slow
source scripts/corner_session.tcl
set views $::env(VIEWS)
file mkdir $views

# Abstract
write_abstract_lef $views/gauge_drt.lef

# Netlists
# The logic netlist leaves out fill, decap and taps, which have no model; the
# netlist with supply pins keeps every cell for layout versus schematic.
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $views/gauge_drt.v
write_verilog -include_pwr_gnd $views/gauge_drt.pg.v

# Functional constraints as applied, with the tree's reference pins
write_sdc -no_timestamp $views/gauge_drt.sdc

# Parasitics
if {!$routed_nets} {
  error "no SPEF view: $::env(CHECK_DB) is not routed, and estimates cannot be written as SPEF"
}
write_spef $views/gauge_drt.spef
