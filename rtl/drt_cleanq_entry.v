// Region and dirty vector of one cleaning-queue entry, behind the entry's own
// clock gate. The gate opens when the entry is pushed and during logic_reset;
// the queue zeroes the write data during logic_reset, so these flops take
// their synchronous reset through the open gate.
module drt_cleanq_entry (
    input  wire        clk,
    input  wire        logic_reset,
    input  wire        scan_en,
    input  wire        write,
    input  wire [33:0] write_region,
    input  wire [63:0] write_vector,
    output reg  [33:0] region,
    output reg  [63:0] vector
);

    wire gated_clk;

    drt_clkgate u_clock_gate (
        .clk         (clk),
        .enable      (write | logic_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        region <= write_region;
        vector <= write_vector;
    end

endmodule
