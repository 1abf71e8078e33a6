// SRAM address and compare registers of one leg. Each leg has its own copy,
// placed near its ways; a separate module keeps synthesis from merging the two
// copies into one.
module drt_leg_registers (
    input  wire        clk,
    input  wire        logic_reset,

    input  wire [7:0]  next_address,
    input  wire [25:0] next_compare_tag,
    input  wire [3:0]  next_compare_socket,

    output reg  [7:0]  address,
    output reg  [25:0] compare_tag,
    output reg  [3:0]  compare_socket
);

    // Address (S1), compare tag and socket (S2)
    always @(posedge clk) begin
        if (logic_reset) begin
            address <= 8'd0;
            compare_tag <= 26'd0;
            compare_socket <= 4'd0;
        end else begin
            address <= next_address;
            compare_tag <= next_compare_tag;
            compare_socket <= next_compare_socket;
        end
    end

endmodule
