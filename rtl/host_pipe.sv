// Host request pipeline. C1 takes a request from the port, or a released held
// request ahead of it; C2 compares it against the match table and the held
// requests, with four copies of the page each feeding a quarter of the
// comparators; C3 decides old location, new location or hold, and gives the
// sequencers the tier slots that no host command uses and that lie beyond
// what host_req_ready has promised; C4 writes the FIFOs. A request that is not
// held reaches its FIFO four cycles after its handshake.
module host_pipe #(
  parameter int SWAP_ENTRIES = 16,
  parameter int ENTRY_BITS   = $clog2(SWAP_ENTRIES),
  parameter int QUEUE_DEPTH  = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,  // read only by the checks, which hold in functional operation
  input  logic                    pointer_rst_n,

  // host request
  input  logic                    host_req_valid,
  output logic                    host_req_ready,
  input  logic [45:0]             host_req_addr,
  input  logic [1:0]              host_req_opcode,
  input  logic [15:0]             host_req_tag,

  // match table
  output logic [4*40-1:0]         compare_pages,
  output logic [4*6-1:0]          compare_lines,
  input  logic                    match_hit,
  input  logic [ENTRY_BITS-1:0]   match_entry,
  input  logic                    match_committed,
  input  logic                    match_transit,
  input  logic [39:0]             match_other_page,

  // held requests
  output logic [45:0]             held_compare_address,
  input  logic                    held_older,
  output logic                    held_push,
  output logic [45:0]             held_push_address,
  output logic                    held_push_write,
  output logic [15:0]             held_push_tag,
  output logic [ENTRY_BITS-1:0]   held_push_entry,
  output logic                    held_push_transit,
  output logic                    held_pop,
  input  logic [4:0]              held_count,
  input  logic [45:0]             held_head_address,
  input  logic                    held_head_write,
  input  logic [15:0]             held_head_tag,
  input  logic [ENTRY_BITS-1:0]   held_head_entry,
  input  logic                    held_release_next,
  output logic [SWAP_ENTRIES-1:0] replay_entries,

  // configuration write in C4
  output logic                    config_valid,
  output logic [1:0]              config_index,
  output logic [39:0]             config_data,
  input  logic [8:0]              push_room,

  // sequencers
  input  logic                    fast_command_valid,
  input  logic                    fast_command_job,
  input  logic [ENTRY_BITS-1:0]   fast_command_entry,
  input  logic [5:0]              fast_command_line,
  input  logic [44:0]             fast_command_address,
  output logic                    fast_command_grant,
  input  logic                    slow_command_valid,
  input  logic                    slow_command_job,
  input  logic [ENTRY_BITS-1:0]   slow_command_entry,
  input  logic [5:0]              slow_command_line,
  input  logic [44:0]             slow_command_address,
  output logic                    slow_command_grant,

  // engine reads that entered C3 in the previous cycle
  output logic                    fast_read_valid,
  output logic [ENTRY_BITS-1:0]   fast_read_entry,
  output logic [5:0]              fast_read_line,
  output logic                    slow_read_valid,
  output logic [ENTRY_BITS-1:0]   slow_read_entry,
  output logic [5:0]              slow_read_line,

  // command FIFOs
  input  logic [4:0]              fast_free_slots,
  output logic                    fast_push,
  output logic [63:0]             fast_push_data,
  input  logic [4:0]              slow_free_slots,
  output logic                    slow_push,
  output logic [63:0]             slow_push_data,
  input  logic                    epoch,

  input  logic [SWAP_ENTRIES-1:0] entry_busy
);

  localparam logic [1:0] OPCODE_CONFIG = 2'd2;
  localparam logic [1:0] DESC_PUSH     = 2'd2;

  // C1
  logic                  c1_valid;
  logic                  c1_replay;
  logic [1:0]            c1_opcode;
  logic [45:0]           c1_address;
  logic [15:0]           c1_tag;
  logic [ENTRY_BITS-1:0] c1_entry;

  // C2, with the page and line copies
  logic                  c2_valid;
  logic                  c2_replay;
  logic [1:0]            c2_opcode;
  logic [15:0]           c2_tag;
  logic [ENTRY_BITS-1:0] c2_entry;
  logic [39:0]           c2_page [4];
  logic [5:0]            c2_line [4];

  // C3
  logic                  c3_valid;
  logic                  c3_replay;
  logic [1:0]            c3_opcode;
  logic [45:0]           c3_address;
  logic [15:0]           c3_tag;
  logic [ENTRY_BITS-1:0] c3_entry;
  logic                  c3_older;
  logic                  c3_same_ahead;

  // C4 and state
  logic                  held_last;
  logic                  fast_starved;
  logic                  slow_starved;

  logic                  accept;
  logic                  c1_access;
  logic                  c2_access;
  logic                  c3_access;

  assign accept    = host_req_valid && host_req_ready;
  assign c1_access = c1_valid && !c1_opcode[1];
  assign c2_access = c2_valid && !c2_opcode[1];
  assign c3_access = c3_valid && !c3_opcode[1];

  // C1: a released held request goes ahead of the port
  always_ff @(posedge clk) begin
    if (!rst_n)
      c1_valid <= 1'b0;
    else
      c1_valid <= held_pop || accept;
  end

  always_ff @(posedge clk) begin
    if (held_pop) begin
      c1_replay  <= 1'b1;
      c1_opcode  <= {1'b0, held_head_write};
      c1_address <= held_head_address;
      c1_tag     <= held_head_tag;
      c1_entry   <= held_head_entry;
    end else begin
      c1_replay  <= 1'b0;
      c1_opcode  <= host_req_opcode;
      c1_address <= host_req_addr;
      c1_tag     <= host_req_tag;
      c1_entry   <= '0;
    end
  end

  // C2
  always_ff @(posedge clk) begin
    if (!rst_n)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
  end

  always_ff @(posedge clk) begin
    c2_replay <= c1_replay;
    c2_opcode <= c1_opcode;
    c2_tag    <= c1_tag;
    c2_entry  <= c1_entry;
    for (int copy = 0; copy < 4; copy++) begin
      c2_page[copy] <= c1_address[45:6];
      c2_line[copy] <= c1_address[5:0];
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_copy
    assign compare_pages[copy*40 +: 40] = c2_page[copy];
    assign compare_lines[copy*6 +: 6]   = c2_line[copy];
  end

  // the fourth copy compares against held requests, the replay in C1 and C3
  assign held_compare_address = {c2_page[3], c2_line[3]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      c3_valid <= 1'b0;
    else
      c3_valid <= c2_valid;
  end

  always_ff @(posedge clk) begin
    c3_replay     <= c2_replay;
    c3_opcode     <= c2_opcode;
    c3_address    <= {c2_page[0], c2_line[0]};
    c3_tag        <= c2_tag;
    c3_entry      <= c2_entry;
    c3_older      <= held_older || (c1_valid && c1_replay && c1_address == held_compare_address);
    c3_same_ahead <= c3_access && c3_address == held_compare_address;
  end

  // C3 decision. The request that was in C3 last cycle is in the held queue
  // only from this cycle on, so C2 could not see it there: same_ahead covers it.
  logic        held;
  logic        route_new;
  logic [39:0] target_page;
  logic        host_fast;
  logic        host_slow;

  assign held        = c3_access && (match_transit
                     || (!c3_replay && (c3_older || (c3_same_ahead && held_last))));
  assign route_new   = match_hit && match_committed;
  assign target_page = route_new ? match_other_page : c3_address[45:6];
  assign host_fast   = c3_access && !held && !target_page[39];
  assign host_slow   = c3_access && !held && target_page[39];

  assign held_push         = held;
  assign held_push_address = c3_address;
  assign held_push_write   = c3_opcode[0];
  assign held_push_tag     = c3_tag;
  assign held_push_entry   = match_entry;
  assign held_push_transit = match_transit;

  // sequencer slots beyond the requests in C1 and C2 and the one that may
  // enter C1 now
  logic [2:0] reserved;
  logic       fast_room;
  logic       slow_room;

  assign reserved  = 3'(c1_access) + 3'(c2_access) + 3'(host_req_ready) + 3'(held_pop);
  assign fast_room = {1'b0, fast_free_slots} >= 6'(fast_push) + 6'(reserved) + 6'd1;
  assign slow_room = {1'b0, slow_free_slots} >= 6'(slow_push) + 6'(reserved) + 6'd1;

  assign fast_command_grant = fast_command_valid && !host_fast && fast_room;
  assign slow_command_grant = slow_command_valid && !host_slow && slow_room;

  // A sequencer refused while its FIFO had a free slot holds host_req_ready
  // low from the next cycle until it gets one.
  logic fast_starved_next;
  logic slow_starved_next;

  always_comb begin
    fast_starved_next = fast_starved;
    if (!fast_command_valid || fast_command_grant)
      fast_starved_next = 1'b0;
    else if (fast_free_slots > 5'(fast_push))
      fast_starved_next = 1'b1;
    slow_starved_next = slow_starved;
    if (!slow_command_valid || slow_command_grant)
      slow_starved_next = 1'b0;
    else if (slow_free_slots > 5'(slow_push))
      slow_starved_next = 1'b1;
  end

  // C4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_push    <= 1'b0;
      slow_push    <= 1'b0;
      config_valid <= 1'b0;
      held_last    <= 1'b0;
      fast_starved <= 1'b0;
      slow_starved <= 1'b0;
    end else begin
      fast_push    <= host_fast || fast_command_grant;
      slow_push    <= host_slow || slow_command_grant;
      config_valid <= c3_valid && c3_opcode == OPCODE_CONFIG;
      held_last    <= held;
      fast_starved <= fast_starved_next;
      slow_starved <= slow_starved_next;
    end
  end

  always_ff @(posedge clk) begin
    if (host_fast)
      fast_push_data <= {epoch, 1'b1, c3_opcode[0], c3_tag, target_page[38:0], c3_address[5:0]};
    else
      fast_push_data <= {epoch, 1'b0, fast_command_job, 16'd0, fast_command_address};
    if (host_slow)
      slow_push_data <= {epoch, 1'b1, c3_opcode[0], c3_tag, target_page[38:0], c3_address[5:0]};
    else
      slow_push_data <= {epoch, 1'b0, slow_command_job, 16'd0, slow_command_address};
    config_index <= c3_tag[1:0];
    config_data  <= c3_address[39:0];
  end

  // engine reads for the bypass and the started counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_read_valid <= 1'b0;
      slow_read_valid <= 1'b0;
    end else begin
      fast_read_valid <= fast_command_grant && !fast_command_job;
      slow_read_valid <= slow_command_grant && !slow_command_job;
    end
  end

  always_ff @(posedge clk) begin
    fast_read_entry <= fast_command_entry;
    fast_read_line  <= fast_command_line;
    slow_read_entry <= slow_command_entry;
    slow_read_line  <= slow_command_line;
  end

  // entries that replays in C1 to C3 refer to
  always_comb begin
    replay_entries = '0;
    if (c1_valid && c1_replay)
      replay_entries[c1_entry] = 1'b1;
    if (c2_valid && c2_replay)
      replay_entries[c2_entry] = 1'b1;
    if (c3_valid && c3_replay)
      replay_entries[c3_entry] = 1'b1;
  end

  // host_req_ready and the release for the next cycle, from the state after
  // this one: each request in C1 to C3 may go to either FIFO or be held
  logic [2:0] pipe_next;
  logic [5:0] fast_needed;
  logic [5:0] slow_needed;
  logic       fifo_room;
  logic [5:0] held_next;
  logic       held_room;
  logic       release_head;
  logic [3:0] pushes;
  logic       push_ok;
  logic       ready_next;

  function automatic logic is_push(input logic valid, input logic [1:0] opcode, input logic [1:0] index);
    return valid && opcode == OPCODE_CONFIG && index == DESC_PUSH;
  endfunction

  // The request in C3 is counted as held and as going to either tier, whatever it decides, so that
  // the C3 decision and the engine grant stay off the path into the ready register.
  assign pipe_next   = 3'(held_pop || (accept && !host_req_opcode[1])) + 3'(c1_access) + 3'(c2_access);
  assign fast_needed = 6'(fast_push) + 6'(pipe_next) + 6'd1 + 6'(c3_access || fast_command_valid);
  assign slow_needed = 6'(slow_push) + 6'(pipe_next) + 6'd1 + 6'(c3_access || slow_command_valid);
  assign fifo_room   = {1'b0, fast_free_slots} >= fast_needed && {1'b0, slow_free_slots} >= slow_needed;
  assign held_next   = 6'(held_count) + 6'(c3_access) - 6'(held_pop) + 6'(pipe_next) + 6'd1;
  assign held_room   = held_next <= 6'(QUEUE_DEPTH);
  assign release_head = held_release_next && fifo_room;

  // descriptor pushes taken and not yet in the queue, against its free places
  assign pushes  = 4'(is_push(c1_valid, c1_opcode, c1_tag[1:0]))
                 + 4'(is_push(c2_valid, c2_opcode, c2_tag[1:0]))
                 + 4'(is_push(c3_valid, c3_opcode, c3_tag[1:0]))
                 + 4'(config_valid && config_index == DESC_PUSH)
                 + 4'(is_push(accept, host_req_opcode, host_req_tag[1:0]));
  assign push_ok = {5'd0, pushes} + 9'd1 <= push_room;

  // The starve flags act from their register, a cycle after the refusal, to keep the grant off this path.
  assign ready_next = pointer_rst_n && fifo_room && held_room && !release_head && push_ok
                   && !fast_starved && !slow_starved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req_ready <= 1'b0;
      held_pop       <= 1'b0;
    end else begin
      host_req_ready <= ready_next;
      held_pop       <= release_head;
    end
  end

  // checks
  host_path_four_cycles: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !$past(host_req_valid && host_req_ready && !host_req_opcode[1], 4)
    || held_last
    || (fast_push && fast_push_data[62] && fast_push_data[60:45] == $past(host_req_tag, 4))
    || (slow_push && slow_push_data[62] && slow_push_data[60:45] == $past(host_req_tag, 4)));

  no_freed_entry_routes: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !(c3_access && match_hit) || entry_busy[match_entry]);

  replay_keeps_entry: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !(c3_access && c3_replay) || (match_hit && match_entry == c3_entry && !held));

  held_has_entry: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !held || match_hit);

  no_held_request_lost: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !held || held_count < 5'(QUEUE_DEPTH) || held_pop);

  ready_slot_exists: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    (!fast_push || fast_free_slots != '0) && (!slow_push || slow_free_slots != '0));

  one_into_c1: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !(held_pop && host_req_ready));

endmodule
