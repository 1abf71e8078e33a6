// Bad input for the testbench: the block with its predictions one cycle late (latency 6)
module gauge_drt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [45:0] req_addr,
    input  wire [1:0]  req_op,
    input  wire [3:0]  req_socket,
    input  wire [11:0] req_tag,
    output reg         pred_valid,
    output reg         pred_clean,
    output reg  [11:0] pred_tag,
    input  wire        prb_valid,
    output wire        prb_ready,
    input  wire [33:0] prb_region,
    input  wire [7:0]  prb_id,
    output wire        rls_valid,
    input  wire        rls_ready,
    output wire [7:0]  rls_id,
    output wire        wb_valid,
    input  wire        wb_ready,
    output wire [39:0] wb_addr,
    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    wire        block_pred_valid;
    wire        block_pred_clean;
    wire [11:0] block_pred_tag;

    gauge_drt_under_test u_block (
        .clk(clk), .rst_n(rst_n),
        .req_valid(req_valid), .req_ready(req_ready), .req_addr(req_addr), .req_op(req_op),
        .req_socket(req_socket), .req_tag(req_tag),
        .pred_valid(block_pred_valid), .pred_clean(block_pred_clean), .pred_tag(block_pred_tag),
        .prb_valid(prb_valid), .prb_ready(prb_ready), .prb_region(prb_region), .prb_id(prb_id),
        .rls_valid(rls_valid), .rls_ready(rls_ready), .rls_id(rls_id),
        .wb_valid(wb_valid), .wb_ready(wb_ready), .wb_addr(wb_addr),
        .pclk(pclk), .presetn(presetn), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    // One extra register stage on the prediction
    always @(posedge clk) begin
        pred_valid <= block_pred_valid;
        pred_clean <= block_pred_clean;
        pred_tag <= block_pred_tag;
    end

endmodule
