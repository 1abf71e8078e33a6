# Routing layers: signals on M2 to M7 (M1 only inside cells), M8 and M9 for power
set_routing_layers -signal M2-M7 -clock M2-M7
