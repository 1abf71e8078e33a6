`timescale 1ns/1ps

// The testbench with the core's CTRL writes counted inside the design, so that each point of +test=apb_reset_sweep
// and +test=apb_reset_fine is judged exactly: the write was performed or not. Run by tb/run_crossing_delays.sh on
// the RTL with delayed crossing paths (tests/cases/crossing_delays.sed); the sign-off bench cannot reach inside.
module gauge_drt_crossing_tb;

  gauge_drt_tb bench ();

  // The bench's own initial value is -1 (not known)
  initial bench.core_ctrl_writes = 0;

  // A CTRL write is performed at a clk edge where the core's logic is out of reset; at an edge in reset the reset
  // value wins and no acknowledge is given.
  always @(posedge bench.clk) begin
    if (bench.dut.u_regs.ctrl_write && !bench.dut.logic_reset) bench.core_ctrl_writes++;
  end

  // The fault windows, counted per request: the APB side saw the core in reset with no acknowledge, after the
  // request's first cycle (where the rule before the mend abandoned the access), and the core performed the write.
  // The write came after the reset ended, or the core's logic entered reset after the write.
  bit reset_seen_without_ack = 1'b0;
  bit reset_after_write = 1'b0;
  int writes_in_request = 0;
  int window_reset_then_write = 0;
  int window_write_then_reset = 0;

  function automatic void close_request();
    if (reset_seen_without_ack && writes_in_request > 0) begin
      if (reset_after_write) window_write_then_reset++;
      else window_reset_then_write++;
    end
    reset_seen_without_ack = 1'b0;
    reset_after_write = 1'b0;
    writes_in_request = 0;
  endfunction

  always @(posedge bench.dut.u_apb.apb_request) close_request();

  always @(posedge bench.pclk) begin
    if (bench.dut.u_apb.apb_request && !bench.dut.u_apb.request_rising && !bench.dut.u_apb.ack_seen
        && bench.dut.u_apb.core_reset_seen)
      reset_seen_without_ack = 1'b1;
  end

  always @(posedge bench.clk) begin
    if (bench.dut.u_regs.ctrl_write && !bench.dut.logic_reset) writes_in_request++;
    if (writes_in_request > 0 && bench.dut.logic_reset) reset_after_write = 1'b1;
  end

  final begin
    close_request();
    $display("NOTE crossing windows: %0d points where the core left reset just before it performed the write, %0d where it entered reset at or after the write; in both the APB side saw the reset with no acknowledge after the request's first cycle",
             window_reset_then_write, window_write_then_reset);
  end

endmodule
