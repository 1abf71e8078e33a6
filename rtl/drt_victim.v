// Victim choice for a write that misses, and the sixteen socket counters.
// The lowest invalid way with correct parity wins; otherwise, when the
// requesting socket's counter has its top bit set and the socket owns a way of
// the set, the pseudo-LRU way among its own ways, else among all eight. All
// three candidates are computed in parallel and selected at the end. Counter
// updates are written one edge after S4, so the read in S4 bypasses the one
// pending update.
module drt_victim (
    input  wire       clk,
    input  wire       logic_reset,
    input  wire       scan_en,

    input  wire [3:0] socket,
    input  wire [7:0] invalid,
    input  wire [7:0] owned,
    input  wire [6:0] plru_row,
    input  wire       count_enable,
    input  wire       count_up,

    output wire [7:0] victim
);

    // Socket counters
    reg  [2:0]  pending_count;
    reg  [3:0]  pending_socket;
    reg         pending_valid;
    reg  [47:0] counters;
    wire        bank_clk;

    drt_clkgate u_bank_gate (
        .clk         (clk),
        .enable      (pending_valid | logic_reset),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    integer c;

    always @(posedge bank_clk) begin
        for (c = 0; c < 16; c = c + 1) begin
            if (logic_reset) begin
                counters[c * 3 +: 3] <= 3'd3;
            end else if (pending_socket == c[3:0]) begin
                counters[c * 3 +: 3] <= pending_count;
            end
        end
    end

    // Counter read with bypass (S4)
    wire [2:0] stored_count = counters[socket * 3 +: 3];
    wire       count_bypass = pending_valid & (pending_socket == socket);
    wire [2:0] count = count_bypass ? pending_count : stored_count;

    wire [2:0] count_increment = (count == 3'd7) ? 3'd7 : count + 3'd1;
    wire [2:0] count_decrement = (count == 3'd0) ? 3'd0 : count - 3'd1;

    always @(posedge clk) begin
        if (logic_reset) begin
            pending_valid <= 1'b0;
            pending_socket <= 4'd0;
            pending_count <= 3'd0;
        end else begin
            pending_valid <= count_enable;
            pending_socket <= socket;
            pending_count <= count_up ? count_increment : count_decrement;
        end
    end

    // Lowest invalid way
    wire [7:0] invalid_lower = {invalid[6:0], 1'b0} | {invalid[5:0], 2'b0} | {invalid[4:0], 3'b0} | {invalid[3:0], 4'b0}
                             | {invalid[2:0], 5'b0} | {invalid[1:0], 6'b0} | {invalid[0], 7'b0};
    wire [7:0] first_invalid = invalid & ~invalid_lower;

    // Search mask
    wire       use_owned = count[2] & (|owned);
    wire [7:0] mask = use_owned ? owned : 8'hff;

    // Masked tree search
    wire       high_half = plru_row[0] ? (|mask[7:4]) : ~(|mask[3:0]);
    wire       low_pair = plru_row[1] ? (|mask[3:2]) : ~(|mask[1:0]);
    wire       high_pair = plru_row[2] ? (|mask[7:6]) : ~(|mask[5:4]);
    wire [3:0] odd_way;
    wire [7:0] search_way;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pair
            assign odd_way[p] = plru_row[3 + p] ? mask[2 * p + 1] : ~mask[2 * p];
        end
    endgenerate

    wire       pair_select = high_half ? high_pair : low_pair;
    wire [1:0] pair = {high_half, pair_select};
    wire       way_select = odd_way[pair];

    assign search_way = 8'd1 << {pair, way_select};

    // Victim
    assign victim = (|invalid) ? first_invalid : search_way;

endmodule
