`timescale 1ns/1ps
// Line type, line patterns and controller settings shared by the testbench
package bench_pkg;

  typedef bit [511:0] line_t;

  // clock periods in ns, core from +period_ns
  real core_period;
  real tier_period [2];

  // pattern seed of the tier images
  int unsigned salt;

  // checks start once the first reset has acted
  bit armed;

  // In scan shift the design's outputs are arbitrary, so the bench neither checks nor executes
  // them. Its own inputs hold their values, or change at random with shift_random.
  bit shifting;
  bit shift_random;

  // print every transfer (+trace)
  bit trace;

  // controller behaviour per tier (0 fast, 1 slow)
  int cmd_ready_pct      [2];
  int cmd_stall_permille [2];
  int cmd_stall_min      [2];
  int cmd_stall_max      [2];
  bit cmd_force_low      [2];
  bit cmd_force_high     [2];
  int wr_ready_pct       [2];
  int wr_stall_permille  [2];
  int wr_stall_min       [2];
  int wr_stall_max       [2];
  bit wr_force_low       [2];
  bit wr_stop_after_low  [2];
  int rd_latency_min     [2];
  int rd_latency_max     [2];
  int rd_gap_pct         [2];
  int rd_line_limit      [2];

  // time by which a core reset reaches each tier side late, set by the reset lag bench alone
  real core_reset_lag_ns [2];

  // On a routed netlist a tier's cmd_valid and wr_valid may still stand at 1 for this long after
  // its reset pin falls, and a handshake there counts. It is 0 on the RTL.
  real reset_window_ns   [2];

  // On a routed netlist a tier reset that falls this long or less after an edge may still stop the
  // count of a command taken at that edge, so such a host command may be offered once more after the
  // reset. It is 0 on the RTL.
  real reoffer_after_edge_ns [2];

  // controller state seen by the test
  int commands_offered   [2];
  int commands_taken     [2];
  int rd_lines_returned  [2];
  int waiting_writes     [2];
  int orphan_lines       [2];
  bit half_beat          [2];
  bit engine_waiting     [2];
  bit command_waiting    [2];
  bit beat_waiting       [2];

  function automatic void controller_defaults();
    for (int tier = 0; tier < 2; tier++) begin
      cmd_ready_pct[tier] = 100;
      cmd_stall_permille[tier] = 0;
      cmd_stall_min[tier] = 1;
      cmd_stall_max[tier] = 1;
      cmd_force_low[tier] = 0;
      cmd_force_high[tier] = 0;
      wr_ready_pct[tier] = 100;
      wr_stall_permille[tier] = 0;
      wr_stall_min[tier] = 1;
      wr_stall_max[tier] = 1;
      wr_force_low[tier] = 0;
      wr_stop_after_low[tier] = 0;
      rd_latency_min[tier] = 1;
      rd_latency_max[tier] = 1;
      rd_gap_pct[tier] = 0;
      rd_line_limit[tier] = -1;
    end
  endfunction

  function automatic line_t initial_line(bit [45:0] address);
    line_t value;
    for (int word = 0; word < 16; word++)
      value[word*32 +: 32] = (address[31:0] * 32'h9E37_79B1) ^ {address[45:32], 18'h0}
                           ^ (word * 32'h85EB_CA77) ^ salt;
    return value;
  endfunction

  // contents of a line after its controller was reset
  function automatic line_t lost_line(bit [45:0] address, int resets);
    return ~initial_line(address) ^ {16{resets[15:0], 16'hDEAD}};
  endfunction

  function automatic line_t random_line();
    line_t value;
    for (int word = 0; word < 16; word++)
      value[word*32 +: 32] = $urandom;
    return value;
  endfunction

endpackage
