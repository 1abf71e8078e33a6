// Four-state check: no control output of gauge_drt is X or Z once both resets have been applied and released
`timescale 1ps/1ps
module drt_xcheck_tb;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;

    reg req_valid = 1'b0;
    reg [45:0] req_addr = 46'd0;
    reg [1:0] req_op = 2'd0;
    reg [3:0] req_socket = 4'd0;
    reg [11:0] req_tag = 12'd0;
    reg prb_valid = 1'b0;
    reg [33:0] prb_region = 34'd0;
    reg [7:0] prb_id = 8'd0;
    reg rls_ready = 1'b0;
    reg wb_ready = 1'b0;
    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg apb_pwrite = 1'b0;
    reg [11:0] apb_paddr = 12'd0;
    reg [31:0] apb_pwdata = 32'd0;
    reg scan_en = 1'b0;
    reg [7:0] scan_in = 8'd0;

    wire req_ready;
    wire pred_valid;
    wire pred_clean;
    wire [11:0] pred_tag;
    wire prb_ready;
    wire rls_valid;
    wire [7:0] rls_id;
    wire wb_valid;
    wire [39:0] wb_addr;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire [7:0] scan_out;

    gauge_drt u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .req_valid   (req_valid),
        .req_ready   (req_ready),
        .req_addr    (req_addr),
        .req_op      (req_op),
        .req_socket  (req_socket),
        .req_tag     (req_tag),
        .pred_valid  (pred_valid),
        .pred_clean  (pred_clean),
        .pred_tag    (pred_tag),
        .prb_valid   (prb_valid),
        .prb_ready   (prb_ready),
        .prb_region  (prb_region),
        .prb_id      (prb_id),
        .rls_valid   (rls_valid),
        .rls_ready   (rls_ready),
        .rls_id      (rls_id),
        .wb_valid    (wb_valid),
        .wb_ready    (wb_ready),
        .wb_addr     (wb_addr),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Clocks: clk 1111 ps, pclk 10 ns
    always begin
        #555 clk = 1'b1;
        #556 clk = 1'b0;
    end

    always #5000 pclk = ~pclk;

    // X and Z check of the control outputs
    reg checking = 1'b0;
    integer checks = 0;
    integer failures = 0;

    always @(negedge clk) begin
        if (checking) begin
            checks = checks + 1;
            if (^{req_ready, pred_valid, pred_clean, prb_ready, rls_valid, wb_valid} === 1'bx) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("XCHECK FAIL at %0t ps: req_ready=%b pred_valid=%b pred_clean=%b prb_ready=%b rls_valid=%b wb_valid=%b",
                             $time, req_ready, pred_valid, pred_clean, prb_ready, rls_valid, wb_valid);
            end
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            checks = checks + 1;
            if (^{apb_pready, apb_pslverr} === 1'bx) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("XCHECK FAIL at %0t ps: apb_pready=%b apb_pslverr=%b", $time, apb_pready, apb_pslverr);
            end
        end
    end

    // Ten failures are enough: a broken run stops here instead of waiting out its time-out
    always @(failures) begin
        if (failures >= 10) begin
            $display("XCHECK FAIL %0d of %0d checks, stopped early", failures, checks);
            $finish;
        end
    end

    // Downstream ready: writebacks held back for a while, releases every other cycle
    integer cycle = 0;

    integer predictions = 0;
    integer writebacks = 0;
    integer releases = 0;
    integer apb_errors = 0;

    always @(posedge clk) begin
        if (pred_valid === 1'b1)
            predictions = predictions + 1;
        if (wb_valid === 1'b1 && wb_ready === 1'b1)
            writebacks = writebacks + 1;
        if (rls_valid === 1'b1 && rls_ready === 1'b1)
            releases = releases + 1;
    end

    always @(posedge pclk) begin
        if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pslverr === 1'b1)
            apb_errors = apb_errors + 1;
    end

    always @(negedge clk) begin
        cycle = cycle + 1;
        wb_ready = (cycle % 600) > 300;
        rls_ready = cycle[0];
    end

    // Region of tag t in set s with HASH_SEED 0, for t below 256
    function [33:0] region_in_set(input [7:0] tag, input [7:0] set);
        region_in_set = {18'd0, tag, set ^ tag};
    endfunction

    task request(input [1:0] op, input [33:0] region, input [5:0] line, input [3:0] socket);
        integer waited;
        begin
            @(negedge clk);
            req_valid = 1'b1;
            req_op = op;
            req_addr = {region, line, 6'd0};
            req_socket = socket;
            req_tag = req_tag + 12'd1;
            waited = 0;
            while (req_ready !== 1'b1 && waited < 5000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            @(negedge clk);
            req_valid = 1'b0;
        end
    endtask

    task probe(input [33:0] region, input [7:0] identifier);
        integer waited;
        begin
            @(negedge clk);
            prb_valid = 1'b1;
            prb_region = region;
            prb_id = identifier;
            waited = 0;
            while (prb_ready !== 1'b1 && waited < 5000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            @(negedge clk);
            prb_valid = 1'b0;
        end
    endtask

    task apb(input write, input [11:0] address, input [31:0] data);
        integer waited;
        begin
            @(negedge pclk);
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = data;
            @(negedge pclk);
            apb_penable = 1'b1;
            waited = 0;
            while (apb_pready !== 1'b1 && waited < 200) begin
                @(negedge pclk);
                waited = waited + 1;
            end
            @(negedge pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    // Register traffic
    integer address;

    initial begin
        wait (presetn === 1'b1);
        apb(1'b0, 12'h004, 32'd0);
        apb(1'b1, 12'h008, 32'h0000_0000);
        apb(1'b1, 12'h000, 32'h0000_0003);
        apb(1'b1, 12'h00C, 32'h000C_0004);
        for (address = 12'h000; address <= 12'h034; address = address + 4)
            apb(1'b0, address[11:0], 32'd0);
        apb(1'b1, 12'h000, 32'h0000_0007);
        apb(1'b0, 12'h800, 32'd0);
        apb(1'b1, 12'h014, 32'd0);
        apb(1'b1, 12'h004, 32'h0000_0004);
    end

    // Request and probe traffic
    integer set;
    integer way;

    initial begin
        #(20 * 1111);
        rst_n = 1'b1;
        wait (req_ready === 1'b1);
        for (set = 0; set < 6; set = set + 1) begin
            for (way = 0; way < 10; way = way + 1)
                request(2'b01, region_in_set(way + 1, set), way, set);
            probe(region_in_set(1, set), set);
            for (way = 0; way < 10; way = way + 1)
                request(2'b00, region_in_set(way + 1, set), way, way);
            request(2'b10, region_in_set(1, set), 0, 0);
        end
        for (way = 0; way < 40; way = way + 1)
            request(2'b01, region_in_set(way + 20, 8'h33), way, 3);
        for (way = 0; way < 40; way = way + 1)
            request(2'b00, region_in_set(way + 20, 8'h33), way, 3);
        repeat (2000) @(negedge clk);
        if (checks == 0)
            $display("XCHECK FAIL no checks made");
        else if (failures == 0)
            $display("XCHECK PASS %0d checks (%0d predictions, %0d writebacks, %0d releases, %0d APB errors)",
                     checks, predictions, writebacks, releases, apb_errors);
        else
            $display("XCHECK FAIL %0d of %0d checks", failures, checks);
        $finish;
    end

    // Resets: the APB reset rises first, the core reset later; checks begin when both are high
    initial begin
        #(5 * 10000);
        presetn = 1'b1;
    end

    always @(rst_n or presetn) begin
        if (rst_n === 1'b1 && presetn === 1'b1)
            checking = 1'b1;
    end

    initial begin
        #(40_000_000);
        $display("XCHECK FAIL time-out");
        $finish;
    end

endmodule
