// Registers and event counters of the core domain, reached from the APB side
// by a four-phase handshake. A request seen high is captured with its held
// address and data, performed in the next cycle, and answered by an
// acknowledge that stays high until the request falls. After a core reset, a
// request that is already high is answered with an error and not performed.
module drt_regs #(
    parameter CQ_DEPTH = 16
) (
    input  wire        clk,
    input  wire        logic_reset,
    input  wire        scan_en,
    input  wire        apb_request,
    input  wire        apb_request_write,
    input  wire [9:0]  apb_request_address,
    input  wire [31:0] apb_request_wdata,
    input  wire        write_accept,
    input  wire        init_busy,
    input  wire [4:0]  occupancy,
    input  wire        inject_done,
    input  wire        event_read,
    input  wire        event_pred_clean,
    input  wire        event_write,
    input  wire        event_new_bit,
    input  wire        event_allocation,
    input  wire        event_eviction,
    input  wire        event_writeback,
    input  wire        event_probe_held,
    input  wire        event_parity_error,
    output reg         core_ack,
    output reg         core_ack_error,
    output reg  [31:0] core_rdata,
    output reg         predict_enable,
    output reg         clean_enable,
    output reg         inject,
    output reg  [31:0] hash_seed,
    output reg         watermark_hold
);

    localparam [9:0] ADDRESS_CTRL = 10'd0;
    localparam [9:0] ADDRESS_STATUS = 10'd1;
    localparam [9:0] ADDRESS_HASH_SEED = 10'd2;
    localparam [9:0] ADDRESS_WATERMARK = 10'd3;
    localparam [9:0] ADDRESS_FIRST_COUNTER = 10'd4;
    localparam [9:0] ADDRESS_LAST_COUNTER = 10'd12;
    localparam COUNTERS = 9;
    localparam integer WATERMARK_LOW_RESET = CQ_DEPTH - 1;
    localparam integer WATERMARK_HIGH_RESET = CQ_DEPTH;

    // Request crossing
    wire request_seen;

    drt_sync u_request_sync (
        .clk      (clk),
        .async_in (apb_request),
        .sync_out (request_seen)
    );

    // Handshake
    reg access_pending;
    reg request_low_seen;
    reg access_write;
    reg [9:0] access_address;
    reg [31:0] access_wdata;

    wire access_start = request_seen & ~core_ack & ~access_pending & ~logic_reset;
    wire access_capture = access_start & request_low_seen;
    wire access_refuse = access_start & ~request_low_seen;

    // The first two request_seen values after a core reset were sampled before
    // it ended, so they cannot show that the request has fallen since.
    reg [1:0] reset_settle_count;

    always @(posedge clk) begin
        if (logic_reset) begin
            reset_settle_count <= 2'd2;
        end else if (reset_settle_count != 2'd0) begin
            reset_settle_count <= reset_settle_count - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (logic_reset) begin
            request_low_seen <= 1'b0;
        end else if (~request_seen & (reset_settle_count == 2'd0)) begin
            request_low_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (logic_reset) begin
            access_pending <= 1'b0;
        end else begin
            access_pending <= access_capture;
        end
    end

    always @(posedge clk) begin
        if (logic_reset) begin
            access_write <= 1'b0;
            access_address <= 10'd0;
            access_wdata <= 32'd0;
        end else if (access_capture) begin
            access_write <= apb_request_write;
            access_address <= apb_request_address;
            access_wdata <= apb_request_wdata;
        end
    end

    // Decode
    wire register_write = access_pending & access_write;
    wire ctrl_write = register_write & (access_address == ADDRESS_CTRL);
    wire status_write = register_write & (access_address == ADDRESS_STATUS);
    wire seed_selected = access_address == ADDRESS_HASH_SEED;
    wire watermark_write = register_write & (access_address == ADDRESS_WATERMARK);
    wire address_mapped = access_address <= ADDRESS_LAST_COUNTER;
    reg seed_locked;
    wire seed_write = register_write & seed_selected & ~seed_locked;
    wire seed_refused = access_write & seed_selected & seed_locked;
    wire access_error = ~address_mapped | seed_refused;

    // Control
    always @(posedge clk) begin
        if (logic_reset) begin
            predict_enable <= 1'b0;
            clean_enable <= 1'b1;
        end else if (ctrl_write) begin
            predict_enable <= access_wdata[0];
            clean_enable <= access_wdata[1];
        end
    end

    // A write of CTRL at the edge of the injecting allocation arms INJECT again.
    always @(posedge clk) begin
        if (logic_reset) begin
            inject <= 1'b0;
        end else if (ctrl_write) begin
            inject <= access_wdata[2];
        end else if (inject_done) begin
            inject <= 1'b0;
        end
    end

    // Seed and its lock
    always @(posedge clk) begin
        if (logic_reset) begin
            seed_locked <= 1'b0;
        end else if (write_accept) begin
            seed_locked <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (logic_reset) begin
            hash_seed <= 32'd0;
        end else if (seed_write) begin
            hash_seed <= access_wdata;
        end
    end

    // Watermarks and hold
    reg [4:0] watermark_low;
    reg [4:0] watermark_high;

    always @(posedge clk) begin
        if (logic_reset) begin
            watermark_low <= WATERMARK_LOW_RESET[4:0];
            watermark_high <= WATERMARK_HIGH_RESET[4:0];
        end else if (watermark_write) begin
            watermark_low <= access_wdata[4:0];
            watermark_high <= access_wdata[20:16];
        end
    end

    // With LOW at or above HIGH, an occupancy that meets both keeps the hold set.
    always @(posedge clk) begin
        if (logic_reset) begin
            watermark_hold <= 1'b0;
        end else if (occupancy >= watermark_high) begin
            watermark_hold <= 1'b1;
        end else if (occupancy <= watermark_low) begin
            watermark_hold <= 1'b0;
        end
    end

    // Parity flag
    // A parity error at the edge of a write that clears the flag keeps it set.
    reg parity_seen;

    always @(posedge clk) begin
        if (logic_reset) begin
            parity_seen <= 1'b0;
        end else if (event_parity_error) begin
            parity_seen <= 1'b1;
        end else if (status_write & access_wdata[2]) begin
            parity_seen <= 1'b0;
        end
    end

    // Counters
    wire [COUNTERS-1:0] counter_event = {
        event_parity_error,
        event_probe_held,
        event_writeback,
        event_eviction,
        event_allocation,
        event_new_bit,
        event_write,
        event_pred_clean,
        event_read
    };
    wire [31:0] counter_value [0:COUNTERS-1];

    genvar bank;
    generate
        for (bank = 0; bank < COUNTERS; bank = bank + 1) begin : counter_bank
            drt_regs_counter u_counter (
                .clk         (clk),
                .logic_reset (logic_reset),
                .scan_en     (scan_en),
                .count_event (counter_event[bank]),
                .clear       (register_write & (access_address == ADDRESS_FIRST_COUNTER + bank)),
                .count       (counter_value[bank])
            );
        end
    endgenerate

    // Read data
    reg [31:0] read_data;

    always @(*) begin
        case (access_address)
            ADDRESS_CTRL:      read_data = {29'd0, inject, clean_enable, predict_enable};
            ADDRESS_STATUS:    read_data = {19'd0, occupancy, 4'd0, seed_locked, parity_seen, watermark_hold, init_busy};
            ADDRESS_HASH_SEED: read_data = hash_seed;
            ADDRESS_WATERMARK: read_data = {11'd0, watermark_high, 11'd0, watermark_low};
            10'd4:             read_data = counter_value[0];
            10'd5:             read_data = counter_value[1];
            10'd6:             read_data = counter_value[2];
            10'd7:             read_data = counter_value[3];
            10'd8:             read_data = counter_value[4];
            10'd9:             read_data = counter_value[5];
            10'd10:            read_data = counter_value[6];
            10'd11:            read_data = counter_value[7];
            10'd12:            read_data = counter_value[8];
            default:           read_data = 32'd0;
        endcase
    end

    // Acknowledge
    // A core reset lets an acknowledge already given stay high, with its error
    // and data, until the request falls. The APB side may be sampling them, and
    // an access already answered must not be refused a second time.
    always @(posedge clk) begin
        if (logic_reset) begin
            core_ack <= core_ack & request_seen;
        end else if (access_pending | access_refuse) begin
            core_ack <= 1'b1;
        end else if (~request_seen) begin
            core_ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (logic_reset) begin
            if (~core_ack) begin
                core_ack_error <= 1'b0;
                core_rdata <= 32'd0;
            end
        end else if (access_pending) begin
            core_ack_error <= access_error;
            core_rdata <= read_data;
        end else if (access_refuse) begin
            core_ack_error <= 1'b1;
            core_rdata <= 32'd0;
        end
    end

endmodule
