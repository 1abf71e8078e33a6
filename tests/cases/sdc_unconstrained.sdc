# Bad input for flow/check_constraints.tcl: the functional constraints without the APB clock
source constraints/gauge_drt.func.sdc
delete_clock [get_clocks pclk]
