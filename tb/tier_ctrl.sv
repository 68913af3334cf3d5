`timescale 1ns/1ps
// Memory controller model of one tier, with its image and port checks
module tier_ctrl #(
  parameter int TIER = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [44:0]  cmd_addr,
  input  logic         cmd_write,
  input  logic         cmd_host,
  input  logic [15:0]  cmd_tag,
  output logic         rd_valid,
  output logic [255:0] rd_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data
);
  import bench_pkg::*;
  import pme_ref_pkg::*;

  typedef struct {
    bit [44:0] addr;
    bit        write;
    bit        host;
    bit [15:0] tag;
    int        swap_id;
    bit        has_data;
    line_t     data;
    realtime   beat_ns;
    int        order;
    realtime   taken_ns;
  } command_t;

  typedef struct {
    line_t   data;
    int      swap_id;
    longint  due;
  } return_t;

  string cmd_port = TIER == 1 ? "st_cmd" : "ft_cmd";
  string wr_port  = TIER == 1 ? "st_wr" : "ft_wr";

  // image and queues
  line_t    image [bit [44:0]];
  int       lost_count = 0;
  command_t pending [$];
  int       write_orders [$];
  line_t    lines_in [$];
  realtime  lines_in_ns [$];
  return_t  returns [$];
  longint   last_due = 0;
  int       next_order = 0;
  bit [255:0] low_half = '0;
  bit       have_low = 0;
  bit       return_high = 0;
  longint   cycle = 0;
  int       cmd_stall = 0;
  int       wr_stall = 0;

  // previous sample of the outputs
  bit        last_valid = 0;
  bit        last_taken = 0;
  bit [44:0] last_addr = '0;
  bit        last_write = 0;
  bit        last_host = 0;
  bit [15:0] last_tag = '0;
  realtime   offer_ns = 0.0;
  bit        last_wr_valid = 0;
  bit        last_wr_taken = 0;
  bit [255:0] last_wr_data = '0;

  initial begin
    cmd_ready = 0;
    wr_ready = 0;
    rd_valid = 0;
    rd_data = '0;
  end

  function automatic line_t read_line(bit [44:0] address);
    if (image.exists(address))
      return image[address];
    if (lost_count == 0)
      return initial_line({TIER[0], address});
    return lost_line({TIER[0], address}, lost_count);
  endfunction

  function automatic int latency();
    return rd_latency_min[TIER] + $urandom_range(rd_latency_max[TIER] - rd_latency_min[TIER]);
  endfunction

  // run every command whose address has no older command waiting
  function automatic void execute_pending();
    bit [44:0] blocked [$];
    int index = 0;
    while (index < pending.size()) begin
      command_t command = pending[index];
      bit waits = command.write && !command.host && !command.has_data;
      foreach (blocked[i])
        if (blocked[i] == command.addr)
          waits = 1;
      if (waits) begin
        blocked.push_back(command.addr);
        index++;
        continue;
      end
      pending.delete(index);
      if (trace)
        $display("[%0.3f ns] %s execute %s %s %h", $realtime, cmd_port, command.host ? "host" : "engine",
                 command.write ? "write" : "read", command.addr);
      if (command.host) begin
        line_t data = model.host_execute(TIER, command.addr, command.write, command.tag, read_line(command.addr));
        if (command.write)
          image[command.addr] = data;
      end else if (command.write) begin
        image[command.addr] = command.data;
        model.engine_write_execute(TIER, command.swap_id, command.addr[5:0], command.data, command.beat_ns);
      end else begin
        return_t entry;
        line_t data = read_line(command.addr);
        model.engine_read_execute(TIER, command.swap_id, command.addr[5:0], data);
        entry.data = data;
        entry.swap_id = command.swap_id;
        entry.due = cycle + latency();
        if (entry.due < last_due)
          entry.due = last_due;
        last_due = entry.due;
        returns.push_back(entry);
      end
    end
  endfunction

  // give complete lines to engine writes in command order
  function automatic void attach_data();
    while (write_orders.size() > 0 && lines_in.size() > 0) begin
      int order = write_orders.pop_front();
      line_t data = lines_in.pop_front();
      realtime beat_ns = lines_in_ns.pop_front();
      foreach (pending[i])
        if (pending[i].order == order) begin
          pending[i].has_data = 1;
          pending[i].data = data;
          pending[i].beat_ns = beat_ns;
        end
    end
  endfunction

  // controller reset: contents and queues are lost
  always @(negedge rst_n) begin
    if (armed) begin
      lost_count++;
      image.delete();
      model.host_reset_near(TIER, reoffer_after_edge_ns[TIER]);
      foreach (pending[i])
        if (pending[i].host && reoffer_after_edge_ns[TIER] > 0.0
            && $realtime - pending[i].taken_ns <= reoffer_after_edge_ns[TIER])
          model.host_may_return(pending[i].tag);
        else if (pending[i].host)
          model.host_lost(pending[i].tag);
      pending.delete();
      write_orders.delete();
      lines_in.delete();
      lines_in_ns.delete();
      returns.delete();
      have_low = 0;
      return_high = 0;
      last_due = 0;
    end
  end

  // sample the port
  always @(posedge clk) begin
    cycle++;
    if (armed && !shifting) begin
      if (!rst_n && $realtime - model.tier_reset_ns[TIER] < reset_window_ns[TIER]) begin
        sample_in_window();
      end else if (!rst_n) begin
        model.check(cmd_valid !== 1'b1, cmd_port, $sformatf("command %h offered during the tier's own reset", cmd_addr));
        model.check(wr_valid !== 1'b1, wr_port, "write data offered during the tier's own reset");
        last_valid = 0;
        last_wr_valid = 0;
      end else begin
        sample_command();
        sample_write();
        sample_return();
        attach_data();
        execute_pending();
      end
    end else if (shifting) begin
      last_valid = 0;
      last_wr_valid = 0;
    end
    waiting_writes[TIER] = write_orders.size();
    orphan_lines[TIER] = lines_in.size();
    half_beat[TIER] = have_low;
    engine_waiting[TIER] = last_valid && !last_taken && !last_host;
    command_waiting[TIER] = cmd_valid === 1'b1 && !cmd_ready;
    beat_waiting[TIER] = wr_valid === 1'b1 && !wr_ready;
  end

  task automatic sample_command();
    bit taken;
    if (last_valid && !last_taken) begin
      model.check(cmd_valid === 1'b1, cmd_port, "cmd_valid fell before the command was taken");
      if (cmd_valid === 1'b1)
        model.check(cmd_addr == last_addr && cmd_write == last_write && cmd_host == last_host && cmd_tag == last_tag,
                    cmd_port, $sformatf("command changed while waiting: was %h/%0d/%0d/%h, now %h/%0d/%0d/%h",
                                        last_addr, last_write, last_host, last_tag, cmd_addr, cmd_write, cmd_host, cmd_tag));
    end
    taken = cmd_valid === 1'b1 && cmd_ready;
    if (cmd_valid === 1'b1 && !(last_valid && !last_taken)) begin
      offer_ns = $realtime;
      commands_offered[TIER]++;
      if (!core_rst_n && $realtime > model.core_reset_reach_ns(TIER))
        model.fail(cmd_port, $sformatf("new command %h offered during the core reset", cmd_addr));
      if (cmd_host === 1'b1)
        model.host_offer(TIER, cmd_addr, cmd_write, cmd_tag, offer_ns);
    end
    if (taken) begin
      command_t command;
      command.addr = cmd_addr;
      command.write = cmd_write;
      command.host = cmd_host;
      command.tag = cmd_tag;
      command.has_data = 0;
      command.data = '0;
      command.beat_ns = 0.0;
      command.order = next_order++;
      command.taken_ns = $realtime;
      command.swap_id = -1;
      commands_taken[TIER]++;
      if (trace)
        $display("[%0.3f ns] %s take %s %s %h tag %h", $realtime, cmd_port, cmd_host ? "host" : "engine",
                 cmd_write ? "write" : "read", cmd_addr, cmd_tag);
      if (cmd_host) begin
        model.host_accept(TIER, cmd_tag);
      end else begin
        command.swap_id = model.engine_taken(TIER, cmd_addr, cmd_write, cmd_tag, offer_ns);
        if (cmd_write)
          write_orders.push_back(command.order);
      end
      pending.push_back(command);
    end
    last_valid = cmd_valid === 1'b1;
    last_taken = taken;
    last_addr = cmd_addr;
    last_write = cmd_write;
    last_host = cmd_host;
    last_tag = cmd_tag;
  endtask

  // A command taken in the window after the pin falls reaches a controller in reset and is lost
  // with it, and the block, which need not have counted it, may offer a host command once more. A
  // beat taken there is lost.
  task automatic sample_in_window();
    if (cmd_valid === 1'b1 && cmd_ready) begin
      commands_taken[TIER]++;
      if (trace)
        $display("[%0.3f ns] %s take %s %s %h tag %h in the reset window", $realtime, cmd_port,
                 cmd_host ? "host" : "engine", cmd_write ? "write" : "read", cmd_addr, cmd_tag);
      if (cmd_host === 1'b1) begin
        model.host_offer(TIER, cmd_addr, cmd_write, cmd_tag, $realtime);
        model.host_accept(TIER, cmd_tag);
        model.host_may_return(cmd_tag);
      end else begin
        void'(model.engine_taken(TIER, cmd_addr, cmd_write, cmd_tag, $realtime));
      end
    end
    last_valid = 0;
    last_wr_valid = 0;
  endtask

  task automatic sample_write();
    bit taken = wr_valid === 1'b1 && wr_ready;
    if (last_wr_valid && !last_wr_taken) begin
      model.check(wr_valid === 1'b1, wr_port, "wr_valid fell before the beat was taken");
      if (wr_valid === 1'b1)
        model.check(wr_data == last_wr_data, wr_port, "write data changed while waiting");
    end
    if (taken) begin
      if (trace)
        $display("[%0.3f ns] %s beat %s", $realtime, wr_port, have_low ? "high" : "low");
      if (!have_low) begin
        low_half = wr_data;
        have_low = 1;
      end else begin
        lines_in.push_back({wr_data, low_half});
        lines_in_ns.push_back($realtime);
        have_low = 0;
      end
    end
    last_wr_valid = wr_valid === 1'b1;
    last_wr_taken = taken;
    last_wr_data = wr_data;
  endtask

  task automatic sample_return();
    if (rd_valid !== 1'b1 || returns.size() == 0)
      return;
    if (!return_high) begin
      model.engine_return(TIER, returns[0].swap_id);
      return_high = 1;
    end else begin
      model.engine_line_returned(TIER, returns[0].swap_id);
      void'(returns.pop_front());
      return_high = 0;
      rd_lines_returned[TIER]++;
    end
  endtask

  // drive the controller's outputs half a cycle ahead of the edge
  always @(negedge clk) begin
    if (shifting) begin
      if (shift_random) begin
        cmd_ready <= 1'($urandom_range(1));
        wr_ready <= 1'($urandom_range(1));
        rd_valid <= 1'($urandom_range(1));
        rd_data <= {8{$urandom}};
      end
    end else if (!rst_n) begin
      if (cmd_force_high[TIER])
        cmd_ready <= 1;
      else
        cmd_ready <= $urandom_range(1);
      wr_ready <= $urandom_range(1);
      rd_valid <= armed ? $urandom_range(1) : 1'b0;
      rd_data <= {8{$urandom}};
    end else begin
      if (cmd_force_high[TIER])
        cmd_ready <= 1;
      else
        cmd_ready <= next_ready(cmd_force_low[TIER], cmd_stall, cmd_stall_permille[TIER], cmd_stall_min[TIER],
                                cmd_stall_max[TIER], cmd_ready_pct[TIER]);
      if (wr_stop_after_low[TIER] && have_low)
        wr_ready <= 0;
      else
        wr_ready <= next_ready(wr_force_low[TIER], wr_stall, wr_stall_permille[TIER], wr_stall_min[TIER],
                               wr_stall_max[TIER], wr_ready_pct[TIER]);
      drive_return();
    end
  end

  function automatic bit next_ready(bit force_low, ref int stall, input int permille, input int stall_min,
                                    input int stall_max, input int ready_pct);
    if (force_low)
      return 0;
    if (stall > 0) begin
      stall--;
      return 0;
    end
    if (permille > 0 && $urandom_range(999) < permille) begin
      stall = stall_min + $urandom_range(stall_max - stall_min);
      return 0;
    end
    return $urandom_range(99) < ready_pct;
  endfunction

  task automatic drive_return();
    bit gap = rd_gap_pct[TIER] > 0 && $urandom_range(99) < rd_gap_pct[TIER];
    bit allowed = rd_line_limit[TIER] < 0 || rd_lines_returned[TIER] < rd_line_limit[TIER];
    if (returns.size() > 0 && !gap && (return_high || (returns[0].due <= cycle && allowed))) begin
      rd_valid <= 1;
      if (return_high)
        rd_data <= returns[0].data[511:256];
      else
        rd_data <= returns[0].data[255:0];
    end else begin
      rd_valid <= 0;
      rd_data <= {8{$urandom}};
    end
  endtask

endmodule
