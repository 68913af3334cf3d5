`timescale 1ns/1ps
// Top-level testbench of pme_top
module pme_tb;
  import bench_pkg::*;
  import host_request_pkg::*;
  import swap_record_pkg::*;
  import pme_ref_pkg::*;
  import bench_state_pkg::*;
  import pme_test_pkg::*;

  // ---------------------------------------------------------------
  // clocks and resets

  // The oscillators drive the design's clock pins. The bench's own logic runs
  // on the domain clocks, which follow scan_clk while scan_mode is 1, as the
  // design's clocks do. They are set in the same step as the pins, so that
  // the bench samples ahead of the design's clock muxes.
  logic core_osc = 0;
  logic ft_osc = 0;
  logic st_osc = 0;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic core_clk = 0;
  logic ft_clk = 0;
  logic st_clk = 0;
  logic core_rst_n = 0;
  logic ft_rst_n = 0;
  logic st_rst_n = 0;

  // the test sets the pins in the shared state and then raises reset_change
  always @(reset_change) begin
    core_rst_n = !core_reset_pin;
    ft_rst_n = !ft_reset_pin;
    st_rst_n = !st_reset_pin;
  end

  // changed only while every clock is low
  always @(scan_change) begin
    scan_mode = scan_mode_pin;
    scan_en = scan_enable_pin;
  end

  // a stopped oscillator stays low
  initial begin
    real period;
    real half;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    core_period = period;
    tier_period[0] = 1.25;
    tier_period[1] = 1.5;
    half = period / 2.0;
    forever begin
      #(half);
      core_osc = !clocks_stopped && !core_osc;
      if (!scan_mode)
        core_clk = core_osc;
    end
  end

  // tier clocks start with offsets so that no edges meet
  initial begin
    #0.31;
    forever begin
      #0.625;
      ft_osc = !clocks_stopped && !ft_osc;
      if (!scan_mode)
        ft_clk = ft_osc;
    end
  end

  initial begin
    #0.73;
    forever begin
      #0.75;
      st_osc = !clocks_stopped && !st_osc;
      if (!scan_mode)
        st_clk = st_osc;
    end
  end

  initial forever begin
    #5.0;
    scan_clk = ~scan_clk;
    if (scan_mode) begin
      core_clk = scan_clk;
      ft_clk = scan_clk;
      st_clk = scan_clk;
    end
  end

  always @(negedge scan_clk) begin
    scan_fall_ns = $realtime;
    -> scan_fall;
  end

  // ---------------------------------------------------------------
  // design

  logic         host_req_valid = 0;
  logic         host_req_ready;
  logic [45:0]  host_req_addr = '0;
  logic [1:0]   host_req_opcode = '0;
  logic [15:0]  host_req_tag = '0;
  logic         remap_valid;
  logic         remap_ready = 0;
  logic [39:0]  remap_slow_page;
  logic [39:0]  remap_fast_page;
  logic [1:0]   remap_status;
  logic [6:0]   remap_lines;
  logic [6:0]   remap_started;
  logic         ft_cmd_valid;
  logic         ft_cmd_ready;
  logic [44:0]  ft_cmd_addr;
  logic         ft_cmd_write;
  logic         ft_cmd_host;
  logic [15:0]  ft_cmd_tag;
  logic         ft_rd_valid;
  logic [255:0] ft_rd_data;
  logic         ft_wr_valid;
  logic         ft_wr_ready;
  logic [255:0] ft_wr_data;
  logic         st_cmd_valid;
  logic         st_cmd_ready;
  logic [44:0]  st_cmd_addr;
  logic         st_cmd_write;
  logic         st_cmd_host;
  logic [15:0]  st_cmd_tag;
  logic         st_rd_valid;
  logic [255:0] st_rd_data;
  logic         st_wr_valid;
  logic         st_wr_ready;
  logic [255:0] st_wr_data;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // On a routed netlist each clock reaches the block's registers at its tree's mean arrival, where
  // the port budgets start (no hold before it), so every input is moved that much after the bench
  // drives it. Resets and scan pins are driven as they are.
`ifdef PME_NETLIST
  real core_lag_ns = 0.0;
  real ft_lag_ns = 0.0;
  real st_lag_ns = 0.0;

  initial begin
    if (!$value$plusargs("core_lag_ns=%f", core_lag_ns) || !$value$plusargs("ft_lag_ns=%f", ft_lag_ns)
        || !$value$plusargs("st_lag_ns=%f", st_lag_ns))
      $fatal(1, "netlist run without +core_lag_ns, +ft_lag_ns and +st_lag_ns");
  end

  logic         host_req_valid_in = 0;
  logic [45:0]  host_req_addr_in = '0;
  logic [1:0]   host_req_opcode_in = '0;
  logic [15:0]  host_req_tag_in = '0;
  logic         remap_ready_in = 0;
  logic         ft_cmd_ready_in = 0;
  logic         ft_rd_valid_in = 0;
  logic [255:0] ft_rd_data_in = '0;
  logic         ft_wr_ready_in = 0;
  logic         st_cmd_ready_in = 0;
  logic         st_rd_valid_in = 0;
  logic [255:0] st_rd_data_in = '0;
  logic         st_wr_ready_in = 0;

  always @(host_req_valid, host_req_addr, host_req_opcode, host_req_tag, remap_ready) begin
    host_req_valid_in <= #(core_lag_ns) host_req_valid;
    host_req_addr_in <= #(core_lag_ns) host_req_addr;
    host_req_opcode_in <= #(core_lag_ns) host_req_opcode;
    host_req_tag_in <= #(core_lag_ns) host_req_tag;
    remap_ready_in <= #(core_lag_ns) remap_ready;
  end

  always @(ft_cmd_ready, ft_rd_valid, ft_rd_data, ft_wr_ready) begin
    ft_cmd_ready_in <= #(ft_lag_ns) ft_cmd_ready;
    ft_rd_valid_in <= #(ft_lag_ns) ft_rd_valid;
    ft_rd_data_in <= #(ft_lag_ns) ft_rd_data;
    ft_wr_ready_in <= #(ft_lag_ns) ft_wr_ready;
  end

  always @(st_cmd_ready, st_rd_valid, st_rd_data, st_wr_ready) begin
    st_cmd_ready_in <= #(st_lag_ns) st_cmd_ready;
    st_rd_valid_in <= #(st_lag_ns) st_rd_valid;
    st_rd_data_in <= #(st_lag_ns) st_rd_data;
    st_wr_ready_in <= #(st_lag_ns) st_wr_ready;
  end

  `define PME_INPUT(name) name``_in
`else
  `define PME_INPUT(name) name
`endif

  pme_top dut (
    .core_clk        (core_osc),
    .ft_clk          (ft_osc),
    .st_clk          (st_osc),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .ft_rst_n        (ft_rst_n),
    .st_rst_n        (st_rst_n),
    .host_req_valid  (`PME_INPUT(host_req_valid)),
    .host_req_ready  (host_req_ready),
    .host_req_addr   (`PME_INPUT(host_req_addr)),
    .host_req_opcode (`PME_INPUT(host_req_opcode)),
    .host_req_tag    (`PME_INPUT(host_req_tag)),
    .remap_valid     (remap_valid),
    .remap_ready     (`PME_INPUT(remap_ready)),
    .remap_slow_page (remap_slow_page),
    .remap_fast_page (remap_fast_page),
    .remap_status    (remap_status),
    .remap_lines     (remap_lines),
    .remap_started   (remap_started),
    .ft_cmd_valid    (ft_cmd_valid),
    .ft_cmd_ready    (`PME_INPUT(ft_cmd_ready)),
    .ft_cmd_addr     (ft_cmd_addr),
    .ft_cmd_write    (ft_cmd_write),
    .ft_cmd_host     (ft_cmd_host),
    .ft_cmd_tag      (ft_cmd_tag),
    .ft_rd_valid     (`PME_INPUT(ft_rd_valid)),
    .ft_rd_data      (`PME_INPUT(ft_rd_data)),
    .ft_wr_valid     (ft_wr_valid),
    .ft_wr_ready     (`PME_INPUT(ft_wr_ready)),
    .ft_wr_data      (ft_wr_data),
    .st_cmd_valid    (st_cmd_valid),
    .st_cmd_ready    (`PME_INPUT(st_cmd_ready)),
    .st_cmd_addr     (st_cmd_addr),
    .st_cmd_write    (st_cmd_write),
    .st_cmd_host     (st_cmd_host),
    .st_cmd_tag      (st_cmd_tag),
    .st_rd_valid     (`PME_INPUT(st_rd_valid)),
    .st_rd_data      (`PME_INPUT(st_rd_data)),
    .st_wr_valid     (st_wr_valid),
    .st_wr_ready     (`PME_INPUT(st_wr_ready)),
    .st_wr_data      (st_wr_data),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------
  // tier controllers

  tier_ctrl #(.TIER(0)) u_ft_ctrl (
    .clk        (ft_clk),
    .rst_n      (ft_rst_n),
    .core_rst_n (core_rst_n),
    .cmd_valid  (ft_cmd_valid),
    .cmd_ready  (ft_cmd_ready),
    .cmd_addr   (ft_cmd_addr),
    .cmd_write  (ft_cmd_write),
    .cmd_host   (ft_cmd_host),
    .cmd_tag    (ft_cmd_tag),
    .rd_valid   (ft_rd_valid),
    .rd_data    (ft_rd_data),
    .wr_valid   (ft_wr_valid),
    .wr_ready   (ft_wr_ready),
    .wr_data    (ft_wr_data)
  );

  tier_ctrl #(.TIER(1)) u_st_ctrl (
    .clk        (st_clk),
    .rst_n      (st_rst_n),
    .core_rst_n (core_rst_n),
    .cmd_valid  (st_cmd_valid),
    .cmd_ready  (st_cmd_ready),
    .cmd_addr   (st_cmd_addr),
    .cmd_write  (st_cmd_write),
    .cmd_host   (st_cmd_host),
    .cmd_tag    (st_cmd_tag),
    .rd_valid   (st_rd_valid),
    .rd_data    (st_rd_data),
    .wr_valid   (st_wr_valid),
    .wr_ready   (st_wr_ready),
    .wr_data    (st_wr_data)
  );

  // ---------------------------------------------------------------
  // host request driver

  host_request current;
  int          current_generation = 0;
  bit [15:0]   current_tag = '0;
  int          remap_stall = 0;
  bit          ready_at_negedge = 0;
  bit          valid_changed = 0;
  bit          remap_ready_changed = 0;
  bit          core_rst_at_negedge = 0;
  bit          last_remap_valid = 0;
  bit          last_remap_taken = 0;
  logic [39:0] last_remap_slow = '0;
  logic [39:0] last_remap_fast = '0;
  logic [1:0]  last_remap_status = '0;
  logic [6:0]  last_remap_lines = '0;
  logic [6:0]  last_remap_started = '0;

  function automatic host_request random_item();
    bit [39:0] focus [$];
    bit [39:0] page;
    int line = $urandom_range(63);
    int pick = $urandom_range(99);
    host_request item;
    model.focus_pages(focus);
    if (hot_lines.size() > 0) begin
      bit [45:0] hot = hot_lines[$urandom_range(hot_lines.size() - 1)];
      page = hot[45:6];
      line = hot[5:0];
    end else if (pick < front_pct && model.front_swap() >= 0) begin
      // the commit front of the swap being written, and the lines it has committed
      int id = model.front_swap();
      int front = model.written_lines(id);
      page = model.logical_page($urandom_range(1) == 1 ? model.swaps[id].slow : model.swaps[id].fast);
      case ($urandom_range(3))
        0, 1: line = front - 1 + $urandom_range(1);
        2: line = front - 3 + $urandom_range(5);
        default: line = $urandom_range(front + 2);
      endcase
      if (line < 0)
        line = 0;
      if (line > 63)
        line = 63;
    end else if (focus.size() > 0 && pick < front_pct + live_pct) begin
      page = focus[$urandom_range(focus.size() - 1)];
    end else if (focus.size() > 0 && pick < focus_pct) begin
      int progress = model.progress_line();
      page = focus[$urandom_range(focus.size() - 1)];
      if (progress >= 0 && $urandom_range(1) == 1) begin
        line = progress - 3 + $urandom_range(5);
        if (line < 0)
          line = 0;
        if (line > 63)
          line = 63;
      end
    end else if (pick < 97 || far_pages.size() == 0) begin
      page = work_pages[$urandom_range(work_pages.size() - 1)];
    end else begin
      page = far_pages[$urandom_range(far_pages.size() - 1)];
    end
    item = new($urandom_range(99) < write_pct ? 2'd1 : 2'd0, {page, line[5:0]}, random_line());
    return item;
  endfunction

  function automatic void start_offer(host_request item);
    current = item;
    offering = 1;
    current_generation = model.generation;
    if (current.opcode != 2'd2)
      current_tag = model.new_tag();
    else
      current_tag = current.tag;
  endfunction

  always @(negedge core_clk) begin
    bit valid_now;
    bit next_ready;
    ready_at_negedge = host_req_ready === 1'b1;
    core_rst_at_negedge = core_rst_n;
    // in scan shift the inputs hold, or change at random
    if (shifting) begin
      if (shift_random) begin
        host_req_valid <= 1'($urandom_range(1));
        host_req_addr <= {$urandom, $urandom};
        host_req_opcode <= 2'($urandom_range(3));
        host_req_tag <= 16'($urandom);
        remap_ready <= 1'($urandom_range(1));
      end
    end else begin
      if (drop_offer) begin
        offering = 0;
        drop_offer = 0;
      end
      if (priority_item != null) begin
        start_offer(priority_item);
        priority_item = null;
      end else if (!offering) begin
        if (host_queue.size() > 0)
          start_offer(host_queue.pop_front());
        else if (traffic_pct > 0 && $urandom_range(99) < traffic_pct)
          start_offer(random_item());
      end
      if (offering && current.opcode != 2'd2 && current_generation != model.generation) begin
        current_generation = model.generation;
        current_tag = model.new_tag();
      end
      valid_now = offering && !(valid_gap_pct > 0 && $urandom_range(99) < valid_gap_pct);
      valid_changed = valid_now != host_req_valid;
      host_req_valid <= valid_now;
      if (valid_now) begin
        host_req_addr <= current.opcode == 2'd2 ? current.logical : model.physical_address(current.logical);
        host_req_opcode <= current.opcode;
        host_req_tag <= current_tag;
      end else begin
        host_req_addr <= {$urandom, $urandom};
        host_req_opcode <= 2'($urandom_range(3));
        host_req_tag <= 16'($urandom);
      end

      // remap ready
      if (remap_force_low) begin
        next_ready = 0;
      end else if (remap_stall > 0) begin
        remap_stall--;
        next_ready = 0;
      end else if (remap_stall_permille > 0 && $urandom_range(999) < remap_stall_permille) begin
        remap_stall = remap_stall_min + $urandom_range(remap_stall_max - remap_stall_min);
        next_ready = 0;
      end else begin
        next_ready = $urandom_range(99) < remap_ready_pct;
      end
      remap_ready_changed = next_ready != remap_ready;
      remap_ready <= next_ready;
    end
  end

  always @(host_req_ready)
    host_ready_now = host_req_ready === 1'b1;

  always @(remap_valid)
    remap_valid_now = remap_valid === 1'b1;

  always @(posedge core_clk) begin
    if (armed && !shifting) begin
      // reset behaviour of the core outputs
      if (!core_rst_n) begin
        model.check(host_req_ready !== 1'b1, "host_req", "host_req_ready is 1 during the core reset");
        model.check(remap_valid !== 1'b1, "remap", "remap_valid is 1 during the core reset");
      end
`ifndef PME_NETLIST
      // With the layout's delays a registered ready also settles after the half cycle, so this
      // check of the RTL is left out of netlist runs.
      if (core_rst_n && core_rst_at_negedge && valid_changed && !remap_ready_changed)
        model.check((host_req_ready === 1'b1) == ready_at_negedge, "host_req",
                    "host_req_ready changed in the cycle in which host_req_valid changed");
`endif

      // host handshake
      if (host_req_valid && host_req_ready === 1'b1 && !core_rst_n) begin
        model.fail("host_req", $sformatf("request tag %h taken while core_rst_n is low, and lost with the reset",
                                         host_req_tag));
        offering = 0;
      end else if (host_req_valid && host_req_ready === 1'b1) begin
        if (trace)
          $display("[%0.3f ns] host_req take opcode %0d %h tag %h", $realtime, current.opcode, host_req_addr,
                   host_req_tag);
        if (current.opcode == 2'd2) begin
          model.config_write(current.tag[1:0], current.logical);
          model.requests_taken++;
        end else begin
          current.tag = current_tag;
          current.address = model.physical_address(current.logical);
          model.host_taken(current);
          last_request = current;
        end
        offering = 0;
        if (current.serial > 0)
          last_taken_serial = current.serial;
      end

      // remap update
      if (last_remap_valid && !last_remap_taken && core_rst_n) begin
        model.check(remap_valid === 1'b1, "remap", "remap_valid fell before the update was taken");
        if (remap_valid === 1'b1)
          model.check(remap_slow_page == last_remap_slow && remap_fast_page == last_remap_fast
                      && remap_status == last_remap_status && remap_lines == last_remap_lines
                      && remap_started == last_remap_started, "remap",
                      $sformatf("update changed while waiting: was {%h, %h} %0d %0d %0d, now {%h, %h} %0d %0d %0d",
                                last_remap_slow, last_remap_fast, last_remap_status, last_remap_lines,
                                last_remap_started, remap_slow_page, remap_fast_page, remap_status, remap_lines,
                                remap_started));
      end
      if (remap_valid === 1'b1 && remap_ready && trace)
        $display("[%0.3f ns] remap take {%h, %h} status %0d lines %0d started %0d", $realtime, remap_slow_page,
                 remap_fast_page, remap_status, remap_lines, remap_started);
      if (remap_valid === 1'b1 && remap_ready && !core_rst_n)
        model.fail("remap", $sformatf("update {%h, %h} status %0d taken while core_rst_n is low", remap_slow_page,
                                      remap_fast_page, remap_status));
      else if (remap_valid === 1'b1 && remap_ready)
        model.report(remap_slow_page, remap_fast_page, remap_status, remap_lines, remap_started);
      last_remap_valid = remap_valid === 1'b1;
      last_remap_taken = remap_valid === 1'b1 && remap_ready;
      last_remap_slow = remap_slow_page;
      last_remap_fast = remap_fast_page;
      last_remap_status = remap_status;
      last_remap_lines = remap_lines;
      last_remap_started = remap_started;
    end else if (shifting) begin
      // an update offered before the shift is lost with it
      last_remap_valid = 0;
    end
    if (trace && (host_req_ready === 1'b1) != host_ready_seen)
      $display("[%0.3f ns] host_req_ready %0d", $realtime, host_req_ready);
    if (trace && (remap_valid === 1'b1) != remap_valid_seen)
      $display("[%0.3f ns] remap_valid %0d {%h, %h} status %0d", $realtime, remap_valid, remap_slow_page,
               remap_fast_page, remap_status);
    host_ready_seen = host_req_ready === 1'b1;
    remap_valid_seen = remap_valid === 1'b1;
    -> core_tick;
  end

  always @(posedge ft_clk)
    -> ft_tick;

  always @(posedge st_clk)
    -> st_tick;

  // ---------------------------------------------------------------
  // main

  pme_test test;
  string test_name;
  int seed;
  real watchdog_ns;

  initial begin
    armed = 0;
    host_defaults();
    controller_defaults();
    for (int tier = 0; tier < 2; tier++) begin
      commands_offered[tier] = 0;
      commands_taken[tier] = 0;
      rd_lines_returned[tier] = 0;
      waiting_writes[tier] = 0;
      orphan_lines[tier] = 0;
      half_beat[tier] = 0;
      engine_waiting[tier] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    salt = $urandom;
    model = new();
    model.run_name = test_name;
    test = new();
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    test.run(test_name);
    foreach (step_faults[name])
      $display("STEP CHECK %s: %0d changes away from its clock edge", name, step_faults[name]);
    model.summary();
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 200000.0;
    #(watchdog_ns);
    model.fail("watchdog", $sformatf("run did not finish within %0.0f ns", watchdog_ns));
    model.summary();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
