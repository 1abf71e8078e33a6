`timescale 1ns/1ps

// Self-checking testbench of gauge_drt, written from doc/interface.rst
module gauge_drt_tb;

  // Sizes from the interface document; the queue depth is read from the WATERMARK reset value (0 until then)
  int cq_depth = 0;
  localparam int PROBE_SLOTS = 4;
  localparam int SETS = 256;
  localparam int WAYS = 8;
  localparam int INIT_CYCLES = 256;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SEED = 12'h008;
  localparam logic [11:0] REG_WATERMARK = 12'h00C;
  localparam logic [11:0] REG_READS = 12'h010;
  localparam int COUNTERS = 9;
  localparam int CNT_READS = 0;
  localparam int CNT_PRED_CLEAN = 1;
  localparam int CNT_WRITES = 2;
  localparam int CNT_NEW_BITS = 3;
  localparam int CNT_ALLOCATIONS = 4;
  localparam int CNT_EVICTIONS = 5;
  localparam int CNT_WRITEBACKS = 6;
  localparam int CNT_PROBES_HELD = 7;
  localparam int CNT_PARITY_ERRORS = 8;

  // Request opcodes
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_RESERVED_A = 2'b10;
  localparam logic [1:0] OP_RESERVED_B = 2'b11;

  // Ring sizes of the bench's own records
  localparam int ENTRY_RING = 256;
  localparam int PROBE_RING = 64;
  localparam int STATUS_RING = 8192;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  wire         req_ready;
  logic [45:0] req_addr = '0;
  logic [1:0]  req_op = '0;
  logic [3:0]  req_socket = '0;
  logic [11:0] req_tag = '0;
  wire         pred_valid;
  wire         pred_clean;
  wire  [11:0] pred_tag;
  logic        prb_valid = 1'b0;
  wire         prb_ready;
  logic [33:0] prb_region = '0;
  logic [7:0]  prb_id = '0;
  wire         rls_valid;
  logic        rls_ready = 1'b0;
  wire  [7:0]  rls_id;
  wire         wb_valid;
  logic        wb_ready = 1'b0;
  wire  [39:0] wb_addr;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  gauge_drt dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_op(req_op),
    .req_socket(req_socket),
    .req_tag(req_tag),
    .pred_valid(pred_valid),
    .pred_clean(pred_clean),
    .pred_tag(pred_tag),
    .prb_valid(prb_valid),
    .prb_ready(prb_ready),
    .prb_region(prb_region),
    .prb_id(prb_id),
    .rls_valid(rls_valid),
    .rls_ready(rls_ready),
    .rls_id(rls_id),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_addr(wb_addr),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  bit    trace_on = 1'b0;
  int    max_errors = 5;
  int    watchdog_cycles = 60000;
  real   period_ns = 1.111;
  real   clk_low_ns = 0.555;
  real   clk_high_ns = 0.556;

  // Clocks: pclk runs slightly off 10 ns, so its phase drifts against clk
  localparam real PCLK_HIGH_NS = 5.006;
  localparam real PCLK_LOW_NS = 5.007;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_low_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #(PCLK_HIGH_NS);
      pclk = 1'b0;
      #(PCLK_LOW_NS);
    end
  end

  // Cycle count: rising clk edges since time 0
  int cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  // Pseudo-random numbers of the bench's own, independent of the simulator's seed
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // Errors and verdict
  int errors = 0;

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cyc, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void trace(string line);
    if (trace_on) $display("TRACE %s", line);
  endfunction

  `include "gauge_drt_model.svh"
  `include "gauge_drt_tests.svh"

endmodule
