// Tier side of the engine: command issue, read returns and the write engine
//
// We offer the command FIFO head to the controller, keep write jobs in a small
// queue, and write each line of the oldest job as soon as it has landed in the
// incoming staging buffer and our own read of that line has left the FIFO.
// Rows come from the buffer into the beat register in order; a row that finds
// the register busy is dropped and fetched again. An abort drains the FIFO of
// old engine commands, completes every accepted write and clears the rest.
module tier_port #(
  parameter int JOB_DEPTH    = 4,
  parameter int WRITES_AHEAD = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tier_core_rst_n,
  input  logic         other_tier_rst_n,
  input  logic         scan_en,

  // controller commands
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [44:0]  cmd_addr,
  output logic         cmd_write,
  output logic         cmd_host,
  output logic [15:0]  cmd_tag,

  // controller data
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [255:0] wr_data,

  // command FIFO head
  input  logic         head_valid,
  input  logic [63:0]  head_data,
  input  logic [4:0]   visible_count,
  output logic         pop,

  // outgoing staging buffer, write side
  output logic         outgoing_rst_n,
  output logic         outgoing_clear,
  output logic         outgoing_load,
  output logic         outgoing_valid,
  output logic [255:0] outgoing_data,

  // incoming staging buffer, read side
  output logic         incoming_clear,
  output logic         incoming_trusted,
  output logic [6:0]   incoming_limit,
  output logic         incoming_rewind,
  output logic [7:0]   incoming_rewind_row,
  input  logic [6:0]   incoming_landed_gray,
  input  logic         incoming_row_valid,
  input  logic [2:0]   incoming_row_tag,
  input  logic [255:0] incoming_row_data,

  // core
  output logic [7:0]   written_gray,
  input  logic         abort_req,
  input  logic         abort_epoch,
  output logic         abort_ack
);

  localparam int JOB_BITS = $clog2(JOB_DEPTH);

  typedef enum logic [2:0] {
    STATE_WAIT,
    STATE_RUN,
    STATE_DRAIN,
    STATE_CLEAR,
    STATE_SETTLE,
    STATE_ACK
  } abort_state_t;

  // reset views and abort request
  logic [1:0] reset_view;
  logic       core_running;
  logic       other_running;
  logic       abort_seen;

  sync_2ff #(.WIDTH(2)) u_reset_view_sync (
    .clk        (clk),
    .rst_n_sync (rst_n),
    .d          ({tier_core_rst_n, other_tier_rst_n}),
    .q          (reset_view)
  );

  assign core_running = reset_view[1];
  assign other_running = reset_view[0];

  sync_2ff u_abort_sync (
    .clk        (clk),
    .rst_n_sync (rst_n),
    .d          (abort_req),
    .q          (abort_seen)
  );

  // Pointers and counts that other domains read clear six cycles after our
  // reset asserts, so that those domains have stopped reading them first.
  reset_delay #(.CYCLES(6)) u_outgoing_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_delayed (outgoing_rst_n)
  );

  // abort sequence
  abort_state_t state;
  abort_state_t state_next;
  logic [1:0]   pause;
  logic         abort_start;
  logic         drain_armed;
  logic [4:0]   drain_count;
  logic         drain_done;
  logic         hold;
  logic         epoch;

  assign abort_start = (state == STATE_WAIT || state == STATE_RUN) && abort_seen;

  always_comb begin
    state_next = state;
    case (state)
      STATE_WAIT,
      STATE_RUN: begin
        if (abort_seen)
          state_next = STATE_DRAIN;
      end
      STATE_DRAIN: begin
        if (drain_done)
          state_next = STATE_CLEAR;
      end
      STATE_CLEAR: state_next = STATE_SETTLE;
      STATE_SETTLE: begin
        if (pause == 2'd2)
          state_next = abort_seen ? STATE_ACK : STATE_RUN;
      end
      STATE_ACK: begin
        if (!abort_seen)
          state_next = STATE_RUN;
      end
      default: state_next = STATE_WAIT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= STATE_WAIT;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_next != state)
      pause <= '0;
    else if (pause != 2'd3)
      pause <= pause + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      abort_ack <= 1'b0;
    else
      abort_ack <= state_next == STATE_ACK;
  end

  // Any reset stops the buffers until an abort starts or acknowledges with
  // no reset in view. An abort may start while the other tier is still in
  // reset, and then only its acknowledge can release us.
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold <= 1'b1;
    else if (!core_running || !other_running)
      hold <= 1'b1;
    else if (abort_start || state == STATE_ACK)
      hold <= 1'b0;
  end

  // abort_epoch is steady while the request is up
  always_ff @(posedge clk) begin
    if (!rst_n)
      epoch <= 1'b0;
    else if (abort_start)
      epoch <= abort_epoch;
  end

  // FIFO head
  logic head_epoch;
  logic head_host;
  logic head_write;
  logic engine_live;
  logic fifo_wants;
  logic job_wants;
  logic drop_wants;
  logic job_push;

  logic [38:0]         job_page [JOB_DEPTH];
  logic [JOB_BITS-1:0] job_first;
  logic [JOB_BITS-1:0] job_last;
  logic [JOB_BITS:0]   job_count;
  logic                job_done;

  assign head_epoch = head_data[63];
  assign head_host = head_data[62];
  assign head_write = head_data[61];

  assign engine_live = !hold && state != STATE_WAIT && head_epoch == epoch;
  assign fifo_wants = head_valid && (head_host || (!head_write && engine_live));
  assign job_wants = head_valid && !head_host && head_write && engine_live;
  assign drop_wants = head_valid && !head_host && !engine_live;

  // command register
  logic        cmd_full;
  logic        cmd_full_next;
  logic        cmd_valid_held;
  logic        cmd_kept;
  logic        handshake;
  logic        cmd_free;
  logic        launch_ok;
  logic        grant_write;
  logic        grant_fifo;
  logic        load;
  logic        last_grant_write;
  logic        command_clk;
  logic [44:0] write_addr;

  assign handshake = cmd_valid && cmd_ready;
  assign cmd_kept = cmd_full && !handshake;
  assign cmd_free = !cmd_full || handshake;
  assign grant_write = cmd_free && launch_ok && (!fifo_wants || !last_grant_write);
  assign grant_fifo = cmd_free && fifo_wants && !grant_write;
  assign load = rst_n && (grant_write || grant_fifo);
  assign job_push = job_wants && job_count != (JOB_BITS + 1)'(JOB_DEPTH);
  assign pop = rst_n && (grant_fifo || job_push || drop_wants);

  // Our own reset keeps a host command that the controller has not taken,
  // since the FIFO no longer holds it. A core reset leaves an offered command
  // up until the controller takes it, because that controller is still running.
  always_comb begin
    if (!rst_n)
      cmd_full_next = cmd_kept && cmd_host && tier_core_rst_n;
    else
      cmd_full_next = cmd_kept || load;
  end

  always_ff @(posedge clk) begin
    cmd_full <= cmd_full_next;
    cmd_valid_held <= cmd_full_next && rst_n;
  end

  // our reset takes the offer down at once
  assign cmd_valid = cmd_valid_held && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant_write <= 1'b0;
    else if (load)
      last_grant_write <= grant_write;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cmd_write <= grant_write || head_write;
      cmd_host <= !grant_write && head_host;
    end else if (!cmd_full_next) begin
      cmd_write <= 1'b0;
      cmd_host <= 1'b0;
    end
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_addr <= grant_write ? write_addr : head_data[44:0];
    cmd_tag <= grant_write ? 16'd0 : head_data[60:45];
  end

  // job queue

  for (genvar index = 0; index < JOB_DEPTH; index++) begin : g_job
    logic        job_clk;
    logic [38:0] page;

    clock_gate u_job_gate (
      .clk         (clk),
      .enable      (job_push && job_last == JOB_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk)
      page <= head_data[44:6];

    assign job_page[index] = page;
  end

  // write engine counts, all from the last abort
  logic [8:0] launched;
  logic [8:0] reads_left;
  logic [8:0] done_lines;
  logic [6:0] accepted;
  logic [8:0] read_ahead;
  logic [6:0] launched_gray;
  logic [6:0] in_flight;
  logic       line_landed;
  logic       line_done;
  logic       write_accept;
  logic       engine_read_accept;

  assign write_addr = {job_page[job_first], launched[5:0]};
  assign job_done = grant_write && launched[5:0] == 6'd63;

  assign read_ahead = reads_left - launched;
  assign launched_gray = launched[6:0] ^ (launched[6:0] >> 1);
  assign line_landed = incoming_landed_gray != launched_gray;
  assign in_flight = launched[6:0] - done_lines[6:0];

  assign launch_ok = state == STATE_RUN && !hold && core_running && other_running
                     && job_count != '0 && read_ahead != '0 && line_landed
                     && in_flight < 7'(WRITES_AHEAD);

  assign write_accept = handshake && !cmd_host && cmd_write;
  assign engine_read_accept = handshake && !cmd_host && !cmd_write;

  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_CLEAR) begin
      job_first <= '0;
      job_last <= '0;
      job_count <= '0;
    end else begin
      if (job_push)
        job_last <= job_last + 1'b1;
      if (job_done)
        job_first <= job_first + 1'b1;
      job_count <= job_count + (JOB_BITS + 1)'(job_push) - (JOB_BITS + 1)'(job_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_CLEAR) begin
      launched <= '0;
      reads_left <= '0;
      accepted <= '0;
      done_lines <= '0;
    end else begin
      if (grant_write)
        launched <= launched + 9'd1;
      if (grant_fifo && !head_host)
        reads_left <= reads_left + 9'd1;
      if (write_accept)
        accepted <= accepted + 7'd1;
      if (line_done)
        done_lines <= done_lines + 9'd1;
    end
  end

  // Rows are fetched up to the lines whose reads have left the FIFO, counted
  // from the oldest unfinished line so that a rewind stays inside the window.
  // During an abort or a reset of another domain only launched lines are
  // fetched, without trusting the landed count.
  logic [8:0] reads_beyond;
  logic [6:0] reads_window;
  logic       fetch_trusted;

  assign reads_beyond = reads_left - done_lines;
  assign reads_window = reads_beyond > 9'd64 ? 7'd64 : reads_beyond[6:0];
  assign fetch_trusted = state != STATE_RUN || hold || !core_running || !other_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_trusted <= 1'b1;
      incoming_limit <= '0;
    end else begin
      incoming_trusted <= fetch_trusted;
      incoming_limit <= fetch_trusted ? launched[6:0] : done_lines[6:0] + reads_window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_clear <= 1'b1;
      outgoing_clear <= 1'b0;
    end else begin
      incoming_clear <= state_next == STATE_WAIT || state_next == STATE_CLEAR
                        || state_next == STATE_SETTLE || state_next == STATE_ACK;
      outgoing_clear <= state_next == STATE_CLEAR;
    end
  end

  // beat register
  logic       beat_accept;
  logic       beat_free;
  logic       row_match;
  logic       take;
  logic       beat_full;
  logic       beat_full_next;
  logic [7:0] beat_row;
  logic [7:0] beat_row_next;
  logic [7:0] expect_row;
  logic [6:0] accepted_next;
  logic [6:0] offer_distance;
  logic       offer_next;
  logic       wr_valid_held;
  logic       beat_clk;

  assign beat_accept = wr_valid && wr_ready;
  assign beat_free = !beat_full || beat_accept;
  assign row_match = incoming_row_valid && incoming_row_tag == expect_row[2:0];
  assign take = row_match && beat_free;
  assign line_done = beat_accept && beat_row[0];

  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_CLEAR) begin
      beat_full <= 1'b0;
      expect_row <= '0;
      beat_row <= '0;
    end else begin
      beat_full <= beat_full_next;
      beat_row <= beat_row_next;
      if (take)
        expect_row <= expect_row + 8'd1;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk)
    wr_data <= incoming_row_data;

  // a row is offered once the command of its line has been taken
  assign beat_full_next = take || (beat_full && !beat_accept);
  assign beat_row_next = take ? expect_row : beat_row;
  assign accepted_next = accepted + 7'(write_accept);
  assign offer_distance = accepted_next - beat_row_next[7:1];
  assign offer_next = beat_full_next && offer_distance != 7'd0 && offer_distance <= 7'(WRITES_AHEAD);

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_valid_held <= 1'b0;
    else
      wr_valid_held <= offer_next && state != STATE_CLEAR;
  end

  assign wr_valid = wr_valid_held && rst_n;

  // ask the buffer for the row that found the register busy
  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_CLEAR)
      incoming_rewind <= 1'b0;
    else
      incoming_rewind <= row_match && !beat_free;
  end

  always_ff @(posedge clk) begin
    if (row_match && !beat_free)
      incoming_rewind_row <= expect_row;
  end

  // written lines, Gray coded for core
  logic [7:0] written_next;

  assign written_next = done_lines[7:0] + 8'd1;

  always_ff @(posedge clk) begin
    if (!outgoing_rst_n || state == STATE_CLEAR)
      written_gray <= '0;
    else if (line_done)
      written_gray <= written_next ^ (written_next >> 1);
  end

  // read returns
  logic [8:0] owed;
  logic [8:0] owed_next;
  logic [8:0] discard;
  logic       discarding;
  logic       return_live;
  logic       input_clk;

  assign owed_next = owed + {7'd0, engine_read_accept, 1'b0} - 9'(rd_valid);
  assign discarding = discard != '0;
  assign return_live = (state == STATE_RUN || state == STATE_SETTLE || state == STATE_ACK) && !hold;
  assign outgoing_load = rst_n && rd_valid && !discarding && return_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      discard <= '0;
    end else begin
      owed <= owed_next;
      if (state == STATE_CLEAR)
        discard <= owed_next;
      else if (rd_valid && discarding)
        discard <= discard - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      outgoing_valid <= 1'b0;
    else
      outgoing_valid <= outgoing_load;
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (outgoing_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk)
    outgoing_data <= rd_data;

  // FIFO words present when the request was seen must leave before we clear.
  // The count is taken two cycles late, after any word written ahead of the
  // request has passed the write pointer's synchronizer.
  logic engine_pending;

  assign engine_pending = cmd_full && !cmd_host;

  always_ff @(posedge clk) begin
    if (!rst_n || state != STATE_DRAIN) begin
      drain_armed <= 1'b0;
      drain_count <= '0;
    end else if (!tier_core_rst_n) begin
      drain_armed <= 1'b1;
      drain_count <= '0;
    end else if (!drain_armed) begin
      if (pause == 2'd2) begin
        drain_armed <= 1'b1;
        drain_count <= visible_count - 5'(pop);
      end
    end else if (pop && drain_count != '0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign drain_done = drain_armed && drain_count == '0 && !engine_pending
                      && launched[6:0] == done_lines[6:0];

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !grant_write || reads_left != launched)
    else $error("tier_port: write launched before its own read left the FIFO");

  assert property (@(posedge clk) disable iff (!rst_n)
    state != STATE_CLEAR || (accepted == done_lines[6:0] && !engine_pending))
    else $error("tier_port: abort cleared with an accepted write unfinished");

  logic [6:0] beat_distance;
  logic       beat_owed;

  assign beat_distance = accepted - beat_row[7:1];
  assign beat_owed = beat_full && beat_distance != 7'd0 && beat_distance <= 7'(WRITES_AHEAD);

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(beat_owed && !beat_accept && rst_n) || beat_full)
    else $error("tier_port: beat of an accepted write dropped");

  assert property (@(posedge clk) disable iff (!rst_n || !tier_core_rst_n)
    !$past(wr_valid && !wr_ready && rst_n && tier_core_rst_n) || (wr_valid && wr_data == $past(wr_data)))
    else $error("tier_port: write beat withdrawn or changed");

  assert property (@(posedge clk) disable iff (!rst_n || !tier_core_rst_n)
    !$past(cmd_valid && !cmd_ready && rst_n && tier_core_rst_n)
    || (cmd_valid && {cmd_addr, cmd_write, cmd_host, cmd_tag} == $past({cmd_addr, cmd_write, cmd_host, cmd_tag})))
    else $error("tier_port: command withdrawn or changed");

  assert property (@(posedge clk) disable iff (!rst_n)
    !rd_valid || owed != '0)
    else $error("tier_port: read return with no read owed");

  assert property (@(posedge clk) disable iff (!rst_n)
    !engine_read_accept || owed <= 9'd508)
    else $error("tier_port: owed read count overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    !abort_ack || $past(abort_ack) || (launched[6:0] == done_lines[6:0] && written_gray == '0))
    else $error("tier_port: acknowledged with writes outstanding");

endmodule
