# Bench-only edit of rtl/gauge_drt.v for tb/run_crossing_delays.sh: the three crossing paths get transport
# delays in ns, set by +request_delay_ns=, +reset_level_delay_ns= and +ack_delay_ns= (default 0). Only the
# synchronizer inputs take the delayed copies: u_regs's apb_request, u_apb's core_in_reset and u_apb's core_ack.
# Verilator 5.046 does not keep every edge through "y <= #(d) x" (the process waits out the delay and misses the
# changes made meanwhile), and it never runs "always @(x)" with a fork inside. So an "always begin @(x); ..." block
# starts one process per change, which keeps the new value, waits the delay and then assigns the value.
/^    drt_apb u_apb (/i\
    // Bench only: transport delays on the three crossing paths\
    real request_delay_ns = 0.0;\
    real reset_level_delay_ns = 0.0;\
    real ack_delay_ns = 0.0;\
    reg  apb_request_delayed = 1'b0;\
    reg  logic_reset_delayed = 1'b0;\
    reg  core_ack_delayed = 1'b0;\
\
    initial begin\
        if (!$value$plusargs("request_delay_ns=%f", request_delay_ns)) request_delay_ns = 0.0;\
        if (!$value$plusargs("reset_level_delay_ns=%f", reset_level_delay_ns)) reset_level_delay_ns = 0.0;\
        if (!$value$plusargs("ack_delay_ns=%f", ack_delay_ns)) ack_delay_ns = 0.0;\
    end\
\
    always begin\
        @(apb_request);\
        fork\
            begin : request_delay\
                automatic logic value = apb_request;\
                #(request_delay_ns);\
                apb_request_delayed <= value;\
            end\
        join_none\
    end\
\
    always begin\
        @(logic_reset);\
        fork\
            begin : reset_level_delay\
                automatic logic value = logic_reset;\
                #(reset_level_delay_ns);\
                logic_reset_delayed <= value;\
            end\
        join_none\
    end\
\
    always begin\
        @(core_ack);\
        fork\
            begin : ack_delay\
                automatic logic value = core_ack;\
                #(ack_delay_ns);\
                core_ack_delayed <= value;\
            end\
        join_none\
    end\

/^    drt_apb u_apb (/,/^    );/{
s/^\(        \.core_in_reset *\)(logic_reset)/\1(logic_reset_delayed)/
s/^\(        \.core_ack *\)(core_ack)/\1(core_ack_delayed)/
}
/^    ) u_regs (/,/^    );/s/^\(        \.apb_request *\)(apb_request)/\1(apb_request_delayed)/
