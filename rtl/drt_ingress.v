// Request ingress: req_ready, the accepted request register, the keyed set hash
// and the request pipeline from S1 to S4. req_ready for the transfer at edge j
// is loaded at j-1; it is low after a write accepted at j-3, whose SRAM write
// falls in the cycle in which the request at j would read, when no credit
// would be left for a write, and during holds. In S2 each request is compared
// on region, set and socket with the two requests accepted one and two slots
// before it, which S4 needs for forwarding.
module drt_ingress (
    input  wire        clk,
    input  wire        ready_reset,
    input  wire        logic_reset,

    input  wire        req_valid,
    output reg         req_ready,
    // verilator lint_off UNUSEDSIGNAL
    // Byte offset within the line
    input  wire [45:0] req_addr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [1:0]  req_op,
    input  wire [3:0]  req_socket,
    input  wire [11:0] req_tag,

    input  wire        init_busy,
    input  wire [7:0]  sweep_set,
    input  wire        watermark_hold,
    input  wire        credit_ok_read,
    input  wire        credit_ok_write,
    input  wire [31:0] hash_seed,
    input  wire        lookup_hit,

    output wire        write_take,
    output wire        write_accepted,
    output wire        read_request,
    output wire [33:0] lookup_region,

    output wire [7:0]  west_address,
    output wire [7:0]  south_address,
    output wire [25:0] west_compare_tag,
    output wire [25:0] south_compare_tag,
    output wire [3:0]  west_compare_socket,
    output wire [3:0]  south_compare_socket,

    output reg         s3_valid,
    output reg  [7:0]  s3_index,

    output reg         s4_valid,
    output reg  [1:0]  s4_op,
    output reg  [33:0] s4_region,
    output reg  [5:0]  s4_line,
    output reg  [3:0]  s4_socket,
    output reg  [11:0] s4_tag,
    output reg  [7:0]  s4_index,
    output reg         s4_region_eq1,
    output reg         s4_region_eq2,
    output reg         s4_set_eq1,
    output reg         s4_set_eq2,
    output reg         s4_socket_eq1,
    output reg         s4_socket_eq2,
    output reg         s4_lookup_hit
);

    // Transfer
    wire transfer = req_valid & req_ready;
    assign write_take = transfer & (req_op == 2'b01);

    // Accepted request register (S1)
    reg        s1_valid;
    reg [1:0]  s1_op;
    reg [33:0] s1_region;
    reg [5:0]  s1_line;
    reg [3:0]  s1_socket;
    reg [11:0] s1_tag;

    always @(posedge clk) begin
        if (logic_reset | ~transfer) begin
            s1_valid <= 1'b0;
            s1_op <= 2'd0;
            s1_region <= 34'd0;
            s1_line <= 6'd0;
            s1_socket <= 4'd0;
            s1_tag <= 12'd0;
        end else begin
            s1_valid <= 1'b1;
            s1_op <= req_op;
            s1_region <= req_addr[45:12];
            s1_line <= req_addr[11:6];
            s1_socket <= req_socket;
            s1_tag <= req_tag;
        end
    end

    assign read_request = s1_valid;
    assign write_accepted = s1_valid & (s1_op == 2'b01);

    // Set hash
    wire [7:0] seed_fold = hash_seed[7:0] ^ hash_seed[15:8] ^ hash_seed[23:16] ^ hash_seed[31:24];
    wire [7:0] tag_fold = s1_region[15:8] ^ s1_region[23:16] ^ s1_region[31:24] ^ {6'd0, s1_region[33:32]};
    wire [7:0] s1_index = s1_region[7:0] ^ tag_fold ^ seed_fold;

    // S2
    reg        s2_valid;
    reg [1:0]  s2_op;
    reg [33:0] s2_region;
    reg [5:0]  s2_line;
    reg [3:0]  s2_socket;
    reg [11:0] s2_tag;
    reg [7:0]  s2_index;

    always @(posedge clk) begin
        if (logic_reset) begin
            s2_valid <= 1'b0;
            s2_op <= 2'd0;
            s2_region <= 34'd0;
            s2_line <= 6'd0;
            s2_socket <= 4'd0;
            s2_tag <= 12'd0;
            s2_index <= 8'd0;
        end else begin
            s2_valid <= s1_valid;
            s2_op <= s1_op;
            s2_region <= s1_region;
            s2_line <= s1_line;
            s2_socket <= s1_socket;
            s2_tag <= s1_tag;
            s2_index <= s1_index;
        end
    end

    assign lookup_region = s2_region;

    // req_ready
    wire write_reserved = s2_valid & (s2_op == 2'b01);
    wire credit_ok = write_take ? credit_ok_write : credit_ok_read;

    always @(posedge clk) begin
        if (ready_reset) begin
            req_ready <= 1'b0;
        end else begin
            req_ready <= ~logic_reset & ~init_busy & ~write_reserved & ~watermark_hold & credit_ok;
        end
    end

    // SRAM address and compare registers, one copy per leg
    wire       write_slot = s4_valid & (s4_op == 2'b01);
    wire [7:0] next_address = init_busy ? sweep_set : (write_slot ? s4_index : s1_index);

    drt_leg_registers u_west_leg (
        .clk                 (clk),
        .logic_reset         (logic_reset),
        .next_address        (next_address),
        .next_compare_tag    (s2_region[33:8]),
        .next_compare_socket (s2_socket),
        .address             (west_address),
        .compare_tag         (west_compare_tag),
        .compare_socket      (west_compare_socket)
    );

    drt_leg_registers u_south_leg (
        .clk                 (clk),
        .logic_reset         (logic_reset),
        .next_address        (next_address),
        .next_compare_tag    (s2_region[33:8]),
        .next_compare_socket (s2_socket),
        .address             (south_address),
        .compare_tag         (south_compare_tag),
        .compare_socket      (south_compare_socket)
    );

    // S3
    reg [1:0]  s3_op;
    reg [33:0] s3_region;
    reg [5:0]  s3_line;
    reg [3:0]  s3_socket;
    reg [11:0] s3_tag;
    reg        s3_region_eq1;
    reg        s3_region_eq2;
    reg        s3_set_eq1;
    reg        s3_set_eq2;
    reg        s3_socket_eq1;
    reg        s3_socket_eq2;
    reg        s3_lookup_hit;

    always @(posedge clk) begin
        if (logic_reset) begin
            s3_valid <= 1'b0;
            s3_op <= 2'd0;
            s3_region <= 34'd0;
            s3_line <= 6'd0;
            s3_socket <= 4'd0;
            s3_tag <= 12'd0;
            s3_index <= 8'd0;
            s3_region_eq1 <= 1'b0;
            s3_region_eq2 <= 1'b0;
            s3_set_eq1 <= 1'b0;
            s3_set_eq2 <= 1'b0;
            s3_socket_eq1 <= 1'b0;
            s3_socket_eq2 <= 1'b0;
            s3_lookup_hit <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_op <= s2_op;
            s3_region <= s2_region;
            s3_line <= s2_line;
            s3_socket <= s2_socket;
            s3_tag <= s2_tag;
            s3_index <= s2_index;
            s3_region_eq1 <= (s2_region == s3_region);
            s3_region_eq2 <= (s2_region == s4_region);
            s3_set_eq1 <= (s2_index == s3_index);
            s3_set_eq2 <= (s2_index == s4_index);
            s3_socket_eq1 <= (s2_socket == s3_socket);
            s3_socket_eq2 <= (s2_socket == s4_socket);
            s3_lookup_hit <= lookup_hit;
        end
    end

    // S4
    always @(posedge clk) begin
        if (logic_reset) begin
            s4_valid <= 1'b0;
            s4_op <= 2'd0;
            s4_region <= 34'd0;
            s4_line <= 6'd0;
            s4_socket <= 4'd0;
            s4_tag <= 12'd0;
            s4_index <= 8'd0;
            s4_region_eq1 <= 1'b0;
            s4_region_eq2 <= 1'b0;
            s4_set_eq1 <= 1'b0;
            s4_set_eq2 <= 1'b0;
            s4_socket_eq1 <= 1'b0;
            s4_socket_eq2 <= 1'b0;
            s4_lookup_hit <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s4_op <= s3_op;
            s4_region <= s3_region;
            s4_line <= s3_line;
            s4_socket <= s3_socket;
            s4_tag <= s3_tag;
            s4_index <= s3_index;
            s4_region_eq1 <= s3_region_eq1;
            s4_region_eq2 <= s3_region_eq2;
            s4_set_eq1 <= s3_set_eq1;
            s4_set_eq2 <= s3_set_eq2;
            s4_socket_eq1 <= s3_socket_eq1;
            s4_socket_eq2 <= s3_socket_eq2;
            s4_lookup_hit <= s3_lookup_hit;
        end
    end

endmodule
