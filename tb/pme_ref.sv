`timescale 1ns/1ps
// Reference model of the page mapping, the line values and the remap updates
package pme_ref_pkg;
  import bench_pkg::*;
  import host_request_pkg::*;
  import swap_record_pkg::*;

  localparam int DONE = 0;
  localparam int REJECTED = 1;
  localparam int ABORTED = 2;
  localparam int DROPPED = 3;

  // lines of remap_started that an ABORTED update may count beyond the reads
  // of its swap seen at either port: reads dropped inside the block at the abort
  localparam int STARTED_SLACK = 20;

  // A swap whose 64 lines were written at both ports at least this many core
  // cycles before a tier reset must be reported DONE. Within that time the
  // last commit may still be crossing into core when the reset arrives there,
  // so either DONE or ABORTED is accepted.
  localparam int COMMIT_SETTLE = 10;

  class pme_ref;
    int errors;
    int checks;
    int max_errors = 25;
    string run_name;

    // no engine command of a swap live at a tier reset may leave the reset tier after its pin falls
    bit reset_tier_strict = 0;

    // statistics
    int reads_checked;
    int reads_unchecked;
    int writes_executed;
    int requests_taken;
    int engine_reads;
    int engine_writes;
    int report_count [4];
    real max_path_ns [2];
    int path_samples;
    real max_ahead_ns [2];
    int ahead_samples;
    int ahead_skipped;

    // core state as the user sees it
    int generation;
    realtime core_reset_ns;
    int core_reset_outstanding;
    realtime tier_reset_ns [2];
    int tier_resets [2];
    bit enable;
    bit [39:0] desc_slow;
    int seq;

    // logical memory and the user's page mapping
    line_t     value      [bit [45:0]];
    bit        undefined  [bit [45:0]];
    int        disturb    [bit [45:0]];
    bit [39:0] page_map   [bit [39:0]];
    bit [39:0] page_owner [bit [39:0]];
    bit        known_page [bit [39:0]];
    int        pending_page [bit [39:0]];

    // requests by tag
    host_request requests  [int];
    host_request stale     [int];
    host_request reoffer   [int];
    host_request recent    [int];
    realtime     recent_ns [int];
    int          reoffered = 0;
    bit          forbidden [int];
    int          last_seq  [bit [46:0]];
    bit          tag_used  [4096];
    int          tag_next;

    // descriptors in push order, index = id
    swap_record swaps [$];
    int last_read_swap [2];
    int last_push_id;

    function new();
      errors = 0;
      checks = 0;
      reads_checked = 0;
      reads_unchecked = 0;
      writes_executed = 0;
      requests_taken = 0;
      engine_reads = 0;
      engine_writes = 0;
      path_samples = 0;
      ahead_samples = 0;
      ahead_skipped = 0;
      generation = 0;
      enable = 0;
      desc_slow = 0;
      seq = 0;
      tag_next = 0;
      for (int index = 0; index < 4; index++)
        report_count[index] = 0;
      for (int tier = 0; tier < 2; tier++) begin
        max_path_ns[tier] = 0.0;
        max_ahead_ns[tier] = 0.0;
        tier_resets[tier] = 0;
      end
      last_read_swap[0] = -1;
      last_read_swap[1] = -1;
      last_push_id = -1;
      core_reset_ns = -1000.0;
      core_reset_outstanding = 0;
      tier_reset_ns[0] = -1000.0;
      tier_reset_ns[1] = -1000.0;
      for (int index = 0; index < 4096; index++)
        tag_used[index] = 0;
    endfunction

    // ---------------------------------------------------------------
    // reporting

    function void fail(string port, string message);
      errors++;
      $display("[%0.3f ns] ERROR %s: %s", $realtime, port, message);
      if (errors >= max_errors) begin
        summary();
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void abort_run(string port, string message);
      fail(port, message);
      dump_outstanding();
      summary();
      $display("BENCH FAIL");
      $finish;
    endfunction

    function void check(bit condition, string port, string message);
      checks++;
      if (!condition)
        fail(port, message);
    endfunction

    function void summary();
      $display("SUMMARY %s: %0d checks, %0d errors, %0d host requests, %0d reads checked, %0d reads unchecked, %0d engine reads, %0d engine writes, updates DONE %0d REJECTED %0d ABORTED %0d DROPPED %0d",
               run_name, checks, errors, requests_taken, reads_checked, reads_unchecked,
               engine_reads, engine_writes, report_count[DONE], report_count[REJECTED],
               report_count[ABORTED], report_count[DROPPED]);
    endfunction

    static function string tier_port(int tier);
      return tier == 1 ? "st_cmd" : "ft_cmd";
    endfunction

    // a tier port may still offer a new command this long after the core reset pin falls
    function realtime core_reset_reach_ns(int tier);
      return core_reset_ns + core_reset_lag_ns[tier] + 4.0 * tier_period[tier] + 0.01;
    endfunction

    // ---------------------------------------------------------------
    // mapping and values

    function bit [39:0] physical_page(bit [39:0] logical_page);
      if (page_map.exists(logical_page))
        return page_map[logical_page];
      return logical_page;
    endfunction

    function bit [39:0] logical_page(bit [39:0] physical);
      if (page_owner.exists(physical))
        return page_owner[physical];
      return physical;
    endfunction

    function bit [45:0] physical_address(bit [45:0] logical);
      return {physical_page(logical[45:6]), logical[5:0]};
    endfunction

    // a page first used after a reset of its tier starts undefined
    function void touch_page(bit [39:0] page);
      if (known_page.exists(page))
        return;
      known_page[page] = 1;
      if (tier_resets[physical_page(page)[39]] > 0)
        for (int line = 0; line < 64; line++)
          undefined[{page, line[5:0]}] = 1;
    endfunction

    function line_t line_value(bit [45:0] logical);
      if (value.exists(logical))
        return value[logical];
      return initial_line(logical);
    endfunction

    function bit line_undefined(bit [45:0] logical);
      bit pending;
      pending = pending_page.exists(logical[45:6]) && pending_page[logical[45:6]] > 0;
      return pending || (undefined.exists(logical) && undefined[logical]);
    endfunction

    function int line_disturb(bit [45:0] logical);
      if (disturb.exists(logical))
        return disturb[logical];
      return 0;
    endfunction

    function void disturb_line(bit [45:0] logical, bit make_undefined);
      disturb[logical] = line_disturb(logical) + 1;
      if (make_undefined)
        undefined[logical] = 1;
    endfunction

    function bit line_defined(bit [45:0] logical);
      return !line_undefined(logical);
    endfunction

    // ---------------------------------------------------------------
    // tags

    function bit [15:0] new_tag();
      for (int step = 0; step < 4096; step++) begin
        int index = (tag_next + step) % 4096;
        if (!tag_used[index]) begin
          tag_used[index] = 1;
          tag_next = (index + 1) % 4096;
          return {generation[3:0], index[11:0]};
        end
      end
      fail("host_req", "no free tag");
      return 0;
    endfunction

    function void free_tag(bit [15:0] tag);
      if (tag[15:12] == generation[3:0])
        tag_used[tag[11:0]] = 0;
    endfunction

    // ---------------------------------------------------------------
    // host port

    function void config_write(bit [1:0] index, bit [45:0] data);
      case (index)
        2'd0: enable = data[0];
        2'd1: desc_slow = data[39:0];
        2'd2: push(desc_slow, data[39:0]);
        default: ;
      endcase
    endfunction

    function int outstanding_descriptors();
      int count = 0;
      foreach (swaps[i])
        if (!swaps[i].reported && swaps[i].generation == generation)
          count++;
      return count;
    endfunction

    function void push(bit [39:0] slow, bit [39:0] fast);
      swap_record record = new(swaps.size(), slow, fast, generation);
      record.may_drop = outstanding_descriptors() >= 128;
      swaps.push_back(record);
      last_push_id = record.id;
    endfunction

    function void host_taken(host_request request);
      bit [45:0] logical = request.logical;
      bit [39:0] page = request.address[45:6];
      seq++;
      requests_taken++;
      request.seq = seq;
      request.generation = generation;
      request.taken_ns = $realtime;
      if (request.opcode == 2'd3) begin
        forbidden[request.tag] = 1;
        return;
      end
      touch_page(logical[45:6]);
      if (request.opcode == 2'd0) begin
        request.expected = line_value(logical);
        request.expect_any = line_undefined(logical);
        request.disturb = line_disturb(logical);
      end else begin
        bit pending = pending_page.exists(logical[45:6]) && pending_page[logical[45:6]] > 0;
        value[logical] = request.data;
        undefined[logical] = pending;
        if (pending)
          foreach (swaps[i])
            if (swaps[i].reset_seen && !swaps[i].reported)
              for (int side = 0; side < 2; side++)
                if (swaps[i].snap_logical[side] == logical[45:6])
                  swaps[i].snap_any[side][logical[5:0]] = 1;
      end
      foreach (swaps[i]) begin
        swap_record record = swaps[i];
        if (record.reported || !record.pages_ok || record.generation != generation)
          continue;
        if (record.slow == page)
          request.partners.push_back(record.fast);
        if (record.fast == page)
          request.partners.push_back(record.slow);
        // a line counts as untouched only three lines ahead of both read fronts seen at the ports
        if (request.not_held && (record.slow == page || record.fast == page)
            && (record.reads_taken[0] + 3 > logical[5:0] || record.reads_taken[1] + 3 > logical[5:0])) begin
          request.not_held = 0;
          ahead_skipped++;
        end
      end
      requests[request.tag] = request;
    endfunction

    function host_request find_request(int tier, bit [15:0] tag, realtime offer_ns);
      string port = tier_port(tier);
      if (forbidden.exists(tag)) begin
        fail(port, $sformatf("tag %h of a reserved-opcode request reached a tier", tag));
        return null;
      end
      if (requests.exists(tag))
        return requests[tag];
      if (reoffer.exists(tag)) begin
        host_request request = reoffer[tag];
        reoffer.delete(tag);
        request.offered = 0;
        request.measure_path = 0;
        request.not_held = 0;
        requests[tag] = request;
        reoffered++;
        return request;
      end
      if (stale.exists(tag)) begin
        if (offer_ns > core_reset_reach_ns(tier))
          fail(port, $sformatf("command of tag %h, taken before the core reset at %0.3f ns, offered at %0.3f ns",
                               tag, core_reset_ns, offer_ns));
        return stale[tag];
      end
      fail(port, $sformatf("host command with tag %h that no outstanding request has", tag));
      return null;
    endfunction

    // first cycle a host command is offered at a tier port
    function void host_offer(int tier, bit [44:0] address, bit write, bit [15:0] tag, realtime offer_ns);
      string port = tier_port(tier);
      host_request request = find_request(tier, tag, offer_ns);
      bit [39:0] page = {tier[0], address[44:6]};
      bit own;
      bit partner = 0;
      if (request == null)
        return;
      checks++;
      if (request.offered)
        fail(port, $sformatf("tag %h offered twice (first at %0.3f ns on %s)", tag,
                             request.offered_ns, tier_port(request.offer_tier)));
      if (write != (request.opcode == 2'd1))
        fail(port, $sformatf("tag %h write bit %0d, expected %0d", tag, write, request.opcode == 2'd1));
      if (address[5:0] != request.address[5:0])
        fail(port, $sformatf("tag %h line %0d, expected %0d", tag, address[5:0], request.address[5:0]));
      own = page == request.address[45:6];
      foreach (request.partners[i])
        if (request.partners[i] == page)
          partner = 1;
      if (!own && !partner)
        fail(port, $sformatf("tag %h to page %h, expected its page %h or the other page of a swap it could match",
                             tag, page, request.address[45:6]));
      if (request.must_partner && !partner)
        fail(port, $sformatf("tag %h to page %h, expected the new location", tag, page));
      if (request.must_own && !own)
        fail(port, $sformatf("tag %h to page %h, expected its own page %h", tag, page,
                             request.address[45:6]));
      if (last_seq.exists({tier[0], request.address}) && last_seq[{tier[0], request.address}] > request.seq)
        fail(port, $sformatf("tag %h (request %0d to %h) left after a younger request %0d to the same line",
                             tag, request.seq, request.address, last_seq[{tier[0], request.address}]));
      else
        last_seq[{tier[0], request.address}] = request.seq;
      if (request.measure_path) begin
        real latency = offer_ns - request.taken_ns;
        real bound = 5.0 * core_period + 5.0 * tier_period[tier];
        path_samples++;
        if (latency > max_path_ns[tier])
          max_path_ns[tier] = latency;
        if (latency > bound + 0.01)
          fail(port, $sformatf("tag %h offered %0.3f ns after its handshake, bound %0.3f ns", tag, latency, bound));
      end
      // engine commands may be ahead of it in the FIFO: five more tier cycles
      if (request.not_held) begin
        real latency = offer_ns - request.taken_ns;
        real bound = 5.0 * core_period + 10.0 * tier_period[tier];
        ahead_samples++;
        if (latency > max_ahead_ns[tier])
          max_ahead_ns[tier] = latency;
        if (latency > bound + 0.01)
          fail(port, $sformatf("tag %h to an untouched line offered %0.3f ns after its handshake, bound %0.3f ns",
                               tag, latency, bound));
      end
      request.offered = 1;
      request.offer_tier = tier;
      request.offered_ns = offer_ns;
    endfunction

    function void host_accept(int tier, bit [15:0] tag);
      if (requests.exists(tag))
        requests[tag].accepted = 1;
      else if (stale.exists(tag))
        stale[tag].accepted = 1;
    endfunction

    // a controller executes a host command; returns the data of a write
    function line_t host_execute(int tier, bit [44:0] address, bit write, bit [15:0] tag, line_t read_value);
      host_request request;
      line_t none = '0;
      if (requests.exists(tag))
        request = requests[tag];
      else if (stale.exists(tag))
        request = stale[tag];
      else
        return none;
      if (write) begin
        writes_executed++;
      end else if (request.expect_any || line_disturb(request.logical) != request.disturb) begin
        reads_unchecked++;
      end else begin
        reads_checked++;
        check(read_value == request.expected, tier_port(tier),
              $sformatf("host read tag %h (taken at %0.3f ns, to %h) of logical line %h at %h: expected %h, actual %h",
                        tag, request.taken_ns, request.address, request.logical, {tier[0], address}, request.expected,
                        read_value));
      end
      if (requests.exists(tag)) begin
        if (reoffer_after_edge_ns[tier] > 0.0) begin
          recent[tag] = request;
          recent_ns[tag] = $realtime;
        end else begin
          free_tag(tag);
        end
        requests.delete(tag);
        forget_recent();
      end else begin
        stale.delete(tag);
      end
      return request.data;
    endfunction

    // Host commands executed in the last nanosecond keep their tags, since a controller reset close
    // behind may lose them and the block may offer them again.
    function void forget_recent();
      int tags [$];
      foreach (recent[tag])
        if ($realtime - recent_ns[tag] > 1.0)
          tags.push_back(tag);
      foreach (tags[i]) begin
        recent.delete(tags[i]);
        recent_ns.delete(tags[i]);
        free_tag(tags[i]);
      end
    endfunction

    function void host_reset_near(int tier, realtime window);
      int tags [$];
      foreach (recent[tag])
        if (recent[tag].offer_tier == tier && $realtime - recent_ns[tag] <= window)
          tags.push_back(tag);
      foreach (tags[i]) begin
        reoffer[tags[i]] = recent[tags[i]];
        recent.delete(tags[i]);
        recent_ns.delete(tags[i]);
      end
    endfunction

    // A controller reset lost a host command that it took so close to the reset's fall that the block
    // may not have counted it. The block then offers it once more, and its tag stays reserved.
    function void host_may_return(bit [15:0] tag);
      if (requests.exists(tag)) begin
        reoffer[tag] = requests[tag];
        requests.delete(tag);
      end else begin
        host_lost(tag);
      end
    endfunction

    // a controller reset lost the host commands it had not executed
    function void host_lost(bit [15:0] tag);
      if (requests.exists(tag)) begin
        requests.delete(tag);
        free_tag(tag);
      end else if (stale.exists(tag)) begin
        stale.delete(tag);
      end
    endfunction

    function int outstanding_requests();
      return requests.size();
    endfunction

    // ---------------------------------------------------------------
    // engine commands

    function int engine_taken(int tier, bit [44:0] address, bit write, bit [15:0] tag, realtime offer_ns);
      string port = tier_port(tier);
      bit [39:0] page = {tier[0], address[44:6]};
      int line = address[5:0];
      swap_record record = null;
      check(tag == 16'h0, port, $sformatf("engine command to %h with tag %h, expected 0", address, tag));
      foreach (swaps[i])
        if (record == null && !swaps[i].reported && swaps[i].pages_ok && swaps[i].generation == generation
            && swaps[i].page_at(tier) == page)
          record = swaps[i];
      if (record == null)
        foreach (swaps[i])
          if (record == null && !swaps[i].reported && swaps[i].pages_ok && swaps[i].generation != generation
              && swaps[i].page_at(tier) == page && swaps[i].generation == generation - 1)
            record = swaps[i];
      // a port may still let go of an aborted swap's command until it sees the abort
      if (record == null)
        foreach (swaps[i])
          if (record == null && swaps[i].reported && swaps[i].status == ABORTED && swaps[i].page_at(tier) == page
              && offer_ns <= swaps[i].reset_ns + 10.0 * tier_period[tier]) begin
            record = swaps[i];
            check(line < record.started, port,
                  $sformatf("engine %s of line %0d of page %h after its ABORTED update with started %0d",
                            write ? "write" : "read", line, page, record.started));
          end
      if (record == null) begin
        fail(port, $sformatf("engine %s of %h with no pending descriptor for page %h",
                             write ? "write" : "read", address, page));
        return -1;
      end
      if (record.generation != generation && offer_ns > core_reset_reach_ns(tier))
        fail(port, $sformatf("engine %s of %h offered at %0.3f ns, after the core reset at %0.3f ns",
                             write ? "write" : "read", address, offer_ns, core_reset_ns));
      if (reset_tier_strict && record.live_at_reset && record.reset_tier == tier
          && offer_ns > record.reset_ns + reset_window_ns[tier] + 0.001)
        fail(port, $sformatf("engine %s of %h for swap %0d offered at %0.3f ns, after the reset of its own tier at %0.3f ns",
                             write ? "write" : "read", address, record.id, offer_ns, record.reset_ns));
      else if (record.live_at_reset && offer_ns > record.reset_ns + 10.0 * tier_period[tier])
        fail(port, $sformatf("engine %s of %h for swap %0d offered at %0.3f ns, after the reset at %0.3f ns aborted it",
                             write ? "write" : "read", address, record.id, offer_ns, record.reset_ns));
      if (!write) begin
        engine_reads++;
        check(line == record.reads_taken[tier], port,
              $sformatf("engine read of line %0d of page %h, expected line %0d", line, page, record.reads_taken[tier]));
        check(record.id >= last_read_swap[tier], port,
              $sformatf("engine read of swap %0d after reads of swap %0d", record.id, last_read_swap[tier]));
        if (record.reads_taken[tier] == 0)
          record.first_read_ns[tier] = $realtime;
        record.reads_taken[tier]++;
        last_read_swap[tier] = record.id;
      end else begin
        engine_writes++;
        check(line == record.writes_taken[tier], port,
              $sformatf("engine write of line %0d of page %h, expected line %0d", line, page, record.writes_taken[tier]));
        check(record.reads_taken[tier] > line, port,
              $sformatf("engine write of line %0d of page %h taken before the read of that line", line, page));
        record.writes_taken[tier]++;
      end
      return record.id;
    endfunction

    function void engine_read_execute(int tier, int id, int line, line_t data);
      if (id < 0)
        return;
      swaps[id].read_data[tier][line] = data;
      swaps[id].read_done[tier][line] = 1;
    endfunction

    function void engine_return(int tier, int id);
      if (id < 0 || tier != 1 || swaps[id].has_st_return)
        return;
      swaps[id].has_st_return = 1;
      swaps[id].first_st_return_ns = $realtime;
    endfunction

    // both beats of an engine read returned
    function void engine_line_returned(int tier, int id);
      if (id >= 0)
        swaps[id].returns_done[tier]++;
    endfunction

    function void engine_write_execute(int tier, int id, int line, line_t data, realtime beat_ns);
      string port = tier == 1 ? "st_wr" : "ft_wr";
      swap_record record;
      if (id < 0)
        return;
      record = swaps[id];
      check(record.read_done[1-tier][line], port,
            $sformatf("engine write of line %0d of swap %0d before the other tier read it", line, id));
      check(data == record.read_data[1-tier][line], port,
            $sformatf("engine write of line %0d of page %h: expected %h, actual %h", line, record.page_at(tier),
                      record.read_data[1-tier][line], data));
      check(line == record.writes_done[tier], port,
            $sformatf("engine write data of line %0d of swap %0d, expected line %0d", line, id, record.writes_done[tier]));
      record.writes_done[tier]++;
      if (beat_ns > record.last_beat_ns)
        record.last_beat_ns = beat_ns;
      if (record.writes_done[0] == 64 && record.writes_done[1] == 64)
        record.commit_ns = $realtime;
    endfunction

    // ---------------------------------------------------------------
    // remap update

    function void report(bit [39:0] slow, bit [39:0] fast, int status, int lines, int started);
      string port = "remap";
      swap_record record = null;
      string what = $sformatf("update {%h, %h} status %0d lines %0d started %0d", slow, fast, status, lines, started);
      foreach (swaps[i]) begin
        swap_record candidate = swaps[i];
        if (candidate.reported || candidate.generation != generation || candidate.slow != slow || candidate.fast != fast)
          continue;
        if (status == DROPPED) begin
          if (candidate.may_drop)
            record = candidate;
        end else if (record == null) begin
          record = candidate;
        end
      end
      checks++;
      if (record == null) begin
        fail(port, {what, ": no pending descriptor"});
        return;
      end
      record.reported = 1;
      record.status = status;
      record.lines = lines;
      record.started = started;
      record.report_ns = $realtime;
      report_count[status]++;
      case (status)
        DONE: begin
          check(record.pages_ok, port, {what, ": descriptor pages are not slow and fast"});
          check(lines == 64 && started == 64, port, {what, ": DONE needs lines 64 and started 64"});
          for (int tier = 0; tier < 2; tier++) begin
            check(record.reads_taken[tier] == 64, port,
                  $sformatf("%s: %0d engine reads seen on %s, expected 64", what, record.reads_taken[tier], tier_port(tier)));
            check(record.writes_done[tier] == 64, port,
                  $sformatf("%s: %0d engine writes completed on %s, expected 64", what, record.writes_done[tier], tier_port(tier)));
          end
          check(!record.live_at_reset, port, {what, ": the swap had lines left to commit at a reset, expected ABORTED"});
          if (record.committed_at_reset)
            done_lines(record);
          finish_pending(record);
          remap(record.slow, record.fast);
        end
        REJECTED: begin
          check(!record.pages_ok, port, {what, ": descriptor has valid pages"});
          check(lines == 0 && started == 0, port, {what, ": REJECTED needs lines 0 and started 0"});
          check(record.reads_taken[0] + record.reads_taken[1] + record.writes_taken[0] + record.writes_taken[1] == 0,
                port, {what, ": engine commands were seen for it"});
        end
        ABORTED: begin
          check(record.pages_ok, port, {what, ": descriptor pages are not slow and fast"});
          check(record.reset_seen, port, {what, ": no tier reset while it was pending"});
          check(!record.done_at_reset, port,
                $sformatf("%s: all 64 lines were committed %0.3f ns before the reset, expected DONE", what,
                          record.reset_ns - record.commit_ns));
          check(lines <= started && started <= 64, port, {what, ": needs lines <= started <= 64"});
          check(started <= record.reads_taken[0] + STARTED_SLACK || started <= record.reads_taken[1] + STARTED_SLACK,
                port, $sformatf("%s: started is more than %0d above the reads seen, %0d on ft_cmd and %0d on st_cmd",
                                what, STARTED_SLACK, record.reads_taken[0], record.reads_taken[1]));
          for (int tier = 0; tier < 2; tier++) begin
            check(record.reads_taken[tier] <= started, port,
                  $sformatf("%s: %0d engine reads left on %s", what, record.reads_taken[tier], tier_port(tier)));
            check(record.writes_done[tier] >= lines, port,
                  $sformatf("%s: only %0d engine writes completed on %s", what, record.writes_done[tier], tier_port(tier)));
          end
          if (record.reset_seen)
            abort_lines(record);
          finish_pending(record);
        end
        DROPPED: begin
          check(record.may_drop, port, {what, ": dropped while at most 128 descriptors were waiting"});
          check(lines == 0 && started == 0, port, {what, ": DROPPED needs lines 0 and started 0"});
          check(record.reads_taken[0] + record.reads_taken[1] == 0, port, {what, ": engine reads were seen for it"});
        end
        default: ;
      endcase
    endfunction

    function void remap(bit [39:0] slow, bit [39:0] fast);
      bit [39:0] at_slow = logical_page(slow);
      bit [39:0] at_fast = logical_page(fast);
      page_map[at_slow] = fast;
      page_map[at_fast] = slow;
      page_owner[fast] = at_slow;
      page_owner[slow] = at_fast;
    endfunction

    function void finish_pending(swap_record record);
      if (!record.reset_seen)
        return;
      for (int side = 0; side < 2; side++)
        if (pending_page.exists(record.snap_logical[side]) && pending_page[record.snap_logical[side]] > 0)
          pending_page[record.snap_logical[side]]--;
    endfunction

    // Lines of a swap committed before a tier reset and reported DONE. The
    // page whose data moved onto the reset tier lost it. The page whose data
    // moved off it keeps its values, apart from lines written or undefined
    // while the report was pending.
    function void done_lines(swap_record record);
      int reset_tier = record.reset_tier;
      for (int line = 0; line < 64; line++) begin
        undefined[{record.snap_logical[reset_tier], line[5:0]}] = record.snap_any[reset_tier][line];
        disturb_line({record.snap_logical[1 - reset_tier], line[5:0]}, 1);
      end
    endfunction

    // lines of an aborted swap on the tier that was not reset
    function void abort_lines(swap_record record);
      int kept = 1 - record.reset_tier;
      int lost = record.reset_tier;
      bit [39:0] page = logical_page(record.page_at(kept));
      for (int line = 0; line < 64; line++) begin
        bit [45:0] logical = {page, line[5:0]};
        if (line < record.lines) begin
          value[logical] = record.snap_value[lost][line];
          undefined[logical] = record.snap_any[lost][line];
        end else if (line >= record.started) begin
          value[logical] = record.snap_value[kept][line];
          undefined[logical] = record.snap_any[kept][line];
        end else begin
          undefined[logical] = 1;
        end
        disturb_line(logical, 0);
        disturb_line({logical_page(record.page_at(lost)), line[5:0]}, 1);
      end
    endfunction

    // ---------------------------------------------------------------
    // resets

    function void tier_reset(int tier);
      bit [39:0] pages [$];
      tier_reset_ns[tier] = $realtime;
      // descriptors waiting for their report keep a copy of their lines
      foreach (swaps[i]) begin
        swap_record record = swaps[i];
        if (record.reported || !record.pages_ok || record.generation != generation)
          continue;
        record.reset_seen = 1;
        record.reset_tier = tier;
        record.reset_ns = $realtime;
        record.committed_at_reset = record.writes_done[0] == 64 && record.writes_done[1] == 64;
        record.live_at_reset = record.reads_taken[0] + record.reads_taken[1] > 0 && !record.committed_at_reset;
        record.done_at_reset = record.committed_at_reset
                            && $realtime - record.commit_ns >= COMMIT_SETTLE * core_period;
        for (int side = 0; side < 2; side++) begin
          bit [39:0] page = logical_page(record.page_at(side));
          touch_page(page);
          record.snap_logical[side] = page;
          for (int line = 0; line < 64; line++) begin
            record.snap_value[side][line] = line_value({page, line[5:0]});
            record.snap_any[side][line] = line_undefined({page, line[5:0]});
          end
          pages.push_back(page);
        end
      end
      // the controller's contents are lost
      tier_resets[tier]++;
      foreach (known_page[page])
        if (physical_page(page)[39] == tier[0])
          for (int line = 0; line < 64; line++)
            disturb_line({page, line[5:0]}, 1);
      foreach (pages[i]) begin
        if (pending_page.exists(pages[i]))
          pending_page[pages[i]]++;
        else
          pending_page[pages[i]] = 1;
        for (int line = 0; line < 64; line++)
          disturb_line({pages[i], line[5:0]}, 0);
      end
      // a command the port was offering is offered again after the reset
      foreach (requests[tag])
        if (requests[tag].offered && !requests[tag].accepted && requests[tag].offer_tier == tier)
          requests[tag].offered = 0;
    endfunction

    function void core_reset();
      core_reset_ns = $realtime;
      core_reset_outstanding = requests.size();
      foreach (swaps[i]) begin
        swap_record record = swaps[i];
        if (record.reported || record.generation != generation)
          continue;
        if (record.pages_ok)
          for (int side = 0; side < 2; side++) begin
            bit [39:0] page = logical_page(record.page_at(side));
            touch_page(page);
            for (int line = 0; line < 64; line++)
              disturb_line({page, line[5:0]}, 1);
          end
      end
      foreach (requests[tag]) begin
        if (requests[tag].opcode == 2'd1)
          disturb_line(requests[tag].logical, 1);
        stale[tag] = requests[tag];
      end
      requests.delete();
      pending_page.delete();
      for (int index = 0; index < 4096; index++)
        tag_used[index] = 0;
      generation++;
      enable = 0;
      desc_slow = 0;
    endfunction

    // ---------------------------------------------------------------
    // end of run

    function void dump_outstanding();
      int shown = 0;
      foreach (requests[tag])
        if (shown++ < 8)
          $display("  request %0d tag %h opcode %0d to %h taken at %0.3f ns, offered %0d on %s at %0.3f ns, accepted %0d",
                   requests[tag].seq, tag, requests[tag].opcode, requests[tag].address, requests[tag].taken_ns,
                   requests[tag].offered, tier_port(requests[tag].offer_tier), requests[tag].offered_ns,
                   requests[tag].accepted);
      foreach (swaps[i])
        if (!swaps[i].reported && swaps[i].generation == generation)
          $display("  descriptor %0d {%h, %h}: reads %0d/%0d, writes taken %0d/%0d, done %0d/%0d",
                   i, swaps[i].slow, swaps[i].fast, swaps[i].reads_taken[0], swaps[i].reads_taken[1],
                   swaps[i].writes_taken[0], swaps[i].writes_taken[1], swaps[i].writes_done[0], swaps[i].writes_done[1]);
      $display("  %0d requests and %0d descriptors outstanding", requests.size(), outstanding_descriptors());
    endfunction

    function void final_checks();
      foreach (requests[tag])
        fail(tier_port(requests[tag].address[45]),
             $sformatf("request %0d (tag %h, opcode %0d, %h) taken at %0.3f ns never reached a controller",
                       requests[tag].seq, tag, requests[tag].opcode, requests[tag].address, requests[tag].taken_ns));
      foreach (swaps[i])
        if (!swaps[i].reported && swaps[i].generation == generation)
          fail("remap", $sformatf("descriptor %0d {%h, %h} got no remap update", i, swaps[i].slow, swaps[i].fast));
    endfunction

    // largest unloaded swap time in slow-tier cycles, -1 if none finished
    function int swap_st_cycles();
      int worst = -1;
      foreach (swaps[i])
        if (swaps[i].unloaded && swaps[i].reported && swaps[i].status == DONE && swaps[i].has_st_return) begin
          // a beat taken between two slow edges counts to the later one
          real span = (swaps[i].last_beat_ns - swaps[i].first_st_return_ns) / tier_period[1];
          int cycles = int'($ceil(span - 0.001));
          if (cycles > worst)
            worst = cycles;
        end
      return worst;
    endfunction

    // ---------------------------------------------------------------
    // small functions for the tests

    function bit line_in_transit(int id, int line);
      swap_record record = swaps[id];
      bit read = record.reads_taken[0] > line || record.reads_taken[1] > line;
      bit written = record.writes_done[0] > line && record.writes_done[1] > line;
      return read && !written;
    endfunction

    function bit line_written(int id, int line);
      return swaps[id].writes_done[0] > line && swaps[id].writes_done[1] > line;
    endfunction

    function void focus_pages(ref bit [39:0] pages [$]);
      pages.delete();
      foreach (swaps[i])
        if (!swaps[i].reported && swaps[i].pages_ok && swaps[i].generation == generation) begin
          pages.push_back(logical_page(swaps[i].slow));
          pages.push_back(logical_page(swaps[i].fast));
        end
    endfunction

    // the line the oldest live swap is working on
    function int progress_line();
      foreach (swaps[i])
        if (!swaps[i].reported && swaps[i].pages_ok && swaps[i].generation == generation
            && swaps[i].reads_taken[1] + swaps[i].reads_taken[0] > 0) begin
          int line = swaps[i].reads_taken[1] < swaps[i].reads_taken[0] ? swaps[i].reads_taken[1] : swaps[i].reads_taken[0];
          return line;
        end
      return -1;
    endfunction

    // the oldest swap with reads and lines not yet written on both tiers, -1 if none
    function int front_swap();
      foreach (swaps[i])
        if (!swaps[i].reported && swaps[i].pages_ok && swaps[i].generation == generation
            && swaps[i].reads_taken[0] + swaps[i].reads_taken[1] > 0
            && (swaps[i].writes_done[0] < 64 || swaps[i].writes_done[1] < 64))
          return i;
      return -1;
    endfunction

    // lines written on both tiers
    function int written_lines(int id);
      return swaps[id].writes_done[0] < swaps[id].writes_done[1] ? swaps[id].writes_done[0] : swaps[id].writes_done[1];
    endfunction

    // descriptors of this generation with valid pages and no update yet, oldest first
    function void waiting_ids(ref int ids [$]);
      ids.delete();
      foreach (swaps[i])
        if (!swaps[i].reported && swaps[i].pages_ok && swaps[i].generation == generation)
          ids.push_back(i);
    endfunction

    function bit page_busy(bit [39:0] page);
      foreach (swaps[i])
        if (!swaps[i].reported && swaps[i].generation == generation && (swaps[i].slow == page || swaps[i].fast == page))
          return 1;
      return 0;
    endfunction
  endclass

  pme_ref model;

endpackage
