`timescale 1ns/1ps
// Testbench top of the tier reset sweep, with its taps and checks inside the design
module pme_tier_reset_tb;
  import bench_pkg::*;
  import bench_state_pkg::*;

  pme_tb bench ();

  // command FIFO read pointers

`ifdef PME_NETLIST
  `include "netlist_taps.svh"
`else
  `define FT_READ_BINARY bench.dut.u_ft_fifo.read_binary
  `define FT_READ_GRAY bench.dut.u_ft_fifo.read_gray
  `define ST_READ_BINARY bench.dut.u_st_fifo.read_binary
  `define ST_READ_GRAY bench.dut.u_st_fifo.read_gray
`endif

  always @* begin
    read_binary_now[0] = `FT_READ_BINARY;
    read_gray_now[0] = `FT_READ_GRAY;
    read_binary_now[1] = `ST_READ_BINARY;
    read_gray_now[1] = `ST_READ_GRAY;
  end

  initial begin
    pointers_tapped = 1;
    if ($test$plusargs("step_check"))
      step_check = 1;
`ifdef PME_NETLIST
    // valid outputs after a tier pin falls, on the netlist
    reset_window_ns[0] = 0.4;
    reset_window_ns[1] = 0.3;
    reoffer_after_edge_ns[0] = 0.1;
    reoffer_after_edge_ns[1] = 0.1;
`endif
  end

  // survivors of a tier reset change only at their own clock edge

`ifndef PME_NETLIST
  step_watch #(.NAME("u_ft_fifo.pop"), .CLOCK("ft_clk")) u_ft_pop_watch (
    .clk     (bench.dut.fast_clock),
    .signal  (bench.dut.u_ft_fifo.pop),
    .resets  ({bench.core_rst_n, bench.ft_rst_n, bench.st_rst_n}),
    .readies ({bench.ft_cmd_ready, bench.st_cmd_ready})
  );

  step_watch #(.NAME("u_st_fifo.pop"), .CLOCK("st_clk")) u_st_pop_watch (
    .clk     (bench.dut.slow_clock),
    .signal  (bench.dut.u_st_fifo.pop),
    .resets  ({bench.core_rst_n, bench.ft_rst_n, bench.st_rst_n}),
    .readies ({bench.ft_cmd_ready, bench.st_cmd_ready})
  );

  step_watch #(.NAME("u_ft_fifo.tier_core_rst_n"), .CLOCK("ft_clk")) u_ft_core_reset_watch (
    .clk     (bench.dut.fast_clock),
    .signal  (bench.dut.u_ft_fifo.tier_core_rst_n),
    .resets  ({bench.core_rst_n, bench.ft_rst_n, bench.st_rst_n}),
    .readies ({bench.ft_cmd_ready, bench.st_cmd_ready})
  );

  step_watch #(.NAME("u_st_fifo.tier_core_rst_n"), .CLOCK("st_clk")) u_st_core_reset_watch (
    .clk     (bench.dut.slow_clock),
    .signal  (bench.dut.u_st_fifo.tier_core_rst_n),
    .resets  ({bench.core_rst_n, bench.ft_rst_n, bench.st_rst_n}),
    .readies ({bench.ft_cmd_ready, bench.st_cmd_ready})
  );

  step_watch #(.NAME("u_swap_sched.fast_reset_n"), .CLOCK("core_clk")) u_fast_reset_watch (
    .clk     (bench.dut.core_clock),
    .signal  (bench.dut.u_swap_sched.fast_reset_n),
    .resets  ({bench.core_rst_n, bench.ft_rst_n, bench.st_rst_n}),
    .readies ({bench.ft_cmd_ready, bench.st_cmd_ready})
  );

  step_watch #(.NAME("u_swap_sched.slow_reset_n"), .CLOCK("core_clk")) u_slow_reset_watch (
    .clk     (bench.dut.core_clock),
    .signal  (bench.dut.u_swap_sched.slow_reset_n),
    .resets  ({bench.core_rst_n, bench.ft_rst_n, bench.st_rst_n}),
    .readies ({bench.ft_cmd_ready, bench.st_cmd_ready})
  );
`endif

endmodule

// Fails when a signal changes in a time step without a rising edge of its clock. A change is
// judged at the next edge of either sense, since the rising edge of its own step may come later
// in that step than the change.
module step_watch #(
  parameter string NAME  = "",
  parameter string CLOCK = ""
) (
  input logic       clk,
  input logic       signal,
  input logic [2:0] resets,
  input logic [1:0] readies
);
  import pme_ref_pkg::*;
  import bench_pkg::*;
  import bench_state_pkg::*;

  localparam int REPORTED = 3;

  realtime edge_ns = -1.0;
  realtime suspect_ns = -1.0;
  bit      suspect = 0;
  logic    suspect_value;
  logic [2:0] edge_resets;
  logic [1:0] edge_readies;
  string      suspect_cause;

  // pins that moved between the clock edge and the change
  function automatic string cause();
    string text = "";
    string pins [5] = '{"core_rst_n", "ft_rst_n", "st_rst_n", "ft_cmd_ready", "st_cmd_ready"};
    logic [4:0] at_edge = {edge_resets, edge_readies};
    logic [4:0] at_change = {resets, readies};
    for (int index = 0; index < 5; index++)
      if (at_edge[4 - index] !== at_change[4 - index])
        text = {text, text == "" ? ", after " : " and ", pins[index], at_change[4 - index] ? " rose" : " fell"};
    return text;
  endfunction

  task automatic judge();
    int count;
    if (!suspect)
      return;
    suspect = 0;
    if (suspect_ns == edge_ns)
      return;
    count = step_faults.exists(NAME) ? step_faults[NAME] + 1 : 1;
    step_faults[NAME] = count;
    if (count <= REPORTED)
      model.fail("step", $sformatf("%s changed to %b at %0.3f ns, %0.3f ns after the last %s edge%s", NAME,
                                   suspect_value, suspect_ns, suspect_ns - edge_ns, CLOCK, suspect_cause));
  endtask

  always @(posedge clk) begin
    if (suspect && suspect_ns != $realtime)
      judge();
    edge_ns = $realtime;
    edge_resets = resets;
    edge_readies = readies;
    judge();
  end

  always @(negedge clk)
    judge();

  always @(signal)
    if (step_check && armed && !suspect && $realtime != edge_ns) begin
      suspect = 1;
      suspect_ns = $realtime;
      suspect_value = signal;
      suspect_cause = cause();
    end

endmodule
