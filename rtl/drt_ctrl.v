// Core control: the init sweep, the SRAM enables of every way and the
// cleaning-queue credits. After a core reset the sweep writes the all-zero tag
// word into one set of all eight ways per cycle for 256 cycles. Each SRAM
// cycle is either the read of the request in S2 or the write of the request in
// S5; the write-slot reservation at the port keeps the two apart, so the
// enables only OR them. Returned credits are counted one edge after they
// return, which keeps the queue's wb_ready path out of the credit counter.
module drt_ctrl #(
    parameter CQ_DEPTH = 16
) (
    input  wire       clk,
    input  wire       logic_reset,

    input  wire       read_request,
    input  wire [7:0] tag_write,
    input  wire [7:0] vec_write,

    input  wire       write_take,
    input  wire       write_credit_return,
    input  wire       queue_credit_return,

    output reg        init_busy,
    output reg  [7:0] sweep_set,
    output reg  [7:0] tag_ce,
    output reg  [7:0] tag_we,
    output reg  [7:0] vec_ce,
    output reg  [7:0] vec_we,
    output wire       credit_ok_read,
    output wire       credit_ok_write
);

    // Init sweep
    always @(posedge clk) begin
        if (logic_reset) begin
            init_busy <= 1'b1;
            sweep_set <= 8'd0;
        end else if (init_busy) begin
            init_busy <= (sweep_set != 8'd255);
            sweep_set <= sweep_set + 8'd1;
        end
    end

    // SRAM enables
    wire [7:0] sweep_write = {8{init_busy}};

    always @(posedge clk) begin
        if (logic_reset) begin
            tag_ce <= 8'd0;
            tag_we <= 8'd0;
            vec_ce <= 8'd0;
            vec_we <= 8'd0;
        end else begin
            tag_ce <= {8{read_request}} | tag_write | sweep_write;
            tag_we <= tag_write | sweep_write;
            vec_ce <= {8{read_request}} | vec_write;
            vec_we <= vec_write;
        end
    end

    // Credits
    localparam [4:0] CREDIT_RESET = CQ_DEPTH;

    reg  [4:0] credits;
    reg        queue_return_seen;
    wire [4:0] credits_returned = credits + {4'd0, write_credit_return} + {4'd0, queue_return_seen};

    always @(posedge clk) begin
        if (logic_reset) begin
            credits <= CREDIT_RESET;
            queue_return_seen <= 1'b0;
        end else begin
            credits <= credits_returned - {4'd0, write_take};
            queue_return_seen <= queue_credit_return;
        end
    end

    assign credit_ok_read = (credits_returned != 5'd0);
    assign credit_ok_write = (credits_returned > 5'd1);

endmodule
