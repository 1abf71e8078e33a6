// APB slave on pclk for the registers of the core domain. Each access goes to
// the core by a four-phase level handshake: the request rises with address,
// data and direction held, the transfer completes when the synchronized
// acknowledge is seen, and the next request waits for the acknowledge to fall.
// An access that begins while the core is seen in reset fails at once.
module drt_apb (
    input  wire        pclk,
    input  wire        apb_ready_reset,
    input  wire        apb_logic_reset,
    // verilator lint_off UNUSEDSIGNAL
    // scan_en is part of every unit's interface, and this unit has no clock gate.
    input  wire        scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    // verilator lint_off UNUSEDSIGNAL
    // Byte address bits 1 and 0 are ignored.
    input  wire [11:0] apb_paddr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0] apb_pwdata,
    input  wire        core_in_reset,
    input  wire        core_ack,
    input  wire        core_ack_error,
    input  wire [31:0] core_rdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         apb_request,
    output reg         apb_request_write,
    output reg  [9:0]  apb_request_address,
    output reg  [31:0] apb_request_wdata
);

    // Crossings from the core
    wire ack_seen;
    wire core_reset_seen;

    drt_sync u_ack_sync (
        .clk      (pclk),
        .async_in (core_ack),
        .sync_out (ack_seen)
    );

    drt_sync u_core_reset_sync (
        .clk      (pclk),
        .async_in (core_in_reset),
        .sync_out (core_reset_seen)
    );

    // Handshake state
    // An access in flight is abandoned only when two core_reset_seen values in
    // a row show the core in reset, the first sampled at the edge at which the
    // request rose and the second one pclk cycle later, with ack_seen low at
    // the second. A core still in reset one pclk cycle after the rise leaves
    // reset too late to find the request low, so it refuses the access. A core
    // that performs an access raises its acknowledge no later than the edge
    // that raises its reset level, so the acknowledge is seen by the second
    // sample unless it is a pclk cycle slower than the reset level. A second
    // short core reset whose level rises at the edge that performs the access
    // defeats this when (P - d - d3)/4 < C < P/5 (P pclk and C clk periods, d
    // and d3 the request and acknowledge crossing delays). An abandoned access
    // is therefore not performed for crossing delays of up to 1111 ps each at
    // clk periods from 1111 ps to 1.9 ns with pclk at 10 ns.
    // After a fall the completion cycle delays the next start, so the next
    // request is judged from ack_seen values sampled at least one pclk cycle
    // after the fall, by which time the core has dropped any old acknowledge.
    reg request_rising;
    reg request_rising_before;
    reg core_reset_seen_before;

    wire handshake_idle = ~apb_request & ~ack_seen;
    wire access_waiting = apb_psel & ~apb_pready & ~apb_ready_reset;
    wire access_start = handshake_idle & access_waiting & ~core_reset_seen;
    wire access_refused = handshake_idle & access_waiting & core_reset_seen;
    wire access_answered = apb_request & ack_seen;
    wire request_settled = ~request_rising & ~request_rising_before;
    wire core_reset_held = core_reset_seen & core_reset_seen_before;
    wire access_abandoned = apb_request & request_settled & ~ack_seen & core_reset_held;
    wire request_drop = access_answered | access_abandoned;

    always @(posedge pclk) begin
        if (apb_logic_reset) begin
            apb_request <= 1'b0;
        end else if (access_start) begin
            apb_request <= 1'b1;
        end else if (request_drop) begin
            apb_request <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        if (apb_logic_reset) begin
            request_rising <= 1'b0;
        end else begin
            request_rising <= access_start;
        end
    end

    always @(posedge pclk) begin
        if (apb_logic_reset) begin
            request_rising_before <= 1'b0;
        end else begin
            request_rising_before <= request_rising;
        end
    end

    // The reset level one pclk edge earlier; like the synchronizer, it takes
    // no reset.
    always @(posedge pclk) begin
        core_reset_seen_before <= core_reset_seen;
    end

    // Held request words
    always @(posedge pclk) begin
        if (apb_logic_reset) begin
            apb_request_write <= 1'b0;
            apb_request_address <= 10'd0;
            apb_request_wdata <= 32'd0;
        end else if (access_start) begin
            apb_request_write <= apb_pwrite;
            apb_request_address <= apb_paddr[11:2];
            apb_request_wdata <= apb_pwdata;
        end
    end

    // Completion
    // The response stays up until the access phase takes it, although a
    // compliant master is always in that phase by then.
    wire transfer_done = apb_psel & apb_penable & apb_pready;

    always @(posedge pclk) begin
        if (apb_ready_reset | apb_logic_reset) begin
            apb_pready <= 1'b0;
        end else if (request_drop | access_refused) begin
            apb_pready <= 1'b1;
        end else if (transfer_done) begin
            apb_pready <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        if (apb_logic_reset) begin
            apb_pslverr <= 1'b0;
        end else if (access_answered) begin
            apb_pslverr <= core_ack_error;
        end else if (access_abandoned | access_refused) begin
            apb_pslverr <= 1'b1;
        end else if (transfer_done) begin
            apb_pslverr <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        if (apb_logic_reset) begin
            apb_prdata <= 32'd0;
        end else if (access_answered) begin
            apb_prdata <= core_rdata;
        end else if (access_abandoned | access_refused) begin
            apb_prdata <= 32'd0;
        end
    end

endmodule
