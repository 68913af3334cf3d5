`timescale 1ns/1ps
// Test sequences of the runs, driving the host side through the shared state
package pme_test_pkg;
  import bench_pkg::*;
  import host_request_pkg::*;
  import swap_record_pkg::*;
  import pme_ref_pkg::*;
  import bench_state_pkg::*;

  // a DONE update must follow within this many core cycles of the start of a
  // request stream to a committed line of the swap
  localparam int STREAM_BOUND = 1500;

  // the same for a swap under a request every cycle to one tier in scan
  // capture, where only the sequencer's hold of host_req_ready opens a slot
  localparam int SCAN_STREAM_BOUND = 450;

  // the first engine read of a swap at each tier, from its push
  localparam int FIRST_READ_BOUND = 100;
  // scan_clk cycles of each scan shift
  localparam int SHIFT_CYCLES = 300;

  `define WAIT_UNTIL(condition, cycles, what) \
    begin \
      int waited = 0; \
      while (!(condition) && waited < (cycles)) begin \
        @(core_tick); \
        waited++; \
      end \
      if (!(condition)) \
        model.fail("test", {"timed out waiting for ", what}); \
    end

  class pme_test;

    // ---------------------------------------------------------------
    // host side steps

    task wait_core(int cycles);
      repeat (cycles) @(core_tick);
    endtask

    task queue_item(host_request item);
      items_queued++;
      item.serial = items_queued;
      host_queue.push_back(item);
    endtask

    task send_wait(host_request item);
      queue_item(item);
      `WAIT_UNTIL(last_taken_serial >= item.serial, 4000, "a host request to be taken")
    endtask

    task config_write(int index, bit [45:0] data, bit [13:0] upper = 0);
      host_request item = new(2'd2, data);
      item.tag = {upper, index[1:0]};
      send_wait(item);
    endtask

    task set_enable(bit enable);
      bit [45:0] data = {$urandom, $urandom};
      data[0] = enable;
      config_write(0, data, 14'($urandom));
    endtask

    task push_swap(bit [39:0] slow, bit [39:0] fast, output int id, input bit unloaded = 0);
      int previous = model.last_push_id;
      config_write(1, {6'h0, slow});
      config_write(2, {6'h0, fast});
      id = model.last_push_id;
      if (id == previous)
        model.abort_run("test", "a descriptor push was not taken");
      model.swaps[id].unloaded = unloaded;
    endtask

    task wait_report(int id, int cycles = 20000);
      `WAIT_UNTIL(model.swaps[id].reported, cycles, $sformatf("the remap update of descriptor %0d", id))
    endtask

    task read_line(bit [45:0] logical);
      host_request item = new(2'd0, logical);
      queue_item(item);
    endtask

    task write_line(bit [45:0] logical, line_t data);
      host_request item = new(2'd1, logical, data);
      queue_item(item);
    endtask

    task scrub(bit [39:0] logical_page);
      for (int line = 0; line < 64; line++)
        read_line({logical_page, line[5:0]});
    endtask

    task fill(bit [39:0] logical_page);
      for (int line = 0; line < 64; line++)
        write_line({logical_page, line[5:0]}, random_line());
    endtask

    // wait until nothing is in flight and every descriptor is reported
    task drain(int cycles = 30000);
      traffic_pct = 0;
      hot_lines.delete();
      `WAIT_UNTIL(host_queue.size() == 0 && !offering && model.outstanding_requests() == 0
                  && model.outstanding_descriptors() == 0, cycles, "the host requests and swaps to drain")
      if (model.outstanding_requests() != 0 || model.outstanding_descriptors() != 0)
        model.abort_run("test", "the run cannot go on with requests or swaps stuck");
      wait_core(40);
    endtask

    function void check_controllers_quiet(string when);
      for (int tier = 0; tier < 2; tier++) begin
        string port = tier == 1 ? "st_wr" : "ft_wr";
        model.check(waiting_writes[tier] == 0 && !half_beat[tier], port,
                    $sformatf("%s: %0d engine writes still owed data, half beat %0d", when, waiting_writes[tier],
                              half_beat[tier]));
        model.check(orphan_lines[tier] == 0, port,
                    $sformatf("%s: %0d lines of write data with no command", when, orphan_lines[tier]));
      end
    endfunction

    function bit [39:0] random_page(bit tier);
      bit [39:0] page;
      page[38:0] = {$urandom, $urandom};
      page[39] = tier;
      return page;
    endfunction

    function void make_pages(int count);
      fast_pages.delete();
      slow_pages.delete();
      far_pages.delete();
      for (int index = 0; index < count; index++) begin
        fast_pages.push_back(random_page(0));
        slow_pages.push_back(random_page(1));
      end
      // pages that differ from another working page in one bit
      fast_pages[1] = fast_pages[0] ^ 40'h1;
      slow_pages[1] = slow_pages[0] ^ 40'h20_0000_0000;
      far_pages.push_back(random_page(0));
      far_pages.push_back(random_page(1));
      work_pages = {fast_pages, slow_pages};
      foreach (work_pages[i])
        model.touch_page(work_pages[i]);
      foreach (far_pages[i])
        model.touch_page(far_pages[i]);
    endfunction

    // a slow and a fast physical page that no waiting descriptor uses
    function void pick_pair(output bit [39:0] slow, output bit [39:0] fast);
      int tries = 0;
      do begin
        slow = slow_pages[$urandom_range(slow_pages.size() - 1)];
        fast = fast_pages[$urandom_range(fast_pages.size() - 1)];
        tries++;
      end while ((model.page_busy(slow) || model.page_busy(fast)) && tries < 100);
    endfunction

    task domain_edge(int domain);
      case (domain)
        0: @(core_tick);
        1: @(ft_tick);
        default: @(st_tick);
      endcase
    endtask

    // Returns 1 ns after a falling edge of scan_clk, which then stays low for 4 ns. In the simulator
    // an event waited on from a class can end the wait at once for a trigger made before it, so the
    // wait goes on until the edge is the one just made.
    task scan_clock_low();
      do
        @(scan_fall);
      while ($realtime != scan_fall_ns);
      #(1.0);
    endtask

    // Assert one reset away from its clock edges, at the given fraction of the
    // cycle or at a random one; an access may be offered from the first cycle
    // after it ends. With ready_high or remap_high set, the pin falls only in a
    // cycle in which that output stands at 1.
    task reset_domain(int domain, int cycles, host_request first_access = null, real fraction = -1.0,
                      bit ready_high = 0, bit remap_high = 0);
      real period = domain == 0 ? core_period : tier_period[domain - 1];
      string name = domain == 0 ? "core" : domain == 1 ? "ft" : "st";
      int tries = 0;
      bit ready_at_fall;
      bit remap_at_fall;
      forever begin
        domain_edge(domain);
        #(period * (fraction >= 0.0 ? fraction : 0.2 + 0.006 * $urandom_range(100)));
        if ((!ready_high || host_ready_now) && (!remap_high || remap_valid_now))
          break;
        tries++;
        if (tries == 400) begin
          model.fail("test", $sformatf("%s reset: host_req_ready %0d and remap_valid %0d, not the levels asked for",
                                       name, host_ready_now, remap_valid_now));
          break;
        end
      end
      ready_at_fall = host_ready_now;
      remap_at_fall = remap_valid_now;
      case (domain)
        0: begin
          core_reset_pin = 1;
          model.core_reset();
        end
        1: begin
          ft_reset_pin = 1;
          model.tier_reset(0);
        end
        default: begin
          st_reset_pin = 1;
          model.tier_reset(1);
        end
      endcase
      -> reset_change;
      $display("[%0.3f ns] %s reset asserted, host_req_ready %0d, remap_valid %0d", $realtime, name, ready_at_fall,
               remap_at_fall);
      repeat (cycles) domain_edge(domain);
      #(period * 0.3);
      if (first_access != null) begin
        items_queued++;
        first_access.serial = items_queued;
        priority_item = first_access;
      end
      case (domain)
        0: core_reset_pin = 0;
        1: ft_reset_pin = 0;
        default: st_reset_pin = 0;
      endcase
      -> reset_change;
      $display("[%0.3f ns] %s reset released", $realtime, name);
    endtask

    task reset_all();
      core_reset_pin = 1;
      ft_reset_pin = 1;
      st_reset_pin = 1;
      repeat (4) @(st_tick);
      armed = 1;
      repeat (20) @(st_tick);
      #0.2;
      core_reset_pin = 0;
      ft_reset_pin = 0;
      st_reset_pin = 0;
      -> reset_change;
      wait_core(10);
    endtask

    function void moderate_backpressure();
      for (int tier = 0; tier < 2; tier++) begin
        cmd_ready_pct[tier] = 75;
        cmd_stall_permille[tier] = 10;
        cmd_stall_min[tier] = 5;
        cmd_stall_max[tier] = 30;
        wr_ready_pct[tier] = 75;
        wr_stall_permille[tier] = 10;
        wr_stall_min[tier] = 5;
        wr_stall_max[tier] = 30;
        rd_latency_min[tier] = 2;
        rd_latency_max[tier] = 20;
        rd_gap_pct[tier] = 20;
      end
      remap_ready_pct = 70;
      remap_stall_permille = 5;
      remap_stall_min = 10;
      remap_stall_max = 60;
    endfunction

    function void ideal_controllers();
      controller_defaults();
      remap_ready_pct = 100;
      remap_stall_permille = 0;
      remap_force_low = 0;
    endfunction

    // keep a few descriptors waiting until count swaps were pushed
    task run_swaps(int count, int outstanding, int reject_pct, int scrub_every);
      int pushed = 0;
      while (pushed < count) begin
        bit [39:0] slow;
        bit [39:0] fast;
        int id;
        `WAIT_UNTIL(model.outstanding_descriptors() < outstanding, 20000, "room for another descriptor")
        pick_pair(slow, fast);
        if ($urandom_range(99) < reject_pct) begin
          if ($urandom_range(1) == 1)
            slow[39] = 0;
          else
            fast[39] = 1;
        end
        push_swap(slow, fast, id);
        pushed++;
        if (scrub_every > 0 && pushed % scrub_every == 0)
          scrub(work_pages[$urandom_range(work_pages.size() - 1)]);
      end
    endtask

    // Wait for a swap to read on both tiers and to be reported, each within
    // its bound of the push. A swap that misses either is reported with what
    // was missing, and all three resets then clear the block.
    task bounded_swap(int id, int bound, string why, output bit hung);
      int waited = 0;
      string missing = "";
      while (waited < FIRST_READ_BOUND && (model.swaps[id].reads_taken[0] == 0 || model.swaps[id].reads_taken[1] == 0)) begin
        @(core_tick);
        waited++;
      end
      for (int tier = 0; tier < 2; tier++)
        if (model.swaps[id].reads_taken[tier] == 0 && missing == "")
          missing = $sformatf("no %s engine read of swap %0d within %0d core cycles of its push", tier == 1 ? "st" : "ft",
                              id, FIRST_READ_BOUND);
      while (missing == "" && waited < bound && !model.swaps[id].reported) begin
        @(core_tick);
        waited++;
      end
      if (missing == "" && !model.swaps[id].reported)
        missing = $sformatf("swap %0d not reported within %0d core cycles of its push: reads %0d/%0d, writes done %0d/%0d",
                            id, bound, model.swaps[id].reads_taken[0], model.swaps[id].reads_taken[1],
                            model.swaps[id].writes_done[0], model.swaps[id].writes_done[1]);
      hung = missing != "";
      if (hung) begin
        model.fail(model.swaps[id].reads_taken[0] == 0 ? "ft_cmd" : model.swaps[id].reads_taken[1] == 0 ? "st_cmd" : "remap",
                   {why, ": ", missing});
        model.dump_outstanding();
        reset_everything();
      end
    endtask

    // Write both pages, swap them under light traffic and read them back. With
    // a bound, the swap must also start on both tiers and be reported in time.
    task checked_swap(string why, int bound = 0);
      bit [39:0] slow;
      bit [39:0] fast;
      int id;
      int checked;
      bit hung;
      pick_pair(slow, fast);
      fill(model.logical_page(slow));
      fill(model.logical_page(fast));
      traffic_pct = 30;
      push_swap(slow, fast, id);
      if (bound > 0) begin
        bounded_swap(id, bound, why, hung);
        if (hung)
          return;
        $display("[%0.3f ns] %s: swap %0d first reads after %0.3f/%0.3f ns, reported after %0.3f ns", $realtime, why,
                 id, model.swaps[id].first_read_ns[0] - model.swaps[id].push_ns,
                 model.swaps[id].first_read_ns[1] - model.swaps[id].push_ns,
                 model.swaps[id].report_ns - model.swaps[id].push_ns);
      end
      wait_report(id);
      model.check(model.swaps[id].status == DONE, "remap", $sformatf("%s: swap %0d not DONE", why, id));
      drain();
      checked = model.reads_checked;
      scrub(model.logical_page(slow));
      scrub(model.logical_page(fast));
      drain();
      checked = model.reads_checked - checked;
      model.check(checked == 128, "test", $sformatf("%s: %0d of 128 reads of the swapped pages were checked", why, checked));
      $display("[%0.3f ns] %s: swap {%h, %h} checked", $realtime, why, slow, fast);
    endtask

    // ---------------------------------------------------------------
    // runs

    task test_workload();
      ideal_controllers();
      set_enable(1);

      // unloaded swaps: controllers always ready, reads returned back to back
      for (int index = 0; index < 3; index++) begin
        bit [39:0] slow;
        bit [39:0] fast;
        int id;
        pick_pair(slow, fast);
        push_swap(slow, fast, id, 1);
        wait_report(id);
        $display("[%0.3f ns] unloaded swap %0d: first slow read return at %0.3f ns, last write beat at %0.3f ns",
                 $realtime, id, model.swaps[id].first_st_return_ns, model.swaps[id].last_beat_ns);
        if (index == 2) begin
          scrub(model.logical_page(slow));
          scrub(model.logical_page(fast));
          drain();
        end
      end

      // sustained swaps with host traffic
      moderate_backpressure();
      traffic_pct = 60;
      write_pct = 40;
      focus_pct = 50;
      valid_gap_pct = 10;
      run_swaps(14, 4, 0, 4);
      drain();
      check_controllers_quiet("after the workload");
    endtask

    // a request every cycle to one tier while a swap runs
    task saturate_tier(int tier, int bound);
      bit [39:0] slow;
      bit [39:0] fast;
      bit [39:0] pages [$];
      int id;
      int elapsed;
      realtime start_ns;
      ideal_controllers();
      pick_pair(slow, fast);
      pages = tier == 1 ? slow_pages : fast_pages;
      foreach (pages[i])
        if (pages[i] != slow && pages[i] != fast)
          for (int line = 0; line < 4; line++)
            hot_lines.push_back({model.logical_page(pages[i]), 6'($urandom_range(63))});
      traffic_pct = 100;
      valid_gap_pct = 0;
      write_pct = 50;
      push_swap(slow, fast, id);
      start_ns = $realtime;
      wait_report(id, bound + 500);
      elapsed = int'(($realtime - start_ns) / core_period);
      model.check(model.swaps[id].reported && elapsed <= bound, "remap",
                  $sformatf("swap under saturating traffic to %s %s after %0d core cycles, bound %0d",
                            tier == 1 ? "st" : "ft", model.swaps[id].reported ? "reported" : "not reported",
                            elapsed, bound));
      $display("[%0.3f ns] saturating traffic to %s: update after %0d core cycles", $realtime, tier == 1 ? "st" : "ft",
               elapsed);
      drain();
    endtask

    task test_random();
      for (int tier = 0; tier < 2; tier++) begin
        cmd_ready_pct[tier] = 50 + $urandom_range(50);
        cmd_stall_permille[tier] = $urandom_range(20);
        cmd_stall_min[tier] = 2;
        cmd_stall_max[tier] = 2 + $urandom_range(60);
        wr_ready_pct[tier] = 50 + $urandom_range(50);
        wr_stall_permille[tier] = $urandom_range(20);
        wr_stall_min[tier] = 2;
        wr_stall_max[tier] = 2 + $urandom_range(60);
        rd_latency_min[tier] = 1 + $urandom_range(4);
        rd_latency_max[tier] = rd_latency_min[tier] + $urandom_range(40);
        rd_gap_pct[tier] = $urandom_range(40);
      end
      remap_ready_pct = 40 + $urandom_range(60);
      remap_stall_permille = $urandom_range(10);
      remap_stall_min = 5;
      remap_stall_max = 80;
      $display("random settings: cmd ready %0d/%0d %%, wr ready %0d/%0d %%, read latency %0d-%0d/%0d-%0d, remap ready %0d %%",
               cmd_ready_pct[0], cmd_ready_pct[1], wr_ready_pct[0], wr_ready_pct[1], rd_latency_min[0],
               rd_latency_max[0], rd_latency_min[1], rd_latency_max[1], remap_ready_pct);
      set_enable(1);
      traffic_pct = 50 + $urandom_range(40);
      write_pct = 30 + $urandom_range(30);
      focus_pct = 40 + $urandom_range(40);
      valid_gap_pct = $urandom_range(20);
      run_swaps(10, 3, 10, 3);
      drain();
      saturate_tier($urandom_range(1), STREAM_BOUND);
      foreach (work_pages[i])
        scrub(work_pages[i]);
      drain();
      check_controllers_quiet("after the random run");
    endtask

    task test_backpressure();
      for (int tier = 0; tier < 2; tier++) begin
        cmd_ready_pct[tier] = 70;
        cmd_stall_permille[tier] = 6;
        cmd_stall_min[tier] = 100;
        cmd_stall_max[tier] = 400;
        wr_ready_pct[tier] = 70;
        wr_stall_permille[tier] = 6;
        wr_stall_min[tier] = 100;
        wr_stall_max[tier] = 400;
        rd_latency_min[tier] = 1;
        rd_latency_max[tier] = 10 + 30 * tier;
        rd_gap_pct[tier] = 30;
      end
      remap_ready_pct = 60;
      remap_stall_permille = 5;
      remap_stall_min = 100;
      remap_stall_max = 300;
      set_enable(1);
      traffic_pct = 85;
      write_pct = 50;
      focus_pct = 60;
      run_swaps(6, 3, 0, 0);
      drain(60000);
      ideal_controllers();
      foreach (work_pages[i])
        scrub(work_pages[i]);
      drain();
      check_controllers_quiet("after the back-pressure run");
    endtask

    // each reset alone in mid-swap, then a swap whose data is checked
    task reset_mid_traffic(int domain);
      int first;
      int second;
      int checked;
      bit [39:0] slow;
      bit [39:0] fast;
      host_request access;
      moderate_backpressure();
      rd_latency_min[1] = 10;
      rd_latency_max[1] = 40;
      traffic_pct = 60;
      write_pct = 50;
      focus_pct = 70;
      valid_gap_pct = 0;
      pick_pair(slow, fast);
      push_swap(slow, fast, first);
      pick_pair(slow, fast);
      push_swap(slow, fast, second);
      `WAIT_UNTIL(model.swaps[first].reads_taken[1] >= 20, 8000, "the first swap to reach line 20")

      // held requests to lines in transit, then a request every cycle around the reset
      for (int line = 0; line < 64 && host_queue.size() < 6; line++)
        if (model.line_in_transit(first, line)) begin
          write_line({model.logical_page(model.swaps[first].slow), line[5:0]}, random_line());
          read_line({model.logical_page(model.swaps[first].fast), line[5:0]});
        end
      traffic_pct = 100;
      wait_core(8);

      access = new(2'd0, {model.logical_page(domain == 2 ? model.swaps[first].slow : model.swaps[first].fast), 6'd0});
      access.must_own = domain == 0;
      // the reset controller takes a command in the first cycle after its reset
      if (domain != 0) begin
        cmd_ready_pct[domain - 1] = 100;
        cmd_stall_permille[domain - 1] = 0;
      end
      reset_domain(domain, 20, access);
      `WAIT_UNTIL(last_taken_serial >= access.serial, 40, "the request offered in the first cycle after the reset")
      wait_core(30);
      traffic_pct = 40;
      if (domain == 0)
        set_enable(1);
      if (domain != 0) begin
        wait_report(first);
        model.check(model.swaps[first].status == ABORTED, "remap",
                    $sformatf("swap %0d live at the reset reported with status %0d", first, model.swaps[first].status));
      end
      drain();
      check_controllers_quiet("after the reset");

      // the lines of the aborted swap
      checked = model.reads_checked;
      scrub(model.logical_page(model.swaps[first].slow));
      scrub(model.logical_page(model.swaps[first].fast));
      drain();
      $display("[%0.3f ns] swap %0d: status %0d lines %0d started %0d, %0d of its lines checked after the reset",
               $realtime, first, model.swaps[first].status, model.swaps[first].lines, model.swaps[first].started,
               model.reads_checked - checked);
      checked_swap("after the reset in mid-traffic");
    endtask

    // (a) the running controller is owed the high beat of a write at the abort
    task reset_owed_beat(int domain);
      int running = domain == 1 ? 1 : 0;
      string name = domain == 0 ? "the core reset" : "the abort";
      int id;
      bit [39:0] slow;
      bit [39:0] fast;
      ideal_controllers();
      traffic_pct = 20;
      focus_pct = 50;
      pick_pair(slow, fast);
      fill(model.logical_page(slow));
      fill(model.logical_page(fast));
      drain();
      traffic_pct = 20;
      wr_stop_after_low[running] = 1;
      push_swap(slow, fast, id);
      `WAIT_UNTIL(half_beat[running], 4000, "a controller holding the low beat of a write")
      wait_core(5);
      model.check(half_beat[running] && waiting_writes[running] > 0, running == 1 ? "st_wr" : "ft_wr",
                  "no write command waiting for its high beat before the reset");
      reset_domain(domain, 20, null, -1.0, domain == 0);
      wait_core(60);
      wr_stop_after_low[running] = 0;
      `WAIT_UNTIL(!half_beat[running] && waiting_writes[running] == 0 && orphan_lines[running] == 0, 400,
                  {"the owed high beat after ", name})
      if (domain == 0) begin
        set_enable(1);
      end else begin
        wait_report(id);
        model.check(model.swaps[id].status == ABORTED, "remap",
                    $sformatf("swap %0d status %0d, expected ABORTED", id, model.swaps[id].status));
      end
      drain();
      check_controllers_quiet({"after ", name, " with an owed beat"});
      checked_swap({"after ", name, " with an owed beat"});
    endtask

    // (b) a held write to a committed line must go to the new location
    task reset_held_write(int domain);
      int reset_tier = domain - 1;
      int other = 1 - reset_tier;
      int id;
      int checked;
      bit [39:0] slow;
      bit [39:0] fast;
      bit [39:0] old_page;
      host_request older;
      host_request held_write;
      ideal_controllers();
      traffic_pct = 0;
      // the reset tier returns nothing, so no line commits
      pick_pair(slow, fast);
      fill(model.logical_page(slow));
      fill(model.logical_page(fast));
      drain();
      rd_line_limit[reset_tier] = rd_lines_returned[reset_tier];
      push_swap(slow, fast, id);
      old_page = model.logical_page(reset_tier == 1 ? slow : fast);
      `WAIT_UNTIL(model.swaps[id].reads_taken[0] >= 8 && model.swaps[id].reads_taken[1] >= 8, 4000, "reads of 8 lines")
      older = new(2'd0, {old_page, 6'd6});
      queue_item(older);
      held_write = new(2'd1, {old_page, 6'd2}, random_line());
      held_write.must_partner = 1;
      send_wait(held_write);
      wait_core(20);
      rd_line_limit[reset_tier] = rd_lines_returned[reset_tier] + 3;
      `WAIT_UNTIL(model.line_written(id, 2), 4000, "line 2 to be written on both tiers")
      wait_core(40);
      model.check(model.outstanding_requests() == 2 && !held_write.offered, "test",
                  "the write to the committed line was not held behind the older request");
      reset_domain(domain, 20);
      `WAIT_UNTIL(held_write.offered, 2000, "the held write to leave")
      rd_line_limit[reset_tier] = -1;
      wait_report(id);
      model.check(model.swaps[id].status == ABORTED, "remap",
                  $sformatf("swap %0d status %0d, expected ABORTED", id, model.swaps[id].status));
      drain();
      checked = model.reads_checked;
      scrub(model.logical_page(other == 1 ? slow : fast));
      drain();
      checked = model.reads_checked - checked;
      $display("[%0.3f ns] held write: swap %0d lines %0d started %0d, %0d lines of the kept page checked",
               $realtime, id, model.swaps[id].lines, model.swaps[id].started, checked);
      model.check(checked == model.swaps[id].lines + 64 - model.swaps[id].started, "test",
                  "lines of the kept page below remap_lines or from remap_started on were left unchecked");
      checked_swap("after the abort with a held write");
    endtask

    // (c) a core reset while a command FIFO holds commands
    task reset_core_fifo();
      int id;
      bit [39:0] slow;
      bit [39:0] fast;
      ideal_controllers();
      traffic_pct = 0;
      pick_pair(slow, fast);
      push_swap(slow, fast, id);
      cmd_force_low[0] = 1;
      for (int index = 0; index < 40; index++) begin
        host_request item = new(2'($urandom_range(1)),
                                {fast_pages[$urandom_range(fast_pages.size() - 1)], 6'($urandom_range(63))},
                                random_line());
        queue_item(item);
      end
      wait_core(200);
      model.check(host_queue.size() > 0, "host_req", "host_req_ready stayed 1 with the fast-tier port stalled");
      reset_domain(0, 20);
      host_queue.delete();
      drop_offer = 1;
      wait_core(20);
      cmd_force_low[0] = 0;
      wait_core(200);
      drain();
      check_controllers_quiet("after the core reset with a full FIFO");
      set_enable(1);
      checked_swap("after the core reset with a full FIFO");
    endtask

    // the stalled controller still holds its engine command or owed beat
    function void check_stalled(int tier, bit owe_beat, string when);
      string port = tier == 1 ? "st" : "ft";
      if (owe_beat)
        model.check(half_beat[tier] && waiting_writes[tier] > 0, {port, "_wr"},
                    {"no engine write waiting for its high beat ", when});
      else
        model.check(engine_waiting[tier], {port, "_cmd"}, {"no engine command offered and waiting ", when});
    endfunction

    // (d) A tier reset aborts a swap while the other tier's controller holds
    // cmd_ready at 0 with an engine command offered, or wr_ready at 0 with the
    // high beat of an engine write owed, so that the other port stays in its
    // drain. A core reset alone then ends that abort request, and core raises
    // the next one with the other epoch while the port still drains. With
    // overlap set, the core pin falls 11.2 to 12.8 ns after the tier pin held
    // for 40 tier cycles, by when the other port has taken the abort, and
    // rises inside the tier reset. The stall ends 50 core cycles after the
    // last reset, and the next swap must run on both tiers.
    task reset_core_in_drain(int reset_tier, bit owe_beat, bit overlap);
      int stalled = 1 - reset_tier;
      string ready = owe_beat ? "wr_ready" : "cmd_ready";
      string name;
      int first;
      bit [39:0] slow;
      bit [39:0] fast;
      name = $sformatf("the core reset during the %s abort with %s_%s held at 0", reset_tier == 1 ? "st" : "ft",
                       stalled == 1 ? "st" : "ft", ready);
      ideal_controllers();
      traffic_pct = 0;

      // The command epoch turns over at every abort and restarts at each core
      // reset. We reset core first, so that the tier reset's abort carries
      // another epoch than the one that the next core reset raises.
      drain();
      reset_domain(0, 20);
      wait_core(40);
      set_enable(1);

      pick_pair(slow, fast);
      push_swap(slow, fast, first);
      if (owe_beat) begin
        `WAIT_UNTIL(model.swaps[first].writes_taken[stalled] >= 4, 4000, "four engine writes on the stalled tier")
        wr_stop_after_low[stalled] = 1;
        `WAIT_UNTIL(half_beat[stalled], 4000, "a controller holding the low beat of a write")
      end else begin
        `WAIT_UNTIL(model.swaps[first].reads_taken[stalled] >= 8, 4000, "eight engine reads on the stalled tier")
        cmd_force_low[stalled] = 1;
      end
      wait_core(30);
      check_stalled(stalled, owe_beat, "at the tier reset");

      if (overlap) begin
        fork
          reset_domain(reset_tier + 1, 40);
          begin
            wait (reset_tier == 1 ? st_reset_pin : ft_reset_pin);
            #(11.0);
            reset_domain(0, 16 + $urandom_range(10));
            model.check(reset_tier == 1 ? st_reset_pin : ft_reset_pin, "test", "the core reset ended after the tier reset");
          end
        join
      end else begin
        reset_domain(reset_tier + 1, 16);
        #(1.0 + 0.1 * $urandom_range(390));
        model.check(model.swaps[first].reported && model.swaps[first].status == ABORTED, "remap",
                    $sformatf("swap %0d not reported ABORTED before the core reset", first));
        check_stalled(stalled, owe_beat, "at the core reset");
        reset_domain(0, 16 + $urandom_range(10));
      end
      wait_core(50);
      check_stalled(stalled, owe_beat, "50 cycles after the resets");
      cmd_force_low[stalled] = 0;
      wr_stop_after_low[stalled] = 0;
      drain();
      check_controllers_quiet({"after ", name});
      set_enable(1);
      checked_swap({"after ", name}, STREAM_BOUND);
    endtask

    task test_reset(int domain);
      set_enable(1);
      reset_mid_traffic(domain);
      if (domain == 0) begin
        set_enable(1);
        reset_owed_beat(0);
        reset_core_fifo();
        reset_core_in_drain(0, 0, 1);
        reset_core_in_drain(1, 1, 1);
      end else begin
        reset_owed_beat(domain);
        reset_held_write(domain);
        reset_core_in_drain(domain - 1, 0, 0);
        reset_core_in_drain(domain - 1, 1, 0);
      end
    endtask

    // Core resets with one command FIFO drained after a swap under traffic, so
    // that its pointers stand away from zero and its port has nothing to
    // offer. The other tier is stalled with its FIFO full, which holds
    // host_req_ready at 0 across the reset edge. Then the core reset in
    // mid-traffic. The reset lag bench runs this with the core reset reaching
    // the tier sides late.
    task test_reset_lag();
      moderate_backpressure();
      set_enable(1);
      for (int round = 0; round < 4; round++) begin
        int stalled = round % 2;
        int drained = 1 - stalled;
        bit [39:0] slow;
        bit [39:0] fast;
        bit [39:0] pages [$];
        int id;
        int offered;
        traffic_pct = 50;
        write_pct = 50;
        focus_pct = 50;
        pick_pair(slow, fast);
        push_swap(slow, fast, id);
        wait_report(id);
        drain();

        // move the drained FIFO's pointers by a different count each round
        pages = drained == 1 ? slow_pages : fast_pages;
        for (int index = 0; index <= round * 3; index++)
          read_line({model.logical_page(pages[$urandom_range(pages.size() - 1)]), 6'($urandom_range(63))});
        drain();

        cmd_force_low[stalled] = 1;
        pages = stalled == 1 ? slow_pages : fast_pages;
        for (int index = 0; index < 40; index++)
          read_line({model.logical_page(pages[$urandom_range(pages.size() - 1)]), 6'($urandom_range(63))});
        wait_core(200);
        model.check(host_queue.size() > 0 && !host_ready_seen, "host_req",
                    $sformatf("host_req_ready is 1 with the %s port stalled", stalled == 1 ? "st" : "ft"));
        offered = commands_offered[drained];
        reset_domain(0, 20);
        host_queue.delete();
        drop_offer = 1;
        wait_core(40);
        model.check(commands_offered[drained] == offered, drained == 1 ? "st_cmd" : "ft_cmd",
                    $sformatf("%0d commands offered after a core reset with the FIFO drained",
                              commands_offered[drained] - offered));
        cmd_force_low[stalled] = 0;
        drain();
        check_controllers_quiet("after a core reset with a drained FIFO");
        set_enable(1);
      end
      checked_swap("after core resets with drained FIFOs");
      reset_mid_traffic(0);
    endtask

    // ---------------------------------------------------------------
    // outputs during the core reset, and a committed swap at a tier reset

    // A core reset with the block idle, host_req_ready at 1 and a request
    // offered in every cycle, the pin falling at the given fraction of the
    // core cycle. Requests taken before the reset may be dropped, but none may
    // reach a tier twice, and one offered at a port must be taken there.
    task reset_ready_high(real fraction);
      int dropped = 0;
      int taken;
      ideal_controllers();
      traffic_pct = 100;
      write_pct = 50;
      valid_gap_pct = 0;
      wait_core(100);
      reset_domain(0, 20, null, fraction, 1);

      // requests after the reset are taken and routed
      taken = model.requests_taken;
      wait_core(60);
      taken = model.requests_taken - taken;
      model.check(taken >= 20, "host_req", $sformatf("%0d requests taken in 60 cycles after the core reset", taken));
      drain();
      foreach (model.stale[tag])
        if (model.stale[tag].generation == model.generation - 1) begin
          dropped++;
          model.check(!model.stale[tag].offered, model.tier_port(model.stale[tag].offer_tier),
                      $sformatf("tag %h, offered before the core reset, never reached its controller", 16'(tag)));
        end
      $display("[%0.3f ns] ready high: %0d requests outstanding at the reset, %0d dropped, %0d taken in 60 cycles after it",
               $realtime, model.core_reset_outstanding, dropped, taken);
      set_enable(1);
    endtask

    // A core reset while a DONE update waits with remap_ready held at 0.
    // remap_ready rises as the pin falls, so that an update still offered at a
    // core edge during the reset would be taken. No update may follow.
    task reset_update_waiting(real fraction);
      bit [39:0] slow;
      bit [39:0] fast;
      int id;
      int offered = 0;
      ideal_controllers();
      traffic_pct = 30;
      pick_pair(slow, fast);
      remap_force_low = 1;
      push_swap(slow, fast, id);
      `WAIT_UNTIL(remap_valid_seen, 4000, "the DONE update")
      wait_core(20);
      model.check(model.line_written(id, 63) && remap_valid_seen, "remap",
                  $sformatf("swap %0d not written with its update waiting", id));
      fork
        begin
          wait (core_reset_pin);
          remap_force_low = 0;
        end
      join_none
      reset_domain(0, 20, null, fraction, 0, 1);
      repeat (200) begin
        @(core_tick);
        if (remap_valid_seen)
          offered++;
      end
      model.check(offered == 0, "remap",
                  $sformatf("remap_valid 1 in %0d of 200 cycles after the core reset dropped the waiting update", offered));
      drain();
      set_enable(1);
      checked_swap("after the core reset with an update waiting");
    endtask

    // A tier reset while swap first has all 64 lines committed and its DONE
    // update is not taken, and swap second is stopped mid-way by withheld
    // slow returns. With the slow tier reset, the first swap's update also
    // waits for a held request to its line 63, queued behind one to line 0 of
    // the second swap, which stays in transit.
    task reset_committed(int domain);
      int reset_tier = domain - 1;
      int first;
      int second;
      int checked;
      bit [39:0] slow;
      bit [39:0] fast;
      bit [39:0] kept;
      bit [39:0] lost;
      host_request older;
      host_request held;
      bit moved = 0;
      ideal_controllers();
      traffic_pct = 0;
      pick_pair(slow, fast);
      fill(model.logical_page(slow));
      fill(model.logical_page(fast));
      drain();
      remap_force_low = 1;
      // the slow returns of the first swap, short of its last line with the
      // slow tier reset, and five of the second's otherwise
      rd_line_limit[1] = rd_lines_returned[1] + (domain == 2 ? 63 : 69);
      push_swap(slow, fast, first);
      pick_pair(slow, fast);
      push_swap(slow, fast, second);
      // the page whose data moved off the reset tier keeps it
      kept = model.logical_page(model.swaps[first].page_at(reset_tier));
      lost = model.logical_page(model.swaps[first].page_at(1 - reset_tier));

      if (domain == 2) begin
        `WAIT_UNTIL(model.line_written(first, 62) && model.line_in_transit(second, 0), 4000,
                    "line 62 of the first swap and line 0 of the second in transit")
        older = new(2'd0, {model.logical_page(model.swaps[second].slow), 6'd0});
        older.must_own = 1;
        send_wait(older);
        held = new(2'd1, {model.logical_page(model.swaps[first].slow), 6'd63}, random_line());
        held.must_partner = 1;
        send_wait(held);
        rd_line_limit[1]++;
        `WAIT_UNTIL(model.line_written(first, 63), 4000, "line 63 of the first swap")
        repeat (100) begin
          @(core_tick);
          moved = moved || older.offered || held.offered || remap_valid_seen;
        end
        model.check(!moved, "remap", "the held requests left, or the update rose, before the reset");
      end else begin
        `WAIT_UNTIL(remap_valid_seen, 4000, "the DONE update of the first swap")
        wait_written_still(second);
      end
      model.check(model.line_written(first, 63) && model.written_lines(second) < 64, "test",
                  $sformatf("swap %0d written and swap %0d not, before the reset", first, second));
      reset_domain(domain, 20);
      rd_line_limit[1] = -1;
      remap_force_low = 0;

      wait_report(first);
      wait_report(second);
      model.check(model.swaps[first].status == DONE && model.swaps[first].lines == 64
                  && model.swaps[first].started == 64, "remap",
                  $sformatf("swap %0d, committed before the reset, reported status %0d lines %0d started %0d", first,
                            model.swaps[first].status, model.swaps[first].lines, model.swaps[first].started));
      model.check(model.swaps[second].status == ABORTED, "remap",
                  $sformatf("swap %0d, live at the reset, reported status %0d", second, model.swaps[second].status));
      drain();
      check_controllers_quiet("after the reset with a committed swap");

      // the kept page reads back whole, the lost one is undefined
      checked = model.reads_checked;
      scrub(kept);
      scrub(lost);
      drain();
      checked = model.reads_checked - checked;
      model.check(checked == 64, "test",
                  $sformatf("%0d reads of the committed swap's pages checked, expected the 64 of the kept page", checked));
      $display("[%0.3f ns] committed swap at the %s reset: swap %0d DONE, swap %0d ABORTED with %0d lines",
               $realtime, reset_tier == 1 ? "st" : "ft", first, second, model.swaps[second].lines);
      checked_swap({"after the ", reset_tier == 1 ? "st" : "ft", " reset with a committed swap"});
    endtask

    task test_reset_outputs();
      real fractions [5] = '{0.06, 0.24, 0.53, 0.71, 0.86};
      set_enable(1);
      foreach (fractions[round])
        reset_ready_high(fractions[round] + 0.001 * $urandom_range(80));
      checked_swap("after the core resets with host_req_ready at 1");
      reset_update_waiting(0.15 + 0.001 * $urandom_range(250));
      reset_update_waiting(0.55 + 0.001 * $urandom_range(300));
      reset_committed(1);
      reset_committed(2);
    endtask

    task test_directed();
      bit [39:0] slow;
      bit [39:0] fast;
      int id;
      int second;
      ideal_controllers();

      // ENABLE, the ignored register and ignored bits
      pick_pair(slow, fast);
      push_swap(slow, fast, id);
      wait_core(300);
      model.check(model.swaps[id].reads_taken[0] + model.swaps[id].reads_taken[1] == 0, "ft_cmd",
                  "a descriptor started while ENABLE was 0");
      config_write(3, 46'h3FFF_FFFF_FFFF);
      config_write(0, 46'h3FFF_FFFF_FFFE, 14'h3FFF);
      wait_core(300);
      model.check(model.swaps[id].reads_taken[0] + model.swaps[id].reads_taken[1] == 0, "ft_cmd",
                  "a descriptor started after writes that leave ENABLE at 0");
      config_write(0, 46'h2AAA_AAAA_AAAB, 14'h2AAA);
      wait_report(id);
      drain();
      $display("[%0.3f ns] directed: ENABLE and ignored writes done", $realtime);

      // DESC_SLOW keeps its value, bits above 39 are ignored, a busy page waits
      pick_pair(slow, fast);
      config_write(1, {6'h3F, slow});
      config_write(2, {6'h3F, fast});
      id = model.last_push_id;
      fast = fast_pages[(fast == fast_pages[0]) ? 2 : 0];
      config_write(2, {6'h15, fast});
      second = model.last_push_id;
      remap_force_low = 1;
      `WAIT_UNTIL(remap_valid_seen, 4000, "the first update of the busy-page pair")
      wait_core(200);
      model.check(model.swaps[second].reads_taken[0] + model.swaps[second].reads_taken[1] == 0, "st_cmd",
                  "a descriptor whose page is busy started before the busy entry's update was taken");
      remap_force_low = 0;
      wait_report(second);
      model.check(model.swaps[second].first_read_ns[1] > model.swaps[id].report_ns, "st_cmd",
                  "the busy-page descriptor read before the first update was taken");
      drain();
      $display("[%0.3f ns] directed: DESC_SLOW and busy page done", $realtime);

      // rejected descriptors
      begin
        int bad [3];
        pick_pair(slow, fast);
        push_swap({1'b0, slow[38:0]}, fast, bad[0]);
        push_swap(slow, {1'b1, fast[38:0]}, bad[1]);
        push_swap(fast, slow, bad[2]);
        push_swap(slow, fast, id);
        wait_report(id);
        drain();
        for (int index = 0; index < 3; index++)
          model.check(model.swaps[bad[index]].status == REJECTED, "remap",
                      $sformatf("bad descriptor %0d reported with status %0d", bad[index], model.swaps[bad[index]].status));
      end
      $display("[%0.3f ns] directed: rejected descriptors done", $realtime);

      // clearing ENABLE stops no live swap
      pick_pair(slow, fast);
      push_swap(slow, fast, id);
      `WAIT_UNTIL(model.swaps[id].reads_taken[1] >= 10, 4000, "the swap to start")
      set_enable(0);
      pick_pair(slow, fast);
      push_swap(slow, fast, second);
      wait_report(id);
      wait_core(400);
      model.check(model.swaps[second].reads_taken[0] + model.swaps[second].reads_taken[1] == 0, "st_cmd",
                  "a descriptor started after ENABLE was cleared");
      set_enable(1);
      wait_report(second);
      drain();
      $display("[%0.3f ns] directed: ENABLE cleared during a swap done", $realtime);

      // reserved opcode during a swap
      pick_pair(slow, fast);
      push_swap(slow, fast, id);
      `WAIT_UNTIL(model.swaps[id].reads_taken[1] >= 4, 4000, "the swap to start")
      for (int index = 0; index < 24; index++) begin
        bit [39:0] page = index % 2 == 1 ? model.logical_page(slow) : work_pages[$urandom_range(work_pages.size() - 1)];
        host_request item = new(2'd3, {page, 6'($urandom_range(63))}, random_line());
        queue_item(item);
      end
      wait_report(id);
      drain();
      scrub(model.logical_page(slow));
      scrub(model.logical_page(fast));
      drain();
      $display("[%0.3f ns] directed: reserved opcode done", $realtime);

      // host path with idle ports
      for (int index = 0; index < 32; index++) begin
        host_request item = new(2'($urandom_range(1)),
                                {work_pages[$urandom_range(work_pages.size() - 1)], 6'($urandom_range(63))},
                                random_line());
        item.measure_path = 1;
        send_wait(item);
        wait_core(30);
      end
      drain();
      $display("[%0.3f ns] directed: host path ft %0.3f ns, st %0.3f ns at most over %0d requests", $realtime,
               model.max_path_ns[0], model.max_path_ns[1], model.path_samples);

      // sixteen held requests, and a read behind a held write to the same line
      begin
        int taken;
        rd_line_limit[1] = rd_lines_returned[1];
        pick_pair(slow, fast);
        push_swap(slow, fast, id);
        // the engine's reads can fill a FIFO and hold host_req_ready low, so wait for all of them
        `WAIT_UNTIL(model.swaps[id].reads_taken[0] == 64 && model.swaps[id].reads_taken[1] == 64, 4000,
                    "reads of all lines")
        wait_core(20);
        taken = model.requests_taken;
        for (int index = 0; index < 12; index++) begin
          bit [39:0] page = model.logical_page(index % 2 == 1 ? slow : fast);
          bit [5:0] line = 6'($urandom_range(11));
          write_line({page, line}, random_line());
          read_line({page, line});
        end
        wait_core(100);
        taken = model.requests_taken - taken;
        model.check(taken == 16, "host_req", $sformatf("%0d requests to lines in transit taken, expected 16", taken));
        model.check(!host_ready_seen, "host_req", "host_req_ready is 1 with sixteen requests held");
        rd_line_limit[1] = -1;
        wait_report(id);
        drain();
        scrub(model.logical_page(slow));
        scrub(model.logical_page(fast));
        drain();
      end
      $display("[%0.3f ns] directed: full held-request queue done", $realtime);

      // requests held on the last line while it commits, remap_ready high
      begin
        bit [39:0] page_slow;
        bit [39:0] page_fast;
        rd_line_limit[1] = rd_lines_returned[1] + 63;
        pick_pair(slow, fast);
        push_swap(slow, fast, id);
        page_slow = model.logical_page(slow);
        page_fast = model.logical_page(fast);
        `WAIT_UNTIL(model.swaps[id].reads_taken[0] == 64 && model.swaps[id].reads_taken[1] == 64
                    && model.line_written(id, 62), 6000, "lines 0 to 62 to be written")
        for (int index = 0; index < 4; index++) begin
          write_line({page_slow, 6'd63}, random_line());
          read_line({page_fast, 6'd63});
          write_line({page_fast, 6'd63}, random_line());
          read_line({page_slow, 6'd63});
        end
        wait_core(20);
        // committed line 62 of both pages carries traffic through the handshake
        hot_lines.push_back({page_slow, 6'd62});
        hot_lines.push_back({page_fast, 6'd62});
        traffic_pct = 100;
        rd_line_limit[1] = -1;
        wait_report(id);
        wait_core(100);
        drain();
        scrub(page_slow);
        scrub(page_fast);
        drain();
      end
      $display("[%0.3f ns] directed: requests held on the last line done", $realtime);

      // a request every cycle to one committed line during the swap
      begin
        realtime start_ns;
        int elapsed;
        pick_pair(slow, fast);
        push_swap(slow, fast, id);
        `WAIT_UNTIL(model.line_written(id, 0), 4000, "line 0 to be written")
        wait_core(20);
        hot_lines.push_back({model.logical_page(slow), 6'd0});
        traffic_pct = 100;
        write_pct = 50;
        start_ns = $realtime;
        wait_report(id, STREAM_BOUND + 500);
        elapsed = int'(($realtime - start_ns) / core_period);
        model.check(model.swaps[id].reported && elapsed <= STREAM_BOUND, "remap",
                    $sformatf("DONE update %0d core cycles after the stream to a committed line began, bound %0d",
                              elapsed, STREAM_BOUND));
        $display("[%0.3f ns] directed: stream to a committed line, update after %0d core cycles", $realtime, elapsed);
        drain();
      end

      // a full descriptor queue drops a push and reports it at once
      begin
        int dropped;
        set_enable(0);
        config_write(1, {6'h0, 1'b0, slow[38:0]});
        for (int index = 0; index < 128; index++)
          config_write(2, {6'h0, fast_pages[index % fast_pages.size()] ^ 40'(index << 8)});
        config_write(1, {6'h0, slow});
        config_write(2, {6'h0, fast});
        dropped = model.last_push_id;
        `WAIT_UNTIL(model.swaps[dropped].reported, 20, "the DROPPED update")
        model.check(model.swaps[dropped].status == DROPPED, "remap", "push into a full queue not reported DROPPED");
        // with one DROPPED update waiting at the port, a second drop fills the drop register
        remap_force_low = 1;
        config_write(2, {6'h0, fast});
        wait_core(5);
        config_write(2, {6'h0, fast});
        wait_core(5);
        begin
          int ready_cycles = 0;
          realtime first_ns = 0.0;
          repeat (100) begin
            @(core_tick);
            if (host_ready_seen && remap_valid_seen) begin
              if (ready_cycles == 0)
                first_ns = $realtime;
              ready_cycles++;
            end
          end
          model.check(ready_cycles == 0, "host_req",
                      $sformatf("host_req_ready is 1 in %0d of 100 cycles (first at %0.3f ns) while a dropped push waits behind a DROPPED update on a full queue",
                                ready_cycles, first_ns));
        end
        remap_force_low = 0;
        wait_core(10);
        model.check(model.swaps[model.last_push_id - 1].reported && model.swaps[model.last_push_id - 1].status == DROPPED,
                    "remap", "second push into a full queue not reported DROPPED");
        model.check(model.swaps[model.last_push_id].reported && model.swaps[model.last_push_id].status == DROPPED,
                    "remap", "third push into a full queue not reported DROPPED");
        set_enable(1);
        drain();
      end
      $display("[%0.3f ns] directed: full descriptor queue done", $realtime);
      check_controllers_quiet("after the directed run");
    endtask

    // ---------------------------------------------------------------
    // many live swaps

    // push until count descriptors wait for their update
    task fill_queue(int count);
      while (model.outstanding_descriptors() < count) begin
        bit [39:0] slow;
        bit [39:0] fast;
        int id;
        pick_pair(slow, fast);
        push_swap(slow, fast, id);
      end
    endtask

    task wait_written_still(int id);
      int last = -1;
      int still = 0;
      int waited = 0;
      while (still < 200 && waited < 6000) begin
        @(core_tick);
        waited++;
        if (model.written_lines(id) == last) begin
          still++;
        end else begin
          last = model.written_lines(id);
          still = 0;
        end
      end
      model.check(still >= 200, "test", $sformatf("lines written of swap %0d still moving", id));
    endtask

    // Traffic goes to the two far pages alone from the time the swap three
    // ahead of the front one is written: a request held on a line that stays
    // in transit would hold back the release of every request held after it,
    // and so the update of the swap ahead.
    task quiet_before(int front);
      `WAIT_UNTIL(model.written_lines(front - 3) == 64, 40000,
                  $sformatf("swap %0d to be written", front - 3))
      hot_lines.delete();
      foreach (far_pages[i])
        for (int index = 0; index < 8; index++)
          hot_lines.push_back({model.logical_page(far_pages[i]), 6'($urandom_range(63))});
    endtask

    // Stop the slow tier's read returns at line 20 of the front swap, so that
    // its commits stop, then return one line at a time until an odd number of
    // lines is committed.
    task stop_front(int id, output int lines);
      `WAIT_UNTIL(model.swaps[id].returns_done[1] >= 20, 40000,
                  $sformatf("swap %0d to have 20 lines returned on st", id))
      rd_line_limit[1] = rd_lines_returned[1];
      wait_written_still(id);
      lines = model.written_lines(id);
      for (int step = 0; step < 4 && lines % 2 == 0; step++) begin
        rd_line_limit[1]++;
        wait_written_still(id);
        lines = model.written_lines(id);
      end
    endtask

    // Reset a tier with every entry live and the front swap stopped at a known
    // commit count, probe the routing of the aborted swaps while their updates
    // wait, and check the updates.
    task reset_entries(int domain, int front, int lines, ref int queued [$]);
      int waiting [$];
      int live [$];
      host_request probes [$];
      bit [39:0] pages [2];
      $display("[%0.3f ns] entries: swap %0d stopped with %0d lines committed", $realtime, front, lines);
      `WAIT_UNTIL(!remap_valid_seen, 2000, "the remap update to be idle")
      wait_core(50);
      model.waiting_ids(waiting);
      model.check(waiting.size() > 16 && waiting[0] == front, "test",
                  $sformatf("%0d descriptors waiting, oldest %0d, expected more than 16 from swap %0d",
                            waiting.size(), waiting.size() > 0 ? waiting[0] : -1, front));
      queued.delete();
      foreach (waiting[i])
        if (i < 16)
          live.push_back(waiting[i]);
        else
          queued.push_back(waiting[i]);
      traffic_pct = 0;
      remap_force_low = 1;
      // the slow tier's withheld returns arrive while its port runs the abort
      if (domain == 1)
        rd_line_limit[1] = -1;
      reset_domain(domain, 20);
      rd_line_limit[1] = -1;
      `WAIT_UNTIL(remap_valid_seen, 4000, "the first ABORTED update")

      // committed lines go to the new location, all others to the old one
      pages[0] = model.logical_page(model.swaps[front].slow);
      pages[1] = model.logical_page(model.swaps[front].fast);
      for (int line = lines - 3; line <= lines + 3; line++) begin
        if (line < 0 || line > 63)
          continue;
        for (int side = 0; side < 2; side++)
          for (int write = 0; write < 2; write++) begin
            host_request item = new(2'(write), {pages[side], line[5:0]}, random_line());
            item.must_partner = line < lines;
            item.must_own = line >= lines;
            probes.push_back(item);
            queue_item(item);
          end
      end
      foreach (live[i])
        if (live[i] != front) begin
          host_request item = new(2'd0, {model.logical_page(model.swaps[live[i]].fast), 6'($urandom_range(3))});
          item.must_own = 1;
          probes.push_back(item);
          queue_item(item);
        end
      `WAIT_UNTIL(host_queue.size() == 0 && !offering, 4000, "the probes to be taken")
      foreach (probes[i])
        `WAIT_UNTIL(probes[i].offered, 2000, "a probe to reach its tier")
      remap_force_low = 0;

      // every live swap is aborted, the front one with its committed lines
      foreach (live[i]) begin
        swap_record record = model.swaps[live[i]];
        wait_report(live[i]);
        model.check(record.status == ABORTED, "remap",
                    $sformatf("swap %0d, live at the reset, reported with status %0d", live[i], record.status));
        model.check(record.lines == (live[i] == front ? lines : 0), "remap",
                    $sformatf("swap %0d reported with %0d lines committed, expected %0d", live[i], record.lines,
                              live[i] == front ? lines : 0));
      end
      $display("[%0.3f ns] entries: %0d live swaps aborted, %0d queued", $realtime, live.size(), queued.size());
    endtask

    // With the slow tier's writes crawling, slow reads run a swap ahead of fast
    // reads and take one line at a time once the first swaps have filled the
    // staging buffers. A read to the line three ahead of a swap's slow read
    // front is then to an untouched line, and must not be held.
    task probe_ahead(int first, int last);
      int probed [int];
      int waited = 0;
      while (model.swaps[last].reads_taken[1] < 64 && waited < 200000) begin
        int id = -1;
        @(core_tick);
        waited++;
        for (int index = first; index <= last && id < 0; index++)
          if (model.swaps[index].reads_taken[1] < 64)
            id = index;
        if (id >= 0 && host_queue.size() == 0 && !offering && host_ready_seen) begin
          int line = model.swaps[id].reads_taken[1] + 3;
          if (line <= 63 && (!probed.exists(id) || probed[id] < line)) begin
            host_request item = new(2'd0, {model.logical_page(line % 2 == 1 ? model.swaps[id].slow : model.swaps[id].fast),
                                           line[5:0]});
            item.not_held = 1;
            probed[id] = line;
            queue_item(item);
          end
        end
      end
      model.check(model.swaps[last].reads_taken[1] == 64, "test", "the slow reads did not reach the last probed swap");
      $display("[%0.3f ns] entries: %0d reads ahead of the slow read front (%0d left unmeasured), at most %0.3f ns on ft and %0.3f ns on st",
               $realtime, model.ahead_samples, model.ahead_skipped, model.max_ahead_ns[0], model.max_ahead_ns[1]);
    endtask

    task test_entries();
      int queued [$];
      int done [$];
      int front;
      int lines;
      make_pages(80);

      // slow reads a swap ahead, lines ahead of them probed
      wr_ready_pct[1] = 10;
      rd_latency_max[0] = 4;
      rd_latency_max[1] = 4;
      fill_queue(30);
      set_enable(1);
      probe_ahead(model.last_push_id - 29 + 2, model.last_push_id - 29 + 7);

      for (int tier = 0; tier < 2; tier++) begin
        cmd_ready_pct[tier] = 85;
        wr_ready_pct[tier] = 85;
        rd_latency_min[tier] = 1;
        rd_latency_max[tier] = 12;
        rd_gap_pct[tier] = 10;
      end
      write_pct = 40;
      front_pct = 40;
      live_pct = 30;

      // sixteen swaps start at once in entries 0 to 15, later ones as entries free
      traffic_pct = 100;
      front = model.last_push_id - 29 + 10;
      quiet_before(front);
      stop_front(front, lines);
      reset_entries(1, front, lines, queued);

      // the next sixteen start in entries 0 to 15 again; stop the nineteenth
      hot_lines.delete();
      traffic_pct = 100;
      fill_queue(45);
      front = queued[0] + 18;
      foreach (queued[i])
        if (queued[i] < front)
          done.push_back(queued[i]);
      quiet_before(front);
      stop_front(front, lines);
      reset_entries(2, front, lines, queued);

      // remap_ready stalls keep done swaps waiting, so entries free out of order
      remap_ready_pct = 60;
      remap_stall_permille = 20;
      remap_stall_min = 20;
      remap_stall_max = 200;
      hot_lines.delete();
      traffic_pct = 100;
      fill_queue(40);
      `WAIT_UNTIL(model.outstanding_descriptors() < 8, 60000, "the queue to run down")
      foreach (queued[i])
        done.push_back(queued[i]);
      drain(60000);
      foreach (done[i])
        model.check(model.swaps[done[i]].status == DONE, "remap",
                    $sformatf("swap %0d, not live at a reset, reported with status %0d", done[i],
                              model.swaps[done[i]].status));
      ideal_controllers();
      for (int index = 0; index < 12; index++)
        scrub(work_pages[$urandom_range(work_pages.size() - 1)]);
      drain();

      // A core reset with the slow tier's returns withheld. They arrive while
      // the slow port drains and clears after the reset, and must all be
      // discarded, so that the next swap's data lines up.
      fill_queue(4);
      front = model.last_push_id - 3;
      `WAIT_UNTIL(model.swaps[front].reads_taken[1] >= 8, 4000, "the slow reads of the first swap")
      rd_line_limit[1] = rd_lines_returned[1];
      wait_core(100);
      reset_domain(0, 20);
      rd_line_limit[1] = -1;
      host_queue.delete();
      drop_offer = 1;
      wait_core(200);
      drain();
      check_controllers_quiet("after the core reset with returns owed");
      set_enable(1);
      checked_swap("after the core reset with returns owed");
    endtask

    // ---------------------------------------------------------------
    // scan shift from a live swap, then all three resets

    // Shifting leaves arbitrary values in every register, so the model takes the shift as all three
    // resets at once, at its start. Descriptors pushed before it get no update, requests taken
    // before it may be lost, and every line of a known page is undefined until written again.
    task enter_shift(bit inputs_random);
      clocks_stopped = 1;
      #(20.0);
      scan_clock_low();
      shifting = 1;
      shift_random = inputs_random;
      model.core_reset();
      model.tier_reset(0);
      model.tier_reset(1);
      scan_mode_pin = 1;
      -> scan_change;
      #(1.0);
      scan_enable_pin = 1;
      -> scan_change;
      if (inputs_random)
        $display("[%0.3f ns] scan shift, inputs changing at random", $realtime);
      else
        $display("[%0.3f ns] scan shift, inputs held", $realtime);
    endtask

    // The pins fall before the functional clocks restart, so that the block runs no functional edge
    // on shifted state. The controllers are reset with their tiers and lose their contents.
    task leave_shift();
      scan_clock_low();
      scan_enable_pin = 0;
      -> scan_change;
      #(1.0);
      scan_mode_pin = 0;
      -> scan_change;
      core_reset_pin = 1;
      ft_reset_pin = 1;
      st_reset_pin = 1;
      -> reset_change;
      shifting = 0;
      host_queue.delete();
      drop_offer = 1;
      #(1.0);
      clocks_stopped = 0;
      $display("[%0.3f ns] scan_mode 0, all three resets asserted, functional clocks running", $realtime);

      // at least 26 slow, 32 fast and 40 core cycles, released away from every edge
      #(40.2);
      core_reset_pin = 0;
      ft_reset_pin = 0;
      st_reset_pin = 0;
      -> reset_change;
      $display("[%0.3f ns] all three resets released", $realtime);
    endtask

    // Scan shift stops a swap mid-way under host traffic, with controllers that stall at random and
    // the DONE update of an earlier swap waiting. With the inputs held, both controllers first stop
    // taking commands and beats, so that the shift begins with an offer waiting at a port. After the
    // resets the block must work as after power-up.
    task shift_live(bit inputs_random);
      string name = inputs_random ? "after scan shift with inputs changing at random"
                                  : "after scan shift with inputs held";
      bit [39:0] slow;
      bit [39:0] fast;
      int first;
      int second;
      int offered = 0;
      int taken;
      moderate_backpressure();
      traffic_pct = 60;
      write_pct = 50;
      focus_pct = 70;
      valid_gap_pct = 10;
      remap_force_low = 1;
      pick_pair(slow, fast);
      push_swap(slow, fast, first);
      `WAIT_UNTIL(remap_valid_seen, 8000, "the DONE update of the first swap")
      pick_pair(slow, fast);
      push_swap(slow, fast, second);
      `WAIT_UNTIL(model.swaps[second].writes_taken[0] >= 16 && model.swaps[second].writes_taken[1] >= 16, 8000,
                  "16 engine writes of the second swap on each tier")
      if (!inputs_random) begin
        for (int tier = 0; tier < 2; tier++) begin
          cmd_force_low[tier] = 1;
          wr_force_low[tier] = 1;
        end
        wait_core(20);
        model.check(command_waiting[0] || beat_waiting[0] || command_waiting[1] || beat_waiting[1], "test",
                    "no command or write beat waiting at a tier port before the shift");
      end
      $display("[%0.3f ns] swap %0d at %0d and %0d lines written, ft command %0d beat %0d waiting, st command %0d beat %0d waiting, update %0d waiting",
               $realtime, second, model.swaps[second].writes_done[0], model.swaps[second].writes_done[1],
               command_waiting[0], beat_waiting[0], command_waiting[1], beat_waiting[1], remap_valid_seen);

      enter_shift(inputs_random);
      repeat (SHIFT_CYCLES) @(scan_fall);
      for (int tier = 0; tier < 2; tier++) begin
        cmd_force_low[tier] = 0;
        wr_force_low[tier] = 0;
      end
      remap_force_low = 0;
      leave_shift();

      // no descriptor was pushed since the shift, so no update may come
      taken = model.requests_taken;
      repeat (100) begin
        @(core_tick);
        if (remap_valid_seen)
          offered++;
      end
      model.check(offered == 0, "remap",
                  $sformatf("%s: remap_valid 1 in %0d of 100 cycles after the resets", name, offered));
      $display("[%0.3f ns] %0d host requests taken in 100 cycles after the resets", $realtime,
               model.requests_taken - taken);
      set_enable(1);
      checked_swap(name);
      check_controllers_quiet(name);
    endtask

    // ---------------------------------------------------------------
    // scan capture: scan_clk clocks all three domains, scan_en at 0

    task enter_scan();
      clocks_stopped = 1;
      #(20.0);
      scan_clock_low();
      core_period = 10.0;
      tier_period[0] = 10.0;
      tier_period[1] = 10.0;
      scan_mode_pin = 1;
      -> scan_change;
      $display("[%0.3f ns] functional clocks stopped, scan_mode 1", $realtime);
    endtask

    task test_scan();
      ideal_controllers();
      set_enable(1);
      traffic_pct = 40;
      write_pct = 50;
      focus_pct = 50;
      checked_swap("before scan mode");
      shift_live(0);
      shift_live(1);

      ideal_controllers();
      enter_scan();

      // host path on scan_clk
      for (int index = 0; index < 16; index++) begin
        host_request item = new(2'($urandom_range(1)),
                                {work_pages[$urandom_range(work_pages.size() - 1)], 6'($urandom_range(63))},
                                random_line());
        item.measure_path = 1;
        send_wait(item);
        wait_core(12);
      end
      drain();
      $display("[%0.3f ns] scan: host path ft %0.3f ns, st %0.3f ns at most", $realtime, model.max_path_ns[0],
               model.max_path_ns[1]);

      // a swap under traffic, then its pages read back
      traffic_pct = 40;
      checked_swap("in scan capture");

      // a swap under a request every cycle to each tier in turn, then every working page read back
      saturate_tier(0, SCAN_STREAM_BOUND);
      saturate_tier(1, SCAN_STREAM_BOUND);
      foreach (work_pages[i])
        scrub(work_pages[i]);
      drain();
      check_controllers_quiet("in scan capture");
    endtask

    // ---------------------------------------------------------------
    // tier resets swept across a tier period

    bit pointer_fault [2];

    // Each FIFO's read pointer comes from the taps of the top around the bench and is read at the
    // falling edge of its tier clock, where the flops of a netlist have settled. Its Gray copy must
    // equal the binary one in Gray code.
    task watch_pointers(int tier);
      forever begin
        logic [4:0] binary;
        logic [4:0] gray;
        domain_edge(tier + 1);
        #(tier_period[tier] / 2.0);
        binary = read_binary_now[tier];
        gray = read_gray_now[tier];
        if (!pointer_fault[tier] && ($isunknown({binary, gray}) || gray !== (binary ^ (binary >> 1)))) begin
          pointer_fault[tier] = 1;
          model.fail(tier == 1 ? "st_fifo" : "ft_fifo",
                     $sformatf("read pointers disagree: read_binary %b, read_gray %b", binary, gray));
        end
      end
    endtask

    function bit [39:0] tier_page(int tier, bit [39:0] slow, bit [39:0] fast);
      bit [39:0] pages [$] = tier == 1 ? slow_pages : fast_pages;
      bit [39:0] page;
      do
        page = pages[$urandom_range(pages.size() - 1)];
      while (page == slow || page == fast);
      return model.logical_page(page);
    endfunction

    function int host_waiting(int tier);
      int count = 0;
      foreach (model.requests[tag])
        if (model.requests[tag].address[45] == tier[0] && !model.requests[tag].offered)
          count++;
      return count;
    endfunction

    task set_tier_pin(int tier, bit asserted);
      if (tier == 1)
        st_reset_pin = asserted;
      else
        ft_reset_pin = asserted;
      if (asserted)
        model.tier_reset(tier);
      -> reset_change;
    endtask

    // One round: with commands waiting in the tier's FIFO, a write beat owed on one tier and the
    // offered command taken at edge E, the tier's pin falls at E + offset. It is held for a few
    // cycles, or in every fourth round for less than one period, and every host command taken must
    // then reach a controller exactly once.
    task reset_edge_round(int tier, int step, int steps, int hold_base, bit pulses);
      int other = 1 - tier;
      string name = tier == 1 ? "st" : "ft";
      real period = tier_period[tier];
      real offset = period * (step + 0.2 + 0.6 * $urandom_range(1000) / 1000.0) / steps;
      bit pulse = pulses && step % 4 == 3;
      real pulse_ns = period * (0.3 + 0.5 * $urandom_range(1000) / 1000.0);
      int hold_cycles = hold_base + $urandom_range(3);
      realtime fall_ns;
      int beat_tier = step % 2 == 0 ? tier : other;
      int errors = model.errors;
      int taken;
      int first;
      int waiting;
      int waited;
      bit [39:0] slow;
      bit [39:0] fast;
      int id;
      string hold;
      host_request lost [$];

      ideal_controllers();
      traffic_pct = 0;
      pointer_fault[0] = 0;
      pointer_fault[1] = 0;
      pick_pair(slow, fast);
      push_swap(slow, fast, id);
      `WAIT_UNTIL(model.swaps[id].writes_taken[tier] >= 2, 4000, "engine writes on the tier to be reset")

      // A write beat owed, then host requests to the tier. The tier's commands stall only once
      // three requests are taken: stalled with none in its FIFO, the engine's reads fill it and
      // host_req_ready stays at 0.
      wr_stop_after_low[beat_tier] = 1;
      `WAIT_UNTIL(half_beat[beat_tier], 4000, "a controller holding the low beat of a write")
      for (int index = 0; index < 10; index++) begin
        bit [45:0] logical = {tier_page(tier, slow, fast), 6'($urandom_range(63))};
        if (index % 2 == 1)
          write_line(logical, random_line());
        else
          read_line(logical);
        if (index == 2)
          first = items_queued;
      end
      read_line({tier_page(other, slow, fast), 6'($urandom_range(63))});
      `WAIT_UNTIL(last_taken_serial >= first, 400, "host requests to the tier to be taken")
      cmd_force_low[tier] = 1;
      wait_core(60);
      waiting = host_waiting(tier);

      // the offered command is taken at edge E, and the pin falls in the period after it
      domain_edge(tier + 1);
      cmd_force_low[tier] = 0;
      cmd_force_high[tier] = 1;
      taken = commands_taken[tier];
      domain_edge(tier + 1);
      #(offset);
      model.check(commands_taken[tier] == taken + 1, model.tier_port(tier),
                  $sformatf("%0d commands taken at the edge before the reset, expected 1", commands_taken[tier] - taken));
      model.check(half_beat[beat_tier] && waiting_writes[beat_tier] > 0, beat_tier == 1 ? "st_wr" : "ft_wr",
                  "no write beat owed at the reset");
      model.check(waiting >= 2, "test", $sformatf("%0d host commands waiting for %s at the reset", waiting, name));
      set_tier_pin(tier, 1);
      fall_ns = $realtime;
      if (pulse) begin
        #(pulse_ns);
        hold = $sformatf("a pulse of %0.3f ns", pulse_ns);
      end else begin
        repeat (hold_cycles) domain_edge(tier + 1);
        #(period * 0.3);
        hold = $sformatf("held %0d cycles", hold_cycles);
      end
      set_tier_pin(tier, 0);
      cmd_force_high[tier] = 0;
      wr_stop_after_low[beat_tier] = 0;

      // Quiet again: the swap aborted and every request taken reached a controller. A block that
      // hangs is reported and then cleared with all three resets, so that the sweep goes on.
      waited = 0;
      while (!model.swaps[id].reported && waited < 3000) begin
        @(core_tick);
        waited++;
      end
      if (!model.swaps[id].reported) begin
        model.fail("remap", $sformatf("swap %0d got no update within 3000 cycles of the %s reset at %0.3f ns (offset %0.3f ns)",
                                      id, name, fall_ns, offset));
        model.dump_outstanding();
        cmd_force_high[tier] = 0;
        wr_stop_after_low[beat_tier] = 0;
        reset_everything();
        $display("[%0.3f ns] %s reset %0d of %0d at %0.3f ns, %0.3f ns after the edge, %s: %0d host commands waiting, swap %0d hung, %0d errors",
                 $realtime, name, step + 1, steps, fall_ns, offset, hold, waiting, id, model.errors - errors);
        return;
      end
      model.check(model.swaps[id].status == ABORTED, "remap",
                  $sformatf("swap %0d, live at the %s reset, reported with status %0d", id, name,
                            model.swaps[id].status));
      waited = 0;
      while ((host_queue.size() > 0 || offering || model.outstanding_requests() > 0) && waited < 3000) begin
        @(core_tick);
        waited++;
      end
      foreach (model.requests[tag])
        lost.push_back(model.requests[tag]);
      foreach (lost[i]) begin
        model.fail(model.tier_port(lost[i].address[45]),
                   $sformatf("request %0d (tag %h, opcode %0d, %h) taken at %0.3f ns never reached a controller",
                             lost[i].seq, lost[i].tag, lost[i].opcode, lost[i].address, lost[i].taken_ns));
        model.host_lost(lost[i].tag);
      end
      wait_core(40);
      check_controllers_quiet($sformatf("after the %s reset at offset %0.3f ns", name, offset));
      $display("[%0.3f ns] %s reset %0d of %0d at %0.3f ns, %0.3f ns after the edge, %s: %0d host commands waiting, swap %0d lines %0d started %0d, %0d errors",
               $realtime, name, step + 1, steps, fall_ns, offset, hold, waiting, id, model.swaps[id].lines,
               model.swaps[id].started, model.errors - errors);
    endtask

    task reset_everything();
      core_reset_pin = 1;
      ft_reset_pin = 1;
      st_reset_pin = 1;
      model.core_reset();
      model.tier_reset(0);
      model.tier_reset(1);
      -> reset_change;
      host_queue.delete();
      drop_offer = 1;
      repeat (20) @(st_tick);
      #0.2;
      core_reset_pin = 0;
      ft_reset_pin = 0;
      st_reset_pin = 0;
      -> reset_change;
      $display("[%0.3f ns] all three resets asserted and released", $realtime);
      wait_core(200);
      drain();
      set_enable(1);
    endtask

    // +steps=N offsets a tier; +hold_cycles=N holds each reset N to N + 3 cycles (3 by default, below
    // the 16 that the interface asks for), and +no_pulses leaves out the pulses shorter than a period.
    task test_tier_reset_edges();
      int steps;
      int hold_base;
      bit pulses = !$test$plusargs("no_pulses");
      if (!$value$plusargs("steps=%d", steps))
        steps = 24;
      if (!$value$plusargs("hold_cycles=%d", hold_base))
        hold_base = 3;
      if (!pointers_tapped) begin
        model.fail("test", "tier_reset_edges needs the read pointer taps of pme_tier_reset_tb");
        return;
      end
      model.max_errors = 200;
      model.reset_tier_strict = 1;
      step_check = 1;
      fork
        watch_pointers(0);
        watch_pointers(1);
      join_none
      set_enable(1);
      for (int tier = 0; tier < 2; tier++)
        for (int step = 0; step < steps; step++)
          reset_edge_round(tier, step, steps, hold_base, pulses);
      drain();
      checked_swap("after the tier reset sweep");
      $display("tier reset sweep: %0d host commands taken near a reset's fall were offered again after it",
               model.reoffered);
    endtask

    // ---------------------------------------------------------------

    task run(string test_name);
      make_pages(6);
      reset_all();
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "backpressure": test_backpressure();
        "reset_core": test_reset(0);
        "reset_ft": test_reset(1);
        "reset_st": test_reset(2);
        "reset_lag": test_reset_lag();
        "reset_outputs": test_reset_outputs();
        "directed": test_directed();
        "entries": test_entries();
        "scan": test_scan();
        "tier_reset_edges": test_tier_reset_edges();
        default: model.fail("test", {"unknown test ", test_name});
      endcase
      drain();
      model.final_checks();
      if (test_name == "workload") begin
        int cycles = model.swap_st_cycles();
        model.check(cycles >= 0, "st_cmd", "no unloaded swap finished");
        model.check(cycles <= 136, "st_wr", $sformatf("unloaded swap took %0d slow-tier cycles, limit 136", cycles));
        $display("FIGURE swap_st_cycles %0d", cycles);
      end
    endtask

  endclass

endpackage
