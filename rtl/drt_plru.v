// Per-set state in flops: the 7-bit pseudo-LRU tree and the poison bit of each
// of the 256 sets, one clock gate per set. S4 hands over the set's state as it
// leaves it; that update waits one cycle in the pending register and is
// written at the following edge, together with the request's SRAM write. The
// row is read in S3 with a bypass from the pending register, so at S4 it
// misses only the update of the request one slot ahead, which S4 takes from
// the pending register itself.
module drt_plru (
    input  wire       clk,
    input  wire       logic_reset,
    input  wire       scan_en,

    input  wire [7:0] read_set,
    output reg  [6:0] row,
    output reg        poison,

    input  wire       update_valid,
    input  wire [7:0] update_set,
    input  wire [6:0] update_row,
    input  wire       update_poison,

    output reg        pending_valid,
    output reg  [6:0] pending_row,
    output reg        pending_poison
);

    // Pending update
    reg [7:0] pending_set;

    always @(posedge clk) begin
        if (logic_reset) begin
            pending_valid <= 1'b0;
            pending_set <= 8'd0;
            pending_row <= 7'd0;
            pending_poison <= 1'b0;
        end else begin
            pending_valid <= update_valid;
            pending_set <= update_set;
            pending_row <= update_row;
            pending_poison <= update_poison;
        end
    end

    // Set state
    wire [255:0]  write_select = {255'd0, pending_valid} << pending_set;
    wire [7:0]    write_data = logic_reset ? 8'd0 : {pending_poison, pending_row};
    wire [2047:0] set_state;

    genvar s;
    generate
        for (s = 0; s < 256; s = s + 1) begin : g_set
            wire      set_clk;
            reg [7:0] state;

            drt_clkgate u_gate (
                .clk         (clk),
                .enable      (write_select[s] | logic_reset),
                .test_enable (scan_en),
                .gated_clk   (set_clk)
            );

            always @(posedge set_clk) begin
                state <= write_data;
            end

            assign set_state[s * 8 +: 8] = state;
        end
    endgenerate

    // Read with bypass (S3)
    wire [7:0] read_state = set_state[read_set * 8 +: 8];
    wire       bypass = pending_valid & (pending_set == read_set);

    always @(posedge clk) begin
        if (logic_reset) begin
            row <= 7'd0;
            poison <= 1'b0;
        end else if (bypass) begin
            row <= pending_row;
            poison <= pending_poison;
        end else begin
            row <= read_state[6:0];
            poison <= read_state[7];
        end
    end

endmodule
