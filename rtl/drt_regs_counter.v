// One 32-bit event counter behind its own clock gate. The event pulse is
// registered first, so the count moves one edge after the edge at which the
// event takes effect; a clear drops the registered pulse and an event of its
// own cycle, so the clear wins exactly as if nothing were registered.
module drt_regs_counter (
    input  wire        clk,
    input  wire        logic_reset,
    input  wire        scan_en,
    input  wire        count_event,
    input  wire        clear,
    output reg  [31:0] count
);

    // Registered event
    reg event_pending;

    always @(posedge clk) begin
        if (logic_reset) begin
            event_pending <= 1'b0;
        end else begin
            event_pending <= count_event & ~clear;
        end
    end

    // Gated count
    wire counter_clk;

    drt_clkgate u_counter_gate (
        .clk         (clk),
        .enable      (event_pending | clear | logic_reset),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always @(posedge counter_clk) begin
        if (logic_reset) begin
            count <= 32'd0;
        end else if (clear) begin
            count <= 32'd0;
        end else begin
            count <= count + 32'd1;
        end
    end

endmodule
