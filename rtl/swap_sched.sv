// Swap scheduler. It starts the head of the descriptor queue in a free entry
// (or rejects it, or lets it wait while one of its pages is live), keeps the
// start order for the sequencers and the commit pointer, raises the remap
// update for done, aborted, rejected and dropped descriptors, and retires an
// entry after its handshake. Every reset runs the four-phase abort handshake
// with both tier ports, with a new command epoch.
module swap_sched #(
  parameter int SWAP_ENTRIES = 16,
  parameter int ENTRY_BITS   = $clog2(SWAP_ENTRIES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,  // read only by the checks, which hold in functional operation
  input  logic                      enable,

  // descriptor queue head
  input  logic                      head_valid,
  input  logic [39:0]               head_slow_page,
  input  logic [39:0]               head_fast_page,
  output logic                      head_pop,

  // drop report
  input  logic                      drop_valid,
  input  logic [39:0]               drop_slow_page,
  input  logic [39:0]               drop_fast_page,
  output logic                      drop_taken,

  // remap update
  output logic                      remap_valid,
  input  logic                      remap_ready,
  output logic [39:0]               remap_slow_page,
  output logic [39:0]               remap_fast_page,
  output logic [1:0]                remap_status,
  output logic [6:0]                remap_lines,
  output logic [6:0]                remap_started,

  // match table
  output logic                      start_valid,
  output logic [ENTRY_BITS-1:0]     start_entry,
  output logic [39:0]               start_slow_page,
  output logic [39:0]               start_fast_page,
  input  logic [SWAP_ENTRIES*40-1:0] entry_slow_pages,
  input  logic [SWAP_ENTRIES*40-1:0] entry_fast_pages,
  output logic [SWAP_ENTRIES-1:0]   match_enable,
  output logic [SWAP_ENTRIES-1:0]   entry_busy,
  output logic                      commit_valid,
  output logic [ENTRY_BITS-1:0]     commit_entry,
  output logic [5:0]                commit_line,
  output logic                      abort_clear,

  // engine reads that entered C3 in the previous cycle
  input  logic                      fast_read_valid,
  input  logic [ENTRY_BITS-1:0]     fast_read_entry,
  input  logic [5:0]                fast_read_line,
  input  logic                      slow_read_valid,
  input  logic [ENTRY_BITS-1:0]     slow_read_entry,
  input  logic [5:0]                slow_read_line,

  // entries referred to by held requests and replays in C1 to C3
  input  logic [SWAP_ENTRIES-1:0]   held_entries,

  // sequencers
  output logic                      engine_run,
  output logic                      fast_next_valid,
  output logic [ENTRY_BITS-1:0]     fast_next_entry,
  output logic [38:0]               fast_next_page,
  input  logic                      fast_next_take,
  output logic                      slow_next_valid,
  output logic [ENTRY_BITS-1:0]     slow_next_entry,
  output logic [38:0]               slow_next_page,
  input  logic                      slow_next_take,

  // written counts from the tiers, synchronized Gray
  input  logic [7:0]                fast_written_gray,
  input  logic [7:0]                slow_written_gray,
  output logic [7:0]                fast_written,
  output logic [7:0]                slow_written,

  // tier resets as seen in core, active low
  input  logic                      fast_reset_n,
  input  logic                      slow_reset_n,

  // abort handshake
  output logic                      abort_req,
  output logic                      abort_epoch,
  input  logic                      fast_abort_ack,
  input  logic                      slow_abort_ack,
  output logic                      epoch
);

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_REJECTED = 2'd1;
  localparam logic [1:0] STATUS_ABORTED  = 2'd2;
  localparam logic [1:0] STATUS_DROPPED  = 2'd3;

  localparam int N = SWAP_ENTRIES;

  typedef enum logic [1:0] {
    ABORT_IDLE,
    ABORT_QUIET,
    ABORT_REQUEST,
    ABORT_RELEASE
  } abort_state_t;

  // per entry
  logic [N-1:0]      aborted;
  logic [N-1:0]      reported;
  logic [2:0]        retire     [N];
  logic [6:0]        lines      [N];
  logic [6:0]        started    [N];
  logic [6:0]        lines_next [N];
  logic [39:0]       slow_page  [N];
  logic [39:0]       fast_page  [N];

  // start order list
  logic [ENTRY_BITS-1:0] order [N];
  logic [ENTRY_BITS-1:0] write_pointer;
  logic [ENTRY_BITS-1:0] fast_pointer;
  logic [ENTRY_BITS-1:0] slow_pointer;
  logic [ENTRY_BITS-1:0] commit_pointer;
  logic [ENTRY_BITS:0]   fast_ahead;
  logic [ENTRY_BITS:0]   slow_ahead;
  logic [ENTRY_BITS:0]   order_count;

  // abort
  abort_state_t abort_state;
  logic         abort_pending;
  logic         abort_needed;
  logic         abort_start;

  // start
  logic                  head_seen;
  logic [N-1:0]          busy_match;
  logic                  page_busy;
  logic                  free_any;
  logic [ENTRY_BITS-1:0] free_index;
  logic                  considered;
  logic                  reject;
  logic                  start_now;

  // commit
  logic [7:0]            committed_lines;
  logic                  fast_behind;
  logic [7:0]            written_minimum;
  logic                  commit_advance;

  // reports
  logic                  candidate_valid;
  logic [ENTRY_BITS-1:0] candidate_entry;
  logic                  candidate_any;
  logic [ENTRY_BITS-1:0] candidate_next;
  logic                  entry_request;
  logic                  reject_request;
  logic [1:0]            last_served;
  logic                  grant_drop;
  logic                  grant_reject;
  logic                  grant_entry;
  logic                  report_is_entry;
  logic [ENTRY_BITS-1:0] report_entry;
  logic                  handshake;

  function automatic logic [ENTRY_BITS-1:0] next_index(input logic [ENTRY_BITS-1:0] index);
    if (index == ENTRY_BITS'(N - 1))
      return '0;
    else
      return index + 1'b1;
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  for (genvar e = 0; e < N; e++) begin : g_pages
    assign slow_page[e] = entry_slow_pages[e*40 +: 40];
    assign fast_page[e] = entry_fast_pages[e*40 +: 40];
  end

  // abort handshake
  assign abort_needed = abort_pending || !fast_reset_n || !slow_reset_n;
  assign abort_start  = abort_state == ABORT_IDLE && abort_needed;
  assign engine_run   = abort_state == ABORT_IDLE && !abort_needed;
  assign abort_clear  = abort_start;

  // The core reset leaves one abort pending, because the tier ports wait for
  // an abort to learn the epoch before they take engine commands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_state   <= ABORT_IDLE;
      abort_pending <= 1'b1;
      abort_req     <= 1'b0;
      abort_epoch   <= 1'b0;
      epoch         <= 1'b0;
    end else begin
      case (abort_state)
        ABORT_IDLE: begin
          if (abort_needed) begin
            abort_state   <= ABORT_QUIET;
            abort_pending <= 1'b0;
          end
        end
        ABORT_QUIET: begin
          if (!fast_abort_ack && !slow_abort_ack) begin
            abort_state <= ABORT_REQUEST;
            abort_req   <= 1'b1;
            abort_epoch <= !epoch;
            epoch       <= !epoch;
          end
        end
        ABORT_REQUEST: begin
          if (fast_abort_ack && slow_abort_ack && fast_reset_n && slow_reset_n) begin
            abort_state <= ABORT_RELEASE;
            abort_req   <= 1'b0;
          end
        end
        ABORT_RELEASE: begin
          // a tier reset here would clear the epoch that this abort gave it
          if (!fast_reset_n || !slow_reset_n)
            abort_pending <= 1'b1;
          if (!fast_abort_ack && !slow_abort_ack)
            abort_state <= ABORT_IDLE;
        end
        default: abort_state <= ABORT_IDLE;
      endcase
    end
  end

  // written counts, held at zero while the engine is stopped
  always_ff @(posedge clk) begin
    if (!rst_n || !engine_run) begin
      fast_written <= '0;
      slow_written <= '0;
    end else begin
      fast_written <= gray_to_binary(fast_written_gray);
      slow_written <= gray_to_binary(slow_written_gray);
    end
  end

  // busy page check against the head, one cycle behind it
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_seen <= 1'b0;
    else
      head_seen <= head_valid && !head_pop;
  end

  for (genvar e = 0; e < N; e++) begin : g_busy
    always_ff @(posedge clk) begin
      if (!rst_n)
        busy_match[e] <= 1'b0;
      else
        busy_match[e] <= entry_busy[e]
                      && (slow_page[e] == head_slow_page || fast_page[e] == head_fast_page);
    end
  end

  assign page_busy = |busy_match;

  always_comb begin
    free_any   = 1'b0;
    free_index = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        free_any   = 1'b1;
        free_index = ENTRY_BITS'(e);
      end
    end
  end

  assign considered     = head_valid && head_seen && enable && engine_run;
  assign reject         = !head_slow_page[39] || head_fast_page[39];
  assign start_now      = considered && !reject && !page_busy && free_any;
  assign reject_request = considered && reject;

  assign start_valid     = start_now;
  assign start_entry     = free_index;
  assign start_slow_page = head_slow_page;
  assign start_fast_page = head_fast_page;

  assign head_pop = start_now || grant_reject;

  // start order, sequencer pointers and commit pointer
  always_ff @(posedge clk) begin
    if (!rst_n || !engine_run) begin
      write_pointer  <= '0;
      fast_pointer   <= '0;
      slow_pointer   <= '0;
      commit_pointer <= '0;
      fast_ahead     <= '0;
      slow_ahead     <= '0;
      order_count    <= '0;
      committed_lines <= '0;
    end else begin
      if (start_now)
        write_pointer <= next_index(write_pointer);
      if (fast_next_take)
        fast_pointer <= next_index(fast_pointer);
      if (slow_next_take)
        slow_pointer <= next_index(slow_pointer);
      fast_ahead <= fast_ahead + (ENTRY_BITS+1)'(start_now) - (ENTRY_BITS+1)'(fast_next_take);
      slow_ahead <= slow_ahead + (ENTRY_BITS+1)'(start_now) - (ENTRY_BITS+1)'(slow_next_take);
      if (commit_advance) begin
        committed_lines <= committed_lines + 8'd1;
        if (committed_lines[5:0] == 6'd63)
          commit_pointer <= next_index(commit_pointer);
      end
      order_count <= order_count + (ENTRY_BITS+1)'(start_now)
                   - (ENTRY_BITS+1)'(commit_advance && committed_lines[5:0] == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (start_now)
      order[write_pointer] <= free_index;
  end

  // next swap for each sequencer; a take is followed by a cycle without one
  always_ff @(posedge clk) begin
    if (!rst_n || !engine_run) begin
      fast_next_valid <= 1'b0;
      slow_next_valid <= 1'b0;
    end else begin
      fast_next_valid <= fast_ahead != '0 && !fast_next_take;
      slow_next_valid <= slow_ahead != '0 && !slow_next_take;
    end
  end

  always_ff @(posedge clk) begin
    fast_next_entry <= order[fast_pointer];
    fast_next_page  <= fast_page[order[fast_pointer]][38:0];
    slow_next_entry <= order[slow_pointer];
    slow_next_page  <= slow_page[order[slow_pointer]][38:0];
  end

  // commit: a line is committed once both tiers have written it
  assign fast_behind     = 8'(fast_written - slow_written) >= 8'd128;
  assign written_minimum = fast_behind ? fast_written : slow_written;
  assign commit_advance  = engine_run && committed_lines != written_minimum && order_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_valid <= 1'b0;
    else
      commit_valid <= commit_advance;
  end

  always_ff @(posedge clk) begin
    commit_entry <= order[commit_pointer];
    commit_line  <= committed_lines[5:0];
  end

  // entries
  assign handshake = remap_valid && remap_ready;

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic [6:0] fast_started;
    logic [6:0] slow_started;
    logic [6:0] read_started;

    assign fast_started = fast_read_valid && fast_read_entry == ENTRY_BITS'(e) ? {1'b0, fast_read_line} + 7'd1 : 7'd0;
    assign slow_started = slow_read_valid && slow_read_entry == ENTRY_BITS'(e) ? {1'b0, slow_read_line} + 7'd1 : 7'd0;
    assign read_started = fast_started > slow_started ? fast_started : slow_started;
    assign lines_next[e]  = lines[e] + 7'(commit_valid && commit_entry == ENTRY_BITS'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_busy[e] <= 1'b0;
        aborted[e]    <= 1'b0;
        reported[e]   <= 1'b0;
        retire[e]     <= '0;
        lines[e]      <= '0;
        started[e]    <= '0;
      end else if (start_now && free_index == ENTRY_BITS'(e)) begin
        entry_busy[e] <= 1'b1;
        aborted[e]    <= 1'b0;
        reported[e]   <= 1'b0;
        retire[e]     <= '0;
        lines[e]      <= '0;
        started[e]    <= '0;
      end else begin
        lines[e] <= lines_next[e];
        if (read_started > started[e])
          started[e] <= read_started;
        if (abort_start && entry_busy[e] && !reported[e] && lines_next[e] != 7'd64)
          aborted[e] <= 1'b1;
        if (grant_entry && candidate_entry == ENTRY_BITS'(e))
          reported[e] <= 1'b1;
        if (handshake && report_is_entry && report_entry == ENTRY_BITS'(e))
          retire[e] <= 3'd1;
        else if (retire[e] == 3'd4) begin
          retire[e]     <= '0;
          entry_busy[e] <= 1'b0;
        end else if (retire[e] != '0)
          retire[e] <= retire[e] + 3'd1;
      end
    end

    // requests taken up to the handshake cycle reach C2 while retire is 2 or less
    assign match_enable[e] = entry_busy[e] && retire[e] < 3'd3;
  end

  // report candidate: the lowest done or aborted entry not yet reported
  always_comb begin
    candidate_any  = 1'b0;
    candidate_next = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (entry_busy[e] && !reported[e] && (lines[e] == 7'd64 || aborted[e])) begin
        candidate_any  = 1'b1;
        candidate_next = ENTRY_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else if (grant_entry)
      candidate_valid <= 1'b0;
    else if (!candidate_valid)
      candidate_valid <= candidate_any;
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid)
      candidate_entry <= candidate_next;
  end

  // the update rises only when no held request refers to the entry
  assign entry_request = candidate_valid && !held_entries[candidate_entry];

  // report arbitration, rotating over drop, reject and entry
  always_comb begin
    grant_drop   = 1'b0;
    grant_reject = 1'b0;
    grant_entry  = 1'b0;
    if (!remap_valid) begin
      case (last_served)
        2'd0: begin
          if (reject_request)     grant_reject = 1'b1;
          else if (entry_request) grant_entry  = 1'b1;
          else if (drop_valid)    grant_drop   = 1'b1;
        end
        2'd1: begin
          if (entry_request)       grant_entry  = 1'b1;
          else if (drop_valid)     grant_drop   = 1'b1;
          else if (reject_request) grant_reject = 1'b1;
        end
        default: begin
          if (drop_valid)          grant_drop   = 1'b1;
          else if (reject_request) grant_reject = 1'b1;
          else if (entry_request)  grant_entry  = 1'b1;
        end
      endcase
    end
  end

  assign drop_taken = grant_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served     <= 2'd2;
      remap_valid     <= 1'b0;
      remap_slow_page <= '0;
      remap_fast_page <= '0;
      remap_status    <= '0;
      remap_lines     <= '0;
      remap_started   <= '0;
      report_is_entry <= 1'b0;
      report_entry    <= '0;
    end else if (grant_drop) begin
      last_served     <= 2'd0;
      remap_valid     <= 1'b1;
      remap_slow_page <= drop_slow_page;
      remap_fast_page <= drop_fast_page;
      remap_status    <= STATUS_DROPPED;
      remap_lines     <= '0;
      remap_started   <= '0;
      report_is_entry <= 1'b0;
    end else if (grant_reject) begin
      last_served     <= 2'd1;
      remap_valid     <= 1'b1;
      remap_slow_page <= head_slow_page;
      remap_fast_page <= head_fast_page;
      remap_status    <= STATUS_REJECTED;
      remap_lines     <= '0;
      remap_started   <= '0;
      report_is_entry <= 1'b0;
    end else if (grant_entry) begin
      last_served     <= 2'd2;
      remap_valid     <= 1'b1;
      remap_slow_page <= slow_page[candidate_entry];
      remap_fast_page <= fast_page[candidate_entry];
      remap_status    <= aborted[candidate_entry] ? STATUS_ABORTED : STATUS_DONE;
      remap_lines     <= lines[candidate_entry];
      remap_started   <= started[candidate_entry];
      report_is_entry <= 1'b1;
      report_entry    <= candidate_entry;
    end else if (handshake) begin
      remap_valid     <= 1'b0;
    end
  end

  // checks
  commit_within_order: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !(engine_run && committed_lines != written_minimum && order_count == '0));

  reported_entry_free_of_holds: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !grant_entry || !held_entries[candidate_entry]);

endmodule
