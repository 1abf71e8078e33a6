// Deliberately broken tag macro model for the four-state check: read data is always X
module fakeram7_256x34 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [33:0] wd_in,
    output reg  [33:0] rd_out
);

    always @(posedge clk) begin
        rd_out <= 34'bx;
    end

endmodule
