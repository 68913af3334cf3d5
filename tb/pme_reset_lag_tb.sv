`timescale 1ns/1ps
// Testbench top whose core reset reaches each tier side late
module pme_reset_lag_tb;
  import bench_pkg::*;

  pme_tb bench ();

  // Each tier side's copy of the core reset is held inactive for this many of
  // its own cycles after the pin falls (+lag_cycles=N).
  int lag_cycles;

  initial
    if (!$value$plusargs("lag_cycles=%d", lag_cycles))
      lag_cycles = 3;

  always @(negedge bench.core_rst_n) begin
    core_reset_lag_ns[0] = lag_cycles * tier_period[0];
    force bench.dut.core_reset_n_fast = 1'b1;
    #(core_reset_lag_ns[0]) release bench.dut.core_reset_n_fast;
  end

  always @(negedge bench.core_rst_n) begin
    core_reset_lag_ns[1] = lag_cycles * tier_period[1];
    force bench.dut.core_reset_n_slow = 1'b1;
    #(core_reset_lag_ns[1]) release bench.dut.core_reset_n_slow;
  end

endmodule
