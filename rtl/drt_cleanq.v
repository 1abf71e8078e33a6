// Cleaning queue: CQ_DEPTH entries of an evicted region and its dirty vector,
// searched every cycle by the core's lookup and by the probe buffer. The
// writeback engine copies one entry at a time into a work vector and loads one
// line per cycle into the wb flops, lowest line first. With the last line it
// takes the oldest waiting entry of the same 8 KB row, else the oldest waiting
// entry. An entry frees at the edge where its last line transfers.
module drt_cleanq #(
    parameter CQ_DEPTH = 16
) (
    input  wire                clk,
    input  wire                logic_reset,
    input  wire                scan_en,
    input  wire                push_valid,
    input  wire [33:0]         push_region,
    input  wire [63:0]         push_vector,
    input  wire [33:0]         lookup_region,
    input  wire [33:0]         probe_region,
    input  wire                clean_enable,
    input  wire                wb_ready,
    output wire                lookup_hit,
    output wire [CQ_DEPTH-1:0] probe_match,
    output wire [CQ_DEPTH-1:0] free_mask,
    output wire                credit_return,
    output reg  [4:0]          occupancy,
    output reg                 wb_valid,
    output reg  [39:0]         wb_addr,
    output wire                writeback_event
);

    genvar entry;
    genvar other;
    genvar level;
    integer select;

    reg  [CQ_DEPTH-1:0]      entry_valid;
    wire [34*CQ_DEPTH-1:0]   entry_region;
    wire [64*CQ_DEPTH-1:0]   entry_vector;

    reg  [CQ_DEPTH-1:0]      current;
    reg  [63:0]              work;
    reg  [33:0]              current_region;
    reg  [CQ_DEPTH-1:0]      port_last;

    // Push slot: lowest free entry
    wire [CQ_DEPTH-1:0] free_below;
    wire [CQ_DEPTH-1:0] push_slot;
    wire [CQ_DEPTH-1:0] push_enter;

    assign free_below[0] = 1'b0;

    generate
        for (entry = 1; entry < CQ_DEPTH; entry = entry + 1) begin : lowest_free
            assign free_below[entry] = free_below[entry-1] | ~entry_valid[entry-1];
        end
    endgenerate

    assign push_slot = ~entry_valid & ~free_below;
    assign push_enter = push_slot & {CQ_DEPTH{push_valid}};

    // Entries
    wire [33:0] write_region;
    wire [63:0] write_vector;

    assign write_region = push_region & {34{~logic_reset}};
    assign write_vector = push_vector & {64{~logic_reset}};

    generate
        for (entry = 0; entry < CQ_DEPTH; entry = entry + 1) begin : slot
            drt_cleanq_entry u_entry (
                .clk          (clk),
                .logic_reset  (logic_reset),
                .scan_en      (scan_en),
                .write        (push_enter[entry]),
                .write_region (write_region),
                .write_vector (write_vector),
                .region       (entry_region[34*entry +: 34]),
                .vector       (entry_vector[64*entry +: 64])
            );
        end
    endgenerate

    // Region searches
    wire [CQ_DEPTH-1:0] lookup_equal;
    wire [CQ_DEPTH-1:0] probe_equal;
    wire [CQ_DEPTH-1:0] row_equal;

    generate
        for (entry = 0; entry < CQ_DEPTH; entry = entry + 1) begin : search
            assign lookup_equal[entry] = entry_region[34*entry +: 34] == lookup_region;
            assign probe_equal[entry] = entry_region[34*entry +: 34] == probe_region;
            assign row_equal[entry] = entry_region[34*entry+1 +: 33] == current_region[33:1];
        end
    endgenerate

    wire push_lookup_equal;
    wire push_probe_equal;

    assign push_lookup_equal = push_region == lookup_region;
    assign push_probe_equal = push_region == probe_region;

    assign lookup_hit = |(entry_valid & lookup_equal) | (push_valid & push_lookup_equal);
    assign probe_match = (entry_valid & ~free_mask & probe_equal) | (push_enter & {CQ_DEPTH{push_probe_equal}});

    // Age order, one flop per pair: the lower entry entered first
    wire [CQ_DEPTH*CQ_DEPTH-1:0] older;

    generate
        for (entry = 0; entry < CQ_DEPTH; entry = entry + 1) begin : age_row
            for (other = 0; other < CQ_DEPTH; other = other + 1) begin : age_column
                if (entry < other) begin : pair
                    reg lower_first;

                    always @(posedge clk) begin
                        if (logic_reset)
                            lower_first <= 1'b0;
                        else if (push_enter[other])
                            lower_first <= 1'b1;
                        else if (push_enter[entry])
                            lower_first <= 1'b0;
                    end

                    assign older[entry*CQ_DEPTH+other] = lower_first;
                end else if (entry > other) begin : mirror
                    assign older[entry*CQ_DEPTH+other] = ~older[other*CQ_DEPTH+entry];
                end else begin : diagonal
                    assign older[entry*CQ_DEPTH+other] = 1'b0;
                end
            end
        end
    endgenerate

    // Lines below each line still to be loaded: prefix OR in six levels
    wire [64*7-1:0] below;
    wire [63:0]     lower_set;
    wire [63:0]     lowest;
    wire [63:0]     work_rest;
    wire [5:0]      lowest_line;

    assign below[63:0] = {work[62:0], 1'b0};

    generate
        for (level = 0; level < 6; level = level + 1) begin : prefix
            assign below[64*(level+1) +: 64] = below[64*level +: 64] | (below[64*level +: 64] << (1 << level));
        end
    endgenerate

    assign lower_set = below[64*6 +: 64];
    assign lowest = work & ~lower_set;
    assign work_rest = work & lower_set;

    // Line number of the lowest line
    assign lowest_line[0] = |(lowest & 64'hAAAA_AAAA_AAAA_AAAA);
    assign lowest_line[1] = |(lowest & 64'hCCCC_CCCC_CCCC_CCCC);
    assign lowest_line[2] = |(lowest & 64'hF0F0_F0F0_F0F0_F0F0);
    assign lowest_line[3] = |(lowest & 64'hFF00_FF00_FF00_FF00);
    assign lowest_line[4] = |(lowest & 64'hFFFF_0000_FFFF_0000);
    assign lowest_line[5] = |(lowest & 64'hFFFF_FFFF_0000_0000);

    // Next entry: same row first, then age
    wire [CQ_DEPTH-1:0] waiting;
    wire [CQ_DEPTH-1:0] chosen;

    assign waiting = entry_valid & ~current & ~port_last;

    generate
        for (entry = 0; entry < CQ_DEPTH; entry = entry + 1) begin : choice
            wire [CQ_DEPTH-1:0] goes_before;

            for (other = 0; other < CQ_DEPTH; other = other + 1) begin : rival
                if (other == entry) begin : self
                    assign goes_before[other] = 1'b0;
                end else begin : compare
                    assign goes_before[other] = waiting[other] & (row_equal[other]
                        ? ~row_equal[entry] | older[other*CQ_DEPTH+entry]
                        : ~row_equal[entry] & older[other*CQ_DEPTH+entry]);
                end
            end

            assign chosen[entry] = waiting[entry] & ~|goes_before;
        end
    endgenerate

    reg [63:0] chosen_vector;
    reg [33:0] chosen_region;

    always @(*) begin
        chosen_vector = 64'd0;
        chosen_region = 34'd0;
        for (select = 0; select < CQ_DEPTH; select = select + 1) begin
            chosen_vector = chosen_vector | ({64{chosen[select]}} & entry_vector[64*select +: 64]);
            chosen_region = chosen_region | ({34{chosen[select]}} & entry_region[34*select +: 34]);
        end
    end

    // Engine decisions. wb_ready comes late from the port, so each decision
    // is made for both of its values and wb_ready selects at the end.
    wire work_empty;
    wire last_line;
    wire load_when_ready;
    wire load_when_held;
    wire take_when_ready;
    wire take_when_held;
    wire drop_when_ready;
    wire drop_when_held;
    wire load_line;
    wire take_next;
    wire drop_current;

    assign work_empty = ~|work;
    assign last_line = ~|work_rest;
    assign load_when_ready = clean_enable & ~work_empty;
    assign load_when_held = load_when_ready & ~wb_valid;

    // An entry pushed with no dirty line frees without a writeback when the
    // engine takes it, at an edge where no last line transfers.
    assign drop_when_ready = work_empty & |current & ~|port_last;
    assign drop_when_held = work_empty & |current;
    assign take_when_ready = load_when_ready & last_line | work_empty & ~(|current & |port_last);
    assign take_when_held = load_when_held & last_line | work_empty;

    assign load_line = wb_ready ? load_when_ready : load_when_held;
    assign take_next = wb_ready ? take_when_ready : take_when_held;
    assign drop_current = wb_ready ? drop_when_ready : drop_when_held;

    assign free_mask = port_last & {CQ_DEPTH{wb_ready}} | current & {CQ_DEPTH{drop_current}};
    assign credit_return = wb_ready ? |port_last | drop_when_ready : drop_when_held;
    assign writeback_event = wb_valid & wb_ready;

    // Engine and port
    always @(posedge clk) begin
        if (logic_reset) begin
            current <= {CQ_DEPTH{1'b0}};
            work <= 64'd0;
            current_region <= 34'd0;
        end else if (take_next) begin
            current <= chosen;
            work <= chosen_vector;
            current_region <= chosen_region;
        end else if (load_line) begin
            work <= work_rest;
        end
    end

    always @(posedge clk) begin
        if (logic_reset) begin
            wb_valid <= 1'b0;
            wb_addr <= 40'd0;
            port_last <= {CQ_DEPTH{1'b0}};
        end else if (load_line) begin
            wb_valid <= 1'b1;
            wb_addr <= {current_region, lowest_line};
            port_last <= current & {CQ_DEPTH{last_line}};
        end else if (wb_ready) begin
            wb_valid <= 1'b0;
            port_last <= {CQ_DEPTH{1'b0}};
        end
    end

    // Entry state and occupancy
    always @(posedge clk) begin
        if (logic_reset)
            entry_valid <= {CQ_DEPTH{1'b0}};
        else
            entry_valid <= entry_valid & ~free_mask | push_enter;
    end

    always @(posedge clk) begin
        if (logic_reset)
            occupancy <= 5'd0;
        else if (push_valid & ~credit_return)
            occupancy <= occupancy + 5'd1;
        else if (~push_valid & credit_return)
            occupancy <= occupancy - 5'd1;
    end

endmodule
