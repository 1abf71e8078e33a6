# gauge_drt, functional mode (ps, fF)

# Grade fragment, written by scripts/derive_grade.tcl into build/grade. A flow stage that
# reads this file away from the project root names the root in GAUGE_ROOT.
if {[info exists ::env(GAUGE_ROOT)]} {
    set gauge_root $::env(GAUGE_ROOT)
} elseif {[file exists build/grade/grade.tcl]} {
    set gauge_root [pwd]
} else {
    set gauge_root [file dirname [file dirname [file normalize [info script]]]]
}
set grade_fragment [file join $gauge_root build grade grade.tcl]
if {![file exists $grade_fragment]} {
    error "no grade fragment at $grade_fragment: run 'tclsh scripts/derive_grade.tcl build/grade/grade.tcl' in the project root"
}
source $grade_fragment

# Clocks
set clk_period 1111
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
if {![info exists ::env(GAUGE_SCAN_EN_FREE)] || $::env(GAUGE_SCAN_EN_FREE) != 1} {
    # Functional mode holds scan_en low. The flow sets GAUGE_SCAN_EN_FREE to 1 and leaves it
    # free, so that placement and repair also close the shift paths, at the faster clock.
    set_case_analysis 0 [get_ports scan_en]
}

# Environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition $::grade_max_transition_data [current_design]
set_max_transition -clock_path $::grade_max_transition_clock [all_clocks]
grade_apply_derates [grade_role]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Request and prediction
set request_inputs [get_ports {req_valid req_addr req_op req_socket req_tag}]
set request_outputs [get_ports {req_ready pred_valid pred_clean pred_tag}]
set_input_delay {*}$core -max 500 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 500 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# Probe and release
set probe_inputs [get_ports {prb_valid prb_region prb_id rls_ready}]
set probe_outputs [get_ports {prb_ready rls_valid rls_id}]
set_input_delay {*}$core -max 445 $probe_inputs
set_input_delay {*}$core -min 0 $probe_inputs
set_output_delay {*}$core -max 445 $probe_outputs
set_output_delay {*}$core -min 0 $probe_outputs

# Writeback
set_input_delay {*}$core -max 610 [get_ports wb_ready]
set_input_delay {*}$core -min 0 [get_ports wb_ready]
set_output_delay {*}$core -max 610 [get_ports {wb_valid wb_addr}]
set_output_delay {*}$core -min 0 [get_ports {wb_valid wb_addr}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan: half of the period of each chain's clock. A chain of pclk flops is found by its
# first or last flop; an unstitched port counts as clk's.
set pclk_registers {}
foreach register [all_registers -cells -clock pclk] {
    lappend pclk_registers [get_full_name $register]
}
set clk_scan_ports {}
set pclk_scan_ports {}
foreach port [get_ports {scan_in scan_out}] {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -flat -only_cells]
    } else {
        set ends [get_fanin -to $port -flat -only_cells]
    }
    set clock clk
    foreach end $ends {
        if {[get_full_name $end] in $pclk_registers} {
            set clock pclk
        }
    }
    lappend ${clock}_scan_ports $port
}
set_input_delay {*}$core -max [expr {$clk_period / 2.0}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
foreach clock {clk pclk} {
    set outside [expr {$clock eq "clk" ? $core : $apb}]
    set half_period [expr {[set ${clock}_period] / 2.0}]
    foreach port [set ${clock}_scan_ports] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$outside -max $half_period $port
            set_input_delay {*}$outside -min 0 $port
        } else {
            set_output_delay {*}$outside -max $half_period $port
            set_output_delay {*}$outside -min 0 $port
        }
    }
}

# Resets
# rst_n and presetn are asynchronous and reach only the first flop of their reset
# synchronizers. One core period bounds that wire; a hold check has no meaning there.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB and core crossing
# APB to core: the request level goes into a clk synchronizer, and the address, data and
# write held with it are read only after the synchronized request, two clk cycles later.
# One core period bounds them all; a hold check has no meaning between the clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core to APB: the acknowledge and the core's reset state go into pclk synchronizers, and
# the read data and error held with the acknowledge are read only after it is synchronized.
# Bounded alike. Each crossing is bounded alone: no decision of either side depends on the
# sum of two crossing delays (rtl/drt_apb.v gives up an access in flight only on two reset
# samples in a row, the first taken at the pclk edge at which the request rose).
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
