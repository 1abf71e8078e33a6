# Bad input for flow/check_constraints.tcl: a delay on a port that does not exist
source constraints/gauge_drt.func.sdc
set_input_delay -clock clk -max 100 [get_ports req_length]
