// Self-check of the macro and clock gate simulation models
`timescale 1ps/1ps
module sim_models_tb;

    reg clk = 1'b0;
    reg ce = 1'b0;
    reg we = 1'b0;
    reg [7:0] addr = 8'd0;
    reg [63:0] wdata = 64'd0;
    reg enable = 1'b0;
    reg test_enable = 1'b0;
    wire [33:0] tag_rdata;
    wire [63:0] vector_rdata;
    wire gated_clk;
    integer failures = 0;
    integer gated_edges = 0;

    always #555 clk = ~clk;

    fakeram7_256x34 u_tag (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata[33:0]), .rd_out(tag_rdata));
    fakeram_256x64 u_vector (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(vector_rdata));
    ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));

    always @(posedge gated_clk) gated_edges = gated_edges + 1;

    task expect_data(input [63:0] value, input [255:0] what);
        begin
            if (vector_rdata !== value || tag_rdata !== value[33:0]) begin
                $display("SIMMODEL FAIL %0s: tag %h vector %h, expected %h", what, tag_rdata, vector_rdata, value);
                failures = failures + 1;
            end
        end
    endtask

    task cycle(input ce_value, input we_value, input [7:0] addr_value, input [63:0] data_value);
        begin
            @(negedge clk);
            ce = ce_value;
            we = we_value;
            addr = addr_value;
            wdata = data_value;
        end
    endtask

    initial begin
        cycle(1, 1, 8'd5, 64'h0000_0000_0000_00F0);
        cycle(1, 1, 8'd5, 64'h0000_0000_0000_000F);
        cycle(1, 0, 8'd5, 64'd0);
        cycle(0, 0, 8'd5, 64'd0);
        expect_data(64'h0000_0000_0000_000F, "second write replaces the first");
        cycle(1, 0, 8'd5, 64'd0);
        expect_data({64{1'bx}}, "read data after a cycle with ce low");
        cycle(1, 1, 8'd6, 64'h3_0000_0001);
        expect_data(64'h0000_0000_0000_000F, "read data in the cycle after a read");
        cycle(0, 0, 8'd6, 64'd0);
        expect_data({64{1'bx}}, "read data after a write");

        gated_edges = 0;
        repeat (4) @(negedge clk);
        if (gated_edges != 0) begin
            $display("SIMMODEL FAIL clock gate passed %0d edges while disabled", gated_edges);
            failures = failures + 1;
        end
        enable = 1'b1;
        repeat (4) @(negedge clk);
        enable = 1'b0;
        test_enable = 1'b1;
        repeat (3) @(negedge clk);
        test_enable = 1'b0;
        @(negedge clk);
        if (gated_edges != 7) begin
            $display("SIMMODEL FAIL clock gate passed %0d edges, expected 7", gated_edges);
            failures = failures + 1;
        end
        @(posedge clk);
        #100 enable = 1'b1;
        #100 if (gated_clk !== 1'b0) begin
            $display("SIMMODEL FAIL clock gate enable changed the output while the clock was high");
            failures = failures + 1;
        end

        if (failures == 0)
            $display("SIMMODEL PASS");
        else
            $display("SIMMODEL FAIL %0d checks", failures);
        $finish;
    end

endmodule
