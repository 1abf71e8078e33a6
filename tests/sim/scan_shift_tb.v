// Scan shift through every chain of the placed netlist, against the chain lengths of scan_chains.txt
`timescale 1ns/1ps
module scan_shift_tb;

    localparam CHAINS = 8;
    localparam HALF_PERIOD = 5;
    localparam MAX_CYCLES = 65536;
    // Cycles after the last walking one, so that a chain up to this much
    // longer than listed still returns it and its length can be reported
    localparam MARGIN = 128;
    // The walking one of chain i enters WALK_STEP * i cycles after that of
    // chain 0, so that chains with swapped tails return each other's pattern
    localparam WALK_STEP = 8;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    gauge_drt dut (
        .clk(clk),
        .rst_n(1'b1),
        .pclk(pclk),
        .presetn(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .req_valid(1'b0),
        .req_ready(),
        .req_addr(46'd0),
        .req_op(2'd0),
        .req_socket(4'd0),
        .req_tag(12'd0),
        .pred_valid(),
        .pred_clean(),
        .pred_tag(),
        .prb_valid(1'b0),
        .prb_ready(),
        .prb_region(34'd0),
        .prb_id(8'd0),
        .rls_valid(),
        .rls_ready(1'b0),
        .rls_id(),
        .wb_valid(),
        .wb_ready(1'b0),
        .wb_addr(),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(12'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(),
        .apb_pready(),
        .apb_pslverr()
    );

    reg [31:0] expected [0:CHAINS - 1];
    reg [7:0] observed [0:MAX_CYCLES - 1];
    reg [1023:0] lengths_file;
    integer longest;
    integer cycles;
    integer chain;
    integer cycle;
    integer failures;

    // Pattern
    // An alternating run as long as the longest chain, then zeros with one
    // walking one per chain
    function pattern(input integer chain_index, input integer at_cycle);
        begin
            if (at_cycle < longest) begin
                pattern = (at_cycle + chain_index) % 2;
            end else begin
                pattern = (at_cycle == longest + WALK_STEP * chain_index);
            end
        end
    endfunction

    // Each flop's QN feeds the next SI, so a chain of odd length inverts
    function returns(input integer chain_index, input integer length);
        integer at;
        begin
            returns = 1'b1;
            for (at = length; at < cycles; at = at + 1) begin
                if (observed[at][chain_index] !== (pattern(chain_index, at - length) ^ length[0])) begin
                    returns = 1'b0;
                end
            end
        end
    endfunction

    // Shortest length that returns the pattern, 0 for none
    function integer measured_length(input integer chain_index);
        integer length;
        begin
            measured_length = 0;
            for (length = 1; length <= longest + MARGIN && measured_length == 0; length = length + 1) begin
                if (returns(chain_index, length)) begin
                    measured_length = length;
                end
            end
        end
    endfunction

    task check_chain(input integer chain_index);
        integer length;
        integer at;
        integer wrong;
        integer unknown;
        integer first_wrong;
        begin
            length = expected[chain_index];
            wrong = 0;
            unknown = 0;
            first_wrong = -1;
            for (at = length; at < cycles; at = at + 1) begin
                if (observed[at][chain_index] !== (pattern(chain_index, at - length) ^ length[0])) begin
                    wrong = wrong + 1;
                    if (observed[at][chain_index] !== 1'b0 && observed[at][chain_index] !== 1'b1) begin
                        unknown = unknown + 1;
                    end
                    if (first_wrong < 0) begin
                        first_wrong = at;
                    end
                end
            end
            if (wrong == 0) begin
                $display("SCAN chain %0d: %0d flops, pattern returned at scan_out[%0d]", chain_index, length, chain_index);
            end else begin
                failures = failures + 1;
                $display("SCAN FAIL chain %0d: %0d of %0d flushed cycles differ (%0d X or Z), the first at cycle %0d",
                         chain_index, wrong, cycles - length, unknown, first_wrong);
                at = measured_length(chain_index);
                if (at == 0) begin
                    $display("SCAN FAIL chain %0d: no length returns the pattern; scan_chains.txt gives %0d", chain_index, length);
                end else begin
                    $display("SCAN FAIL chain %0d: the pattern returns after %0d flops; scan_chains.txt gives %0d",
                             chain_index, at, length);
                end
            end
        end
    endtask

    initial begin
        failures = 0;

        // Chain lengths
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN FAIL no +lengths=FILE");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            expected[chain] = 32'bx;
        end
        $readmemh(lengths_file, expected);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^expected[chain] === 1'bx || expected[chain] == 0) begin
                $display("SCAN FAIL no length for chain %0d", chain);
                $finish;
            end
            if (expected[chain] > longest) begin
                longest = expected[chain];
            end
        end
        cycles = 2 * longest + WALK_STEP * CHAINS + MARGIN;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end

        // Shift
        // scan_out is sampled and scan_in set at the falling edge; both
        // clocks rise together
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            observed[cycle] = scan_out;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern(chain, cycle);
            end
            #HALF_PERIOD;
            clk = 1'b1;
            pclk = 1'b1;
            #HALF_PERIOD;
            clk = 1'b0;
            pclk = 1'b0;
        end

        // Compare
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            check_chain(chain);
        end
        $display("SCAN %0d cycles of %0d ns", cycles, 2 * HALF_PERIOD);
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
