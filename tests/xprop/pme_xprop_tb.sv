`timescale 1ns/1ps
// Four-state check: after each domain's reset, no control output of pme_top is unknown
module pme_xprop_tb;
  logic core_clk = 0;
  logic ft_clk = 0;
  logic st_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic ft_rst_n = 0;
  logic st_rst_n = 0;

  always #0.5 core_clk = !core_clk;
  always #0.625 ft_clk = !ft_clk;
  always #0.75 st_clk = !st_clk;
  always #5 scan_clk = !scan_clk;

  logic         host_req_valid = 0;
  logic         host_req_ready;
  logic [45:0]  host_req_addr = '0;
  logic [1:0]   host_req_opcode = '0;
  logic [15:0]  host_req_tag = '0;
  logic         remap_valid;
  logic [39:0]  remap_slow_page;
  logic [39:0]  remap_fast_page;
  logic [1:0]   remap_status;
  logic [6:0]   remap_lines;
  logic [6:0]   remap_started;
  logic         ft_cmd_valid;
  logic [44:0]  ft_cmd_addr;
  logic         ft_cmd_write;
  logic         ft_cmd_host;
  logic [15:0]  ft_cmd_tag;
  logic         ft_wr_valid;
  logic [255:0] ft_wr_data;
  logic         st_cmd_valid;
  logic [44:0]  st_cmd_addr;
  logic         st_cmd_write;
  logic         st_cmd_host;
  logic [15:0]  st_cmd_tag;
  logic         st_wr_valid;
  logic [255:0] st_wr_data;
  logic [15:0]  scan_out;

  pme_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ft_clk          (ft_clk),
    .ft_rst_n        (ft_rst_n),
    .st_clk          (st_clk),
    .st_rst_n        (st_rst_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_addr   (host_req_addr),
    .host_req_opcode (host_req_opcode),
    .host_req_tag    (host_req_tag),
    .remap_valid     (remap_valid),
    .remap_ready     (1'b1),
    .remap_slow_page (remap_slow_page),
    .remap_fast_page (remap_fast_page),
    .remap_status    (remap_status),
    .remap_lines     (remap_lines),
    .remap_started   (remap_started),
    .ft_cmd_valid    (ft_cmd_valid),
    .ft_cmd_ready    (1'b1),
    .ft_cmd_addr     (ft_cmd_addr),
    .ft_cmd_write    (ft_cmd_write),
    .ft_cmd_host     (ft_cmd_host),
    .ft_cmd_tag      (ft_cmd_tag),
    .ft_rd_valid     (1'b0),
    .ft_rd_data      ('0),
    .ft_wr_valid     (ft_wr_valid),
    .ft_wr_ready     (1'b1),
    .ft_wr_data      (ft_wr_data),
    .st_cmd_valid    (st_cmd_valid),
    .st_cmd_ready    (1'b1),
    .st_cmd_addr     (st_cmd_addr),
    .st_cmd_write    (st_cmd_write),
    .st_cmd_host     (st_cmd_host),
    .st_cmd_tag      (st_cmd_tag),
    .st_rd_valid     (1'b0),
    .st_rd_data      ('0),
    .st_wr_valid     (st_wr_valid),
    .st_wr_ready     (1'b1),
    .st_wr_data      (st_wr_data),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  int unknown = 0;

  // watchdog
  initial begin
    #20000;
    $error("XPROP FAIL: watchdog at 20 us");
    $finish;
  end

  // control outputs
  task automatic check_controls(string when);
    if ($isunknown({host_req_ready, remap_valid, ft_cmd_valid, ft_wr_valid, st_cmd_valid, st_wr_valid})) begin
      unknown++;
      $display("[%0.3f ns] unknown control output %s: host_req_ready=%b remap_valid=%b ft_cmd_valid=%b ft_wr_valid=%b st_cmd_valid=%b st_wr_valid=%b",
               $realtime, when, host_req_ready, remap_valid, ft_cmd_valid, ft_wr_valid, st_cmd_valid, st_wr_valid);
    end
  endtask

  // one host read after reset, whose command must come out known
  task automatic host_read(logic [45:0] address);
    @(negedge core_clk);
    host_req_valid = 1;
    host_req_addr = address;
    host_req_opcode = 2'd0;
    host_req_tag = 16'h1234;
    for (int wait_cycles = 0; host_req_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 200) begin
        unknown++;
        $display("[%0.3f ns] host_req_ready not 1 within 200 cycles (it is %b)", $realtime, host_req_ready);
        break;
      end
      @(posedge core_clk);
    end
    @(negedge core_clk);
    host_req_valid = 0;
  endtask

  initial begin
    repeat (24) @(posedge st_clk);
    core_rst_n = 1;
    ft_rst_n = 1;
    st_rst_n = 1;
    repeat (8) @(posedge st_clk);
    repeat (200) begin
      @(posedge core_clk);
      check_controls("after the resets");
    end

    host_read(46'h0000_0000_1040);
    host_read(46'h2000_0000_2080);
    repeat (100) begin
      @(posedge core_clk);
      check_controls("after two host reads");
    end

    // each reset alone, with the others running
    ft_rst_n = 0;
    repeat (20) @(posedge ft_clk);
    ft_rst_n = 1;
    repeat (100) begin
      @(posedge core_clk);
      check_controls("after the fast-tier reset");
    end
    st_rst_n = 0;
    repeat (20) @(posedge st_clk);
    st_rst_n = 1;
    repeat (100) begin
      @(posedge core_clk);
      check_controls("after the slow-tier reset");
    end
    core_rst_n = 0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1;
    repeat (100) begin
      @(posedge core_clk);
      check_controls("after the core reset");
    end

    if (unknown != 0)
      $error("XPROP FAIL: %0d cycles with an unknown control output", unknown);
    else
      $display("XPROP PASS: no control output unknown after reset");
    $finish;
  end
endmodule
