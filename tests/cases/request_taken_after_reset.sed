# Bad design for +test=apb_reset_sweep: after a core reset the core takes a request that it finds already high
/if (logic_reset) begin/{n;s/request_low_seen <= 1'b0;/request_low_seen <= 1'b1;/}
