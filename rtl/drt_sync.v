// Two-flop synchronizer for a level signal from another clock domain
module drt_sync (
    input  wire clk,
    input  wire async_in,
    output wire sync_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= async_in;
        second_stage <= first_stage;
    end

    assign sync_out = second_stage;

endmodule
