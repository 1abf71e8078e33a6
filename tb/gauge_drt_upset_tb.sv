`timescale 1ns/1ps

// The testbench with an upset in a vector macro: clears one bit of a word of way 0's vector SRAM model.
// Run with +test=vector_upset by tb/run_vector_upset.sh; the sign-off bench cannot reach into the design.
module gauge_drt_upset_tb;

  gauge_drt_tb bench ();

  always @(negedge bench.clk) begin
    if (bench.upset_pending && !bench.upset_done) begin
      bench.dut.u_way_0.u_vec_ram.u_ram.mem[bench.upset_set][bench.upset_line] = 1'b0;
      bench.upset_done = 1'b1;
    end
  end

endmodule
