// Tier side of the engine: command issue, read returns and the write engine
//
// We offer the command FIFO head to the controller, keep write jobs in a small
// queue, and write each line of the oldest job as soon as it has landed in the
// incoming staging buffer and our own read of that line has left the FIFO.
// Rows come from the buffer into the beat register in order; a row that finds
// the register busy is dropped and fetched again. An abort drains the FIFO of
// old engine commands, completes every accepted write and clears the rest.
// Inside the port our reset clears the registers at our own clock edge, two
// edges after the pin. The valid outputs and the handshakes they make see it
// as it falls, so the outputs drop with the pin, and of the registers that
// survive the reset only the take pointer and the written count take it.
module tier_port #(
  parameter int JOB_DEPTH    = 4,
  parameter int WRITES_AHEAD = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tier_core_rst_n,
  input  logic         other_tier_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,  // read only by the checks, which hold in functional operation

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
  logic running;
  logic core_running;
  logic other_running;
  logic abort_seen;

  sync_2ff u_running_sync (
    .clk        (clk),
    .rst_n_sync (1'b1),
    .d          (rst_n),
    .q          (running)
  );

  sync_2ff u_reset_view_sync (
    .clk        (clk),
    .rst_n_sync (running),
    .d          (other_tier_rst_n),
    .q          (other_running)
  );

  // the core reset comes already in step with our clock
  assign core_running = tier_core_rst_n;

  sync_2ff u_abort_sync (
    .clk        (clk),
    .rst_n_sync (running),
    .d          (abort_req),
    .q          (abort_seen)
  );

  // Pointers and counts that other domains read clear six cycles after our
  // reset asserts, so that those domains have stopped reading them first.
  reset_delay #(.CYCLES(6)) u_outgoing_reset (
    .clk           (clk),
    .rst_n         (running),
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
    if (!running)
      state <= STATE_WAIT;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (!running || state_next != state)
      pause <= '0;
    else if (pause != 2'd3)
      pause <= pause + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!running)
      abort_ack <= 1'b0;
    else
      abort_ack <= state_next == STATE_ACK;
  end

  // Any reset stops the buffers until an abort starts or acknowledges with
  // no reset in view. An abort may start while the other tier is still in
  // reset, and then only its acknowledge can release us.
  always_ff @(posedge clk) begin
    if (!running)
      hold <= 1'b1;
    else if (!core_running || !other_running)
      hold <= 1'b1;
    else if (abort_start || state == STATE_ACK)
      hold <= 1'b0;
  end

  // abort_epoch is steady while the request is up. The port takes it when an
  // abort starts and again on each step into and in STATE_ACK, so that it never
  // acknowledges a request whose epoch it has not taken: a core reset can end
  // one request and raise the next while the port still drains the first.
  always_ff @(posedge clk) begin
    if (!running)
      epoch <= 1'b0;
    else if (abort_start || state_next == STATE_ACK)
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

  // command slots
  //
  // Two slots hold the offered command and the next one, with Gray fill and
  // take pointers as in a two-entry FIFO. Loads and pops depend on registers
  // alone. The handshake, which our reset gates as it falls, moves only the
  // take pointer, and there it flips a single bit.
  logic        handshake;
  logic        launch_ok;
  logic        grant_write;
  logic        grant_fifo;
  logic        load;
  logic        last_grant_write;
  logic [44:0] write_addr;

  logic [1:0]  fill_gray;
  logic [1:0]  take_gray;
  logic [1:0]  fill_binary;
  logic [1:0]  take_binary;
  logic [1:0]  used;
  logic        offered;
  logic        slot_free;
  logic        next_slot;
  logic [44:0] slot_addr [2];
  logic [15:0] slot_tag [2];
  logic [1:0]  slot_write;
  logic [1:0]  slot_host;
  logic        offered_engine;
  logic        second_engine;
  logic        drop_offered;
  logic        drop_second;
  logic        drop_all;
  logic        take_step;
  logic [1:0]  fill_next;
  logic [1:0]  take_next;

  assign fill_binary = {fill_gray[1], fill_gray[1] ^ fill_gray[0]};
  assign take_binary = {take_gray[1], take_gray[1] ^ take_gray[0]};
  assign used = fill_binary - take_binary;
  assign offered = fill_gray != take_gray;
  assign slot_free = used != 2'd2;
  assign fill_next = fill_binary + 2'd1;
  assign take_next = take_binary + 2'd1;
  assign next_slot = !take_binary[0];

  assign offered_engine = offered && !slot_host[take_binary[0]];
  assign second_engine = used == 2'd2 && !slot_host[next_slot];

  assign grant_write = slot_free && launch_ok && (!fifo_wants || !last_grant_write);
  assign grant_fifo = slot_free && fifo_wants && !grant_write;
  assign load = running && core_running && (grant_write || grant_fifo);
  assign job_push = job_wants && job_count != (JOB_BITS + 1)'(JOB_DEPTH);
  assign pop = running && (grant_fifo || job_push || drop_wants);

  // Our own reset keeps host commands that the controller has not taken,
  // since the FIFO no longer holds them, and drops engine commands. With the
  // core in reset as well, nothing is kept. A core reset alone leaves the
  // offered command up until the controller takes it, because that controller
  // is still running, and drops the one behind it. An abort drops an engine
  // command behind the offered one, since its swap is over.
  assign drop_all = !running && !core_running;
  assign drop_offered = !running && offered_engine;
  assign drop_second = used == 2'd2 && ((!running && second_engine && !offered_engine) || (running && !core_running)
                                         || (running && state == STATE_DRAIN && second_engine));

  // our reset takes the offer down at once
  assign cmd_valid = offered && running && rst_n;
  assign cmd_write = offered && slot_write[take_binary[0]];
  assign cmd_host = offered && slot_host[take_binary[0]];
  assign cmd_addr = slot_addr[take_binary[0]];
  assign cmd_tag = slot_tag[take_binary[0]];

  assign handshake = cmd_valid && cmd_ready;

  // One bit of the take pointer flips on each step. Our reset picks between
  // the two next values last, so that it reaches the pointer late in its cone
  // and ahead of the port pins as the edge counts (make reset-path).
  logic [1:0] take_flip;
  logic [1:0] take_live;
  logic [1:0] take_reset;

  assign take_flip = {take_gray[1] ^ take_gray[0], !(take_gray[1] ^ take_gray[0])};
  assign take_step = (offered && running && cmd_ready) || drop_offered;
  assign take_live = take_gray ^ (take_flip & {2{take_step}});
  assign take_reset = take_gray ^ (take_flip & {2{drop_offered}});

  always_ff @(posedge clk) begin
    if (drop_all)
      take_gray <= '0;
    else
      take_gray <= rst_n ? take_live : take_reset;
  end

  always_ff @(posedge clk) begin
    if (drop_all)
      fill_gray <= '0;
    else if (drop_second)
      fill_gray <= take_next ^ (take_next >> 1);
    else if (load)
      fill_gray <= fill_next ^ (fill_next >> 1);
  end

  always_ff @(posedge clk) begin
    if (!running)
      last_grant_write <= 1'b0;
    else if (load)
      last_grant_write <= grant_write;
  end

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic        slot_clk;
    logic [44:0] addr;
    logic [15:0] tag;
    logic        write;
    logic        host;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load && fill_binary[0] == 1'(index)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr <= grant_write ? write_addr : head_data[44:0];
      tag <= grant_write ? 16'd0 : head_data[60:45];
      write <= grant_write || head_write;
      host <= !grant_write && head_host;
    end

    assign slot_addr[index] = addr;
    assign slot_tag[index] = tag;
    assign slot_write[index] = write;
    assign slot_host[index] = host;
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
    if (!running || state == STATE_CLEAR) begin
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
    if (!running || state == STATE_CLEAR) begin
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
    if (!running) begin
      incoming_trusted <= 1'b1;
      incoming_limit <= '0;
    end else begin
      incoming_trusted <= fetch_trusted;
      incoming_limit <= fetch_trusted ? launched[6:0] : done_lines[6:0] + reads_window;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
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
    if (!running || state == STATE_CLEAR) begin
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
    if (!running)
      wr_valid_held <= 1'b0;
    else
      wr_valid_held <= offer_next && state != STATE_CLEAR;
  end

  // A reset pulse shorter than a cycle can release rst_n at the edge where
  // running falls, one edge before the held valid clears.
  assign wr_valid = wr_valid_held && running && rst_n;

  // ask the buffer for the row that found the register busy
  always_ff @(posedge clk) begin
    if (!running || state == STATE_CLEAR)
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

  // As for the take pointer, our reset picks last.
  logic [7:0] written_live;

  assign written_live = wr_valid_held && running && wr_ready && beat_row[0] ? written_next ^ (written_next >> 1) : written_gray;

  always_ff @(posedge clk) begin
    if (!outgoing_rst_n || state == STATE_CLEAR)
      written_gray <= '0;
    else if (rst_n)
      written_gray <= written_live;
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
  assign outgoing_load = rd_valid && !discarding && return_live;

  always_ff @(posedge clk) begin
    if (!running) begin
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

  // A return is kept only while our reset has not fallen, because the
  // controller may be in reset from the pin on. The data register loads
  // either way, so that this one flop alone decides.
  always_ff @(posedge clk) begin
    if (!running)
      outgoing_valid <= 1'b0;
    else
      outgoing_valid <= outgoing_load && rst_n;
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

  assign engine_pending = offered_engine || second_engine;

  always_ff @(posedge clk) begin
    if (!running || state != STATE_DRAIN) begin
      drain_armed <= 1'b0;
      drain_count <= '0;
    end else if (!core_running) begin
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

  // Writes that a dropped slot held were launched and never taken, so the
  // drain waits for the writes the controller took.
  assign drain_done = drain_armed && drain_count == '0 && !engine_pending
                      && accepted == done_lines[6:0];

  // checks
  assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || running !== 1'b1 || !rst_n)
    !grant_write || reads_left != launched)
    else $error("tier_port: write launched before its own read left the FIFO");

  assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || running !== 1'b1 || !rst_n)
    state != STATE_CLEAR || (accepted == done_lines[6:0] && !engine_pending))
    else $error("tier_port: abort cleared with an accepted write unfinished");

  logic [6:0] beat_distance;
  logic       beat_owed;

  assign beat_distance = accepted - beat_row[7:1];
  assign beat_owed = beat_full && beat_distance != 7'd0 && beat_distance <= 7'(WRITES_AHEAD);

  assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || running !== 1'b1 || !rst_n)
    !$past(beat_owed && !beat_accept && running) || beat_full)
    else $error("tier_port: beat of an accepted write dropped");

  assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || running !== 1'b1 || !rst_n || core_running !== 1'b1)
    !$past(wr_valid && !wr_ready && running && rst_n && core_running) || (wr_valid && wr_data == $past(wr_data)))
    else $error("tier_port: write beat withdrawn or changed");

  assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || running !== 1'b1 || !rst_n || core_running !== 1'b1)
    !$past(cmd_valid && !cmd_ready && running && rst_n && core_running)
    || (cmd_valid && {cmd_addr, cmd_write, cmd_host, cmd_tag} == $past({cmd_addr, cmd_write, cmd_host, cmd_tag})))
    else $error("tier_port: command withdrawn or changed");

  assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || running !== 1'b1 || !rst_n)
    !rd_valid || owed != '0)
    else $error("tier_port: read return with no read owed");

  assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || running !== 1'b1 || !rst_n)
    !engine_read_accept || owed <= 9'd508)
    else $error("tier_port: owed read count overflow");

  assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || running !== 1'b1 || !rst_n)
    !abort_ack || $past(abort_ack) || (launched[6:0] == done_lines[6:0] && written_gray == '0))
    else $error("tier_port: acknowledged with writes outstanding");

endmodule
