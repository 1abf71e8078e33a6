// Simulation model of the tag macro, from its Liberty port list and memory group
module fakeram7_256x34 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [33:0] wd_in,
    output reg  [33:0] rd_out
);

    reg [33:0] memory [0:255];
    integer word;

    // A write replaces the whole word. Read data is defined only in the cycle
    // after a read: after a write or a cycle with ce_in low it is X.
    always @(posedge clk) begin
        rd_out <= 34'bx;
        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= memory[addr_in];
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            if (^addr_in === 1'bx) begin
                for (word = 0; word < 256; word = word + 1) begin
                    memory[word] <= 34'bx;
                end
            end else if (ce_in === 1'b1 && we_in === 1'b1) begin
                memory[addr_in] <= wd_in;
            end else begin
                memory[addr_in] <= 34'bx;
            end
        end
    end

endmodule
