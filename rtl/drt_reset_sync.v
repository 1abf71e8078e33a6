// Three-flop reset synchronizer. The reset port is asynchronous, but every
// flop of the domain, these included, takes its reset synchronously, so the
// clock must run while the reset is held. Stage two goes to the port ready
// flops, stage three to the rest of the domain, one cycle later.
module drt_reset_sync (
    input  wire clk,
    input  wire reset_n_async,
    output wire ready_reset,
    output wire logic_reset
);

    reg [2:0] stage;

    always @(posedge clk) begin
        stage[0] <= ~reset_n_async;
        stage[1] <= stage[0];
        stage[2] <= stage[1];
    end

    assign ready_reset = stage[1];
    assign logic_reset = stage[2];

endmodule
