// Clock gate for the scan shift simulation, after the ICG cells' Liberty
// statetable, which read_liberty leaves out: the enable latch is open while
// CLK is low and takes ENA | SE, and GCLK = CLK & latch. Each ICG master in
// the netlist becomes a wrapper of this module at run time.
module scan_clock_gate (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
