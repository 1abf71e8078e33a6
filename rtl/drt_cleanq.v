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
    genvar pair;
    integer select;

    reg  [CQ_DEPTH-1:0]      entry_valid;
    wire [34*CQ_DEPTH-1:0]   entry_region;
    wire [64*CQ_DEPTH-1:0]   entry_vector;

    reg  [CQ_DEPTH-1:0]      current;
    reg  [63:0]              work;
    reg  [33:0]              current_region;
    reg  [CQ_DEPTH-1:0]      port_last;
    reg                      last_offered;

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
    assign probe_match = (entry_valid & probe_equal | push_enter & {CQ_DEPTH{push_probe_equal}}) & ~free_mask;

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

    // Line counts for the engine flags: a pairwise tree tells whether a vector
    // has any line and more than one, for the pushed vector and for work_rest
    wire [126:0] push_any;
    wire [126:0] push_many;
    wire [126:0] rest_any;
    wire [126:0] rest_many;

    assign push_any[63:0] = push_vector;
    assign push_many[63:0] = 64'd0;
    assign rest_any[63:0] = work_rest;
    assign rest_many[63:0] = 64'd0;

    generate
        for (level = 0; level < 6; level = level + 1) begin : count_level
            for (pair = 0; pair < (32 >> level); pair = pair + 1) begin : count_pair
                localparam LOW = 128 - (128 >> level) + 2 * pair;
                localparam UP = 128 - (64 >> level) + pair;

                assign push_any[UP] = push_any[LOW] | push_any[LOW+1];
                assign push_many[UP] = push_many[LOW] | push_many[LOW+1] | push_any[LOW] & push_any[LOW+1];
                assign rest_any[UP] = rest_any[LOW] | rest_any[LOW+1];
                assign rest_many[UP] = rest_many[LOW] | rest_many[LOW+1] | rest_any[LOW] & rest_any[LOW+1];
            end
        end
    endgenerate

    // Entry flags, written with the entry: no line, at most one line
    reg [CQ_DEPTH-1:0] entry_empty;
    reg [CQ_DEPTH-1:0] entry_single;

    always @(posedge clk) begin
        if (logic_reset) begin
            entry_empty <= {CQ_DEPTH{1'b0}};
            entry_single <= {CQ_DEPTH{1'b0}};
        end else begin
            entry_empty <= push_enter & {CQ_DEPTH{~push_any[126]}} | entry_empty & ~push_enter;
            entry_single <= push_enter & {CQ_DEPTH{~push_many[126]}} | entry_single & ~push_enter;
        end
    end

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

    // Engine flags. wb_ready arrives late from the port, so only took_entry
    // and work_moved depend on it. The flags of work are registered every
    // cycle for each outcome (an entry taken, a line dropped, no move) and
    // selected by those two after the edge, which keeps the line-count and
    // entry-choice logic off the wb_ready paths.
    reg  took_entry;
    reg  work_moved;
    reg  chosen_empty;
    reg  chosen_single;
    reg  chosen_any;
    reg  rest_single;
    reg  empty_before;
    reg  single_before;
    reg  any_before;
    wire work_empty;
    wire last_line;
    wire current_any;

    assign work_empty = took_entry ? chosen_empty : ~work_moved & empty_before;
    assign last_line = took_entry ? chosen_single : work_moved ? rest_single : single_before;
    assign current_any = took_entry ? chosen_any : any_before;

    // Engine decisions: wb_ready enters only load_line, free_mask and
    // credit_return
    wire drop_current;
    wire idle_take;
    wire load_line;
    wire move_work;
    wire take_next;

    // An entry pushed with no dirty line frees without a writeback when the
    // engine reaches it and no last line is offered
    assign drop_current = work_empty & current_any & ~last_offered;
    assign idle_take = work_empty & ~(current_any & last_offered);
    assign load_line = clean_enable & ~work_empty & (wb_ready | ~wb_valid);
    assign move_work = load_line | idle_take;
    assign take_next = work_empty | last_line;

    assign free_mask = port_last & {CQ_DEPTH{wb_ready}} | current & {CQ_DEPTH{drop_current}};
    assign credit_return = last_offered & wb_ready | drop_current;
    assign writeback_event = wb_valid & wb_ready;

    always @(posedge clk) begin
        if (logic_reset) begin
            took_entry <= 1'b0;
            work_moved <= 1'b0;
            chosen_empty <= 1'b1;
            chosen_single <= 1'b1;
            chosen_any <= 1'b0;
            rest_single <= 1'b1;
            empty_before <= 1'b1;
            single_before <= 1'b1;
            any_before <= 1'b0;
        end else begin
            took_entry <= move_work & take_next;
            work_moved <= move_work;
            chosen_empty <= ~|(chosen & ~entry_empty);
            chosen_single <= ~|(chosen & ~entry_single);
            chosen_any <= |waiting;
            rest_single <= ~rest_many[126];
            empty_before <= work_empty;
            single_before <= last_line;
            any_before <= current_any;
        end
    end

    // Engine. When work moves, it takes the next entry if it is empty or
    // loads its last line, else it keeps the lines after the one loaded.
    // chosen is empty exactly when waiting is.
    always @(posedge clk) begin
        if (logic_reset) begin
            current <= {CQ_DEPTH{1'b0}};
            current_region <= 34'd0;
            work <= 64'd0;
        end else if (move_work & take_next) begin
            current <= chosen;
            current_region <= chosen_region;
            work <= chosen_vector;
        end else if (move_work) begin
            work <= work_rest;
        end
    end

    // Port. last_offered is the OR of port_last, kept in its own flop.
    always @(posedge clk) begin
        if (logic_reset) begin
            wb_valid <= 1'b0;
            wb_addr <= 40'd0;
            port_last <= {CQ_DEPTH{1'b0}};
            last_offered <= 1'b0;
        end else if (load_line) begin
            wb_valid <= 1'b1;
            wb_addr <= {current_region, lowest_line};
            port_last <= current & {CQ_DEPTH{last_line}};
            last_offered <= last_line;
        end else if (wb_ready) begin
            wb_valid <= 1'b0;
            port_last <= {CQ_DEPTH{1'b0}};
            last_offered <= 1'b0;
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
