# Bad input for scripts/check_floorplan.tcl: signal routing allowed up to M9
set_routing_layers -signal M2-M9 -clock M2-M7
