// Held-probe buffer of four probes. A probe searches the cleaning queue in the
// cycle after its acceptance and captures the mask of matching entries; freed
// entries clear their bits in every mask. Releases leave in the order in which
// the masks became empty, ties in acceptance order; that order is kept from the
// registered masks, one edge after each probe became ready.
module drt_probe #(
    parameter CQ_DEPTH = 16
) (
    input  wire                clk,
    input  wire                ready_reset,
    input  wire                logic_reset,
    input  wire                scan_en,
    input  wire                prb_valid,
    input  wire [33:0]         prb_region,
    input  wire [7:0]          prb_id,
    input  wire                rls_ready,
    input  wire [CQ_DEPTH-1:0] probe_match,
    input  wire [CQ_DEPTH-1:0] free_mask,
    output reg                 prb_ready,
    output reg                 rls_valid,
    output reg  [7:0]          rls_id,
    output reg  [33:0]         probe_region,
    output wire                probe_held_event
);

    localparam SLOTS = 4;

    genvar slot;
    genvar other;
    integer select;

    reg [SLOTS-1:0] held;
    reg [SLOTS-1:0] searching;
    reg [SLOTS-1:0] searched;
    reg [SLOTS-1:0] listed;
    reg [SLOTS-1:0] at_port;

    wire [CQ_DEPTH*SLOTS-1:0] mask;
    wire [8*SLOTS-1:0]        slot_id;

    // Acceptance into the lowest free slot
    wire             accept;
    wire [SLOTS-1:0] free_below;
    wire [SLOTS-1:0] accept_slot;
    wire             rls_transfer;
    wire [SLOTS-1:0] transfer_slot;
    wire [SLOTS-1:0] held_next;

    assign accept = prb_valid & prb_ready;
    assign free_below[0] = 1'b0;

    generate
        for (slot = 1; slot < SLOTS; slot = slot + 1) begin : lowest_free
            assign free_below[slot] = free_below[slot-1] | ~held[slot-1];
        end
    endgenerate

    assign accept_slot = ~held & ~free_below & {SLOTS{accept}};
    assign rls_transfer = rls_valid & rls_ready;
    assign transfer_slot = at_port & {SLOTS{rls_transfer}};
    assign held_next = held & ~transfer_slot | accept_slot;

    // Readiness
    wire [SLOTS-1:0] waiting;
    wire [SLOTS-1:0] ready;
    wire [SLOTS-1:0] newly_ready;
    wire [SLOTS-1:0] candidate;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : readiness
            assign waiting[slot] = |mask[CQ_DEPTH*slot +: CQ_DEPTH];
            assign ready[slot] = held[slot] & ~searching[slot] & ~waiting[slot];
        end
    endgenerate

    assign newly_ready = ready & ~listed;
    assign candidate = ready & ~at_port;

    // Acceptance order and ready order, one bit per pair: the lower slot first
    wire [SLOTS*SLOTS-1:0] accepted_first;
    wire [SLOTS*SLOTS-1:0] ready_first;
    wire [SLOTS*SLOTS-1:0] goes_before;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : order_row
            for (other = 0; other < SLOTS; other = other + 1) begin : order_column
                if (slot < other) begin : pair
                    reg lower_accepted_first;
                    reg lower_ready_first;

                    always @(posedge clk) begin
                        if (logic_reset)
                            lower_accepted_first <= 1'b0;
                        else if (accept_slot[other])
                            lower_accepted_first <= 1'b1;
                        else if (accept_slot[slot])
                            lower_accepted_first <= 1'b0;
                    end

                    always @(posedge clk) begin
                        if (logic_reset)
                            lower_ready_first <= 1'b0;
                        else if (newly_ready[slot] & newly_ready[other])
                            lower_ready_first <= lower_accepted_first;
                        else if (newly_ready[other])
                            lower_ready_first <= listed[slot];
                        else if (newly_ready[slot])
                            lower_ready_first <= ~listed[other];
                    end

                    assign accepted_first[slot*SLOTS+other] = lower_accepted_first;
                    assign accepted_first[other*SLOTS+slot] = ~lower_accepted_first;
                    assign ready_first[slot*SLOTS+other] = lower_ready_first;
                    assign ready_first[other*SLOTS+slot] = ~lower_ready_first;
                end else if (slot == other) begin : diagonal
                    assign accepted_first[slot*SLOTS+slot] = 1'b0;
                    assign ready_first[slot*SLOTS+slot] = 1'b0;
                end
            end
        end
    endgenerate

    // Release choice: probes listed at an earlier edge first, by ready order;
    // then the probes that became ready at the last edge, by acceptance order
    wire [SLOTS-1:0] pick;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : choice
            wire [SLOTS-1:0] ahead;

            for (other = 0; other < SLOTS; other = other + 1) begin : rival
                assign goes_before[other*SLOTS+slot] = listed[other]
                    ? ~listed[slot] | ready_first[other*SLOTS+slot]
                    : ~listed[slot] & accepted_first[other*SLOTS+slot];
                assign ahead[other] = candidate[other] & goes_before[other*SLOTS+slot];
            end

            assign pick[slot] = candidate[slot] & ~|ahead;
        end
    endgenerate

    reg [7:0] pick_id;

    always @(*) begin
        pick_id = 8'd0;
        for (select = 0; select < SLOTS; select = select + 1)
            pick_id = pick_id | ({8{pick[select]}} & slot_id[8*select +: 8]);
    end

    wire load_release;

    assign load_release = |candidate & (~rls_valid | rls_ready);

    // Slot state
    always @(posedge clk) begin
        if (logic_reset) begin
            held <= {SLOTS{1'b0}};
            searching <= {SLOTS{1'b0}};
            searched <= {SLOTS{1'b0}};
            listed <= {SLOTS{1'b0}};
        end else begin
            held <= held_next;
            searching <= accept_slot;
            searched <= searching;
            listed <= (listed | ready) & ~transfer_slot;
        end
    end

    // Masks and identifiers
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : store
            reg [CQ_DEPTH-1:0] entries;
            reg [7:0]          id;

            always @(posedge clk) begin
                if (logic_reset)
                    entries <= {CQ_DEPTH{1'b0}};
                else if (searching[slot])
                    entries <= probe_match;
                else
                    entries <= entries & ~free_mask;
            end

            always @(posedge clk) begin
                if (logic_reset)
                    id <= 8'd0;
                else if (accept_slot[slot])
                    id <= prb_id;
            end

            assign mask[CQ_DEPTH*slot +: CQ_DEPTH] = entries;
            assign slot_id[8*slot +: 8] = id;
        end
    endgenerate

    // Release port
    always @(posedge clk) begin
        if (logic_reset) begin
            rls_valid <= 1'b0;
            rls_id <= 8'd0;
            at_port <= {SLOTS{1'b0}};
        end else if (load_release) begin
            rls_valid <= 1'b1;
            rls_id <= pick_id;
            at_port <= pick;
        end else if (rls_ready) begin
            rls_valid <= 1'b0;
            at_port <= {SLOTS{1'b0}};
        end
    end

    // Probe port and search region
    always @(posedge clk) begin
        if (ready_reset | logic_reset)
            prb_ready <= 1'b0;
        else
            prb_ready <= ~&held_next;
    end

    always @(posedge clk) begin
        if (logic_reset)
            probe_region <= 34'd0;
        else
            probe_region <= prb_region;
    end

    // Held-probe event from the mask captured at the last edge, not from the
    // late probe_match, in the same cycle as a registered event would be
    assign probe_held_event = |(searched & waiting);

endmodule
