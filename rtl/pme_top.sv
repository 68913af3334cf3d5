// Killyleagh-PME page migration and remap engine
module pme_top #(
  parameter int SWAP_ENTRIES = 16
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ft_clk,
  input  logic         ft_rst_n,
  input  logic         st_clk,
  input  logic         st_rst_n,

  // host request
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [45:0]  host_req_addr,
  input  logic [1:0]   host_req_opcode,
  input  logic [15:0]  host_req_tag,

  // remap update
  output logic         remap_valid,
  input  logic         remap_ready,
  output logic [39:0]  remap_slow_page,
  output logic [39:0]  remap_fast_page,
  output logic [1:0]   remap_status,
  output logic [6:0]   remap_lines,
  output logic [6:0]   remap_started,

  // fast tier
  output logic         ft_cmd_valid,
  input  logic         ft_cmd_ready,
  output logic [44:0]  ft_cmd_addr,
  output logic         ft_cmd_write,
  output logic         ft_cmd_host,
  output logic [15:0]  ft_cmd_tag,
  input  logic         ft_rd_valid,
  input  logic [255:0] ft_rd_data,
  output logic         ft_wr_valid,
  input  logic         ft_wr_ready,
  output logic [255:0] ft_wr_data,

  // slow tier
  output logic         st_cmd_valid,
  input  logic         st_cmd_ready,
  output logic [44:0]  st_cmd_addr,
  output logic         st_cmd_write,
  output logic         st_cmd_host,
  output logic [15:0]  st_cmd_tag,
  input  logic         st_rd_valid,
  input  logic [255:0] st_rd_data,
  output logic         st_wr_valid,
  input  logic         st_wr_ready,
  output logic [255:0] st_wr_data,

  // scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int ENTRY_BITS = $clog2(SWAP_ENTRIES);

  assign scan_out = '0;

  // clocks
  logic core_clock;
  logic fast_clock;
  logic slow_clock;

  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_fast_clock_mux (
    .functional_clk (ft_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (fast_clock)
  );

  clock_mux u_slow_clock_mux (
    .functional_clk (st_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (slow_clock)
  );

  // resets, each into each domain
  logic core_reset_n;
  logic fast_reset_n_core;
  logic slow_reset_n_core;
  logic core_reset_n_fast;
  logic fast_reset_n;
  logic slow_reset_n_fast;
  logic core_reset_n_slow;
  logic fast_reset_n_slow;
  logic slow_reset_n;
  logic core_pointer_reset_n;

  reset_sync u_core_reset_core (.clk(core_clock), .rst_n_pin(core_rst_n), .scan_mode(scan_mode), .rst_n_out(core_reset_n));
  reset_sync u_fast_reset_core (.clk(core_clock), .rst_n_pin(ft_rst_n),   .scan_mode(scan_mode), .rst_n_out(fast_reset_n_core));
  reset_sync u_slow_reset_core (.clk(core_clock), .rst_n_pin(st_rst_n),   .scan_mode(scan_mode), .rst_n_out(slow_reset_n_core));
  reset_sync u_core_reset_fast (.clk(fast_clock), .rst_n_pin(core_rst_n), .scan_mode(scan_mode), .rst_n_out(core_reset_n_fast));
  reset_sync u_fast_reset_fast (.clk(fast_clock), .rst_n_pin(ft_rst_n),   .scan_mode(scan_mode), .rst_n_out(fast_reset_n));
  reset_sync u_slow_reset_fast (.clk(fast_clock), .rst_n_pin(st_rst_n),   .scan_mode(scan_mode), .rst_n_out(slow_reset_n_fast));
  reset_sync u_core_reset_slow (.clk(slow_clock), .rst_n_pin(core_rst_n), .scan_mode(scan_mode), .rst_n_out(core_reset_n_slow));
  reset_sync u_fast_reset_slow (.clk(slow_clock), .rst_n_pin(ft_rst_n),   .scan_mode(scan_mode), .rst_n_out(fast_reset_n_slow));
  reset_sync u_slow_reset_slow (.clk(slow_clock), .rst_n_pin(st_rst_n),   .scan_mode(scan_mode), .rst_n_out(slow_reset_n));

  // Logic that survives a reset takes it at its own clock edge. The tier
  // sides see the core reset, and core sees each tier reset, only through a
  // second pair of stages, so that every register of the domain takes the
  // same edge.
  logic core_reset_n_fast_step;
  logic core_reset_n_slow_step;
  logic fast_reset_n_core_step;
  logic slow_reset_n_core_step;

  sync_2ff u_core_reset_fast_step (.clk(fast_clock), .rst_n_sync(1'b1), .d(core_reset_n_fast), .q(core_reset_n_fast_step));
  sync_2ff u_core_reset_slow_step (.clk(slow_clock), .rst_n_sync(1'b1), .d(core_reset_n_slow), .q(core_reset_n_slow_step));
  sync_2ff u_fast_reset_core_step (.clk(core_clock), .rst_n_sync(1'b1), .d(fast_reset_n_core), .q(fast_reset_n_core_step));
  sync_2ff u_slow_reset_core_step (.clk(core_clock), .rst_n_sync(1'b1), .d(slow_reset_n_core), .q(slow_reset_n_core_step));

  // The host ready and the remap valid are held low from the moment the core
  // reset pin falls, since their registers take the reset only at the next
  // core edge. Inside the block both keep their registers' values.
  logic host_ready;
  logic update_valid;

  assign host_req_ready = host_ready && core_reset_n;
  assign remap_valid    = update_valid && core_reset_n;

  // command FIFO write pointers clear six core cycles after the core reset,
  // so that a tier side sees the reset before the pointer jumps
  reset_delay #(.CYCLES(6)) u_core_pointer_reset (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .rst_n_delayed (core_pointer_reset_n)
  );

  // core side
  logic                      enable;
  logic                      config_valid;
  logic [1:0]                config_index;
  logic [39:0]               config_data;
  logic                      push_valid;
  logic [39:0]               push_slow_page;
  logic [39:0]               push_fast_page;
  logic [7:0]                queue_count;
  logic                      drop_valid;
  logic [39:0]               drop_slow_page;
  logic [39:0]               drop_fast_page;
  logic                      drop_taken;
  logic [8:0]                push_room;
  logic                      head_valid;
  logic [39:0]               head_slow_page;
  logic [39:0]               head_fast_page;
  logic                      head_pop;

  logic [4*40-1:0]           compare_pages;
  logic [4*6-1:0]            compare_lines;
  logic                      match_hit;
  logic [ENTRY_BITS-1:0]     match_entry;
  logic                      match_committed;
  logic                      match_transit;
  logic [39:0]               match_other_page;

  logic                      start_valid;
  logic [ENTRY_BITS-1:0]     start_entry;
  logic [39:0]               start_slow_page;
  logic [39:0]               start_fast_page;
  logic [SWAP_ENTRIES*40-1:0] entry_slow_pages;
  logic [SWAP_ENTRIES*40-1:0] entry_fast_pages;
  logic [SWAP_ENTRIES-1:0]   match_enable;
  logic [SWAP_ENTRIES-1:0]   entry_busy;
  logic                      commit_valid;
  logic [ENTRY_BITS-1:0]     commit_entry;
  logic [5:0]                commit_line;
  logic                      abort_clear;

  logic [45:0]               held_compare_address;
  logic                      held_older;
  logic                      held_push;
  logic [45:0]               held_push_address;
  logic                      held_push_write;
  logic [15:0]               held_push_tag;
  logic [ENTRY_BITS-1:0]     held_push_entry;
  logic                      held_push_transit;
  logic                      held_pop;
  logic [4:0]                held_count;
  logic [45:0]               held_head_address;
  logic                      held_head_write;
  logic [15:0]               held_head_tag;
  logic [ENTRY_BITS-1:0]     held_head_entry;
  logic                      held_release_next;
  logic [SWAP_ENTRIES-1:0]   held_queue_entries;
  logic [SWAP_ENTRIES-1:0]   held_replay_entries;

  logic                      engine_run;
  logic                      epoch;
  logic                      fast_next_valid;
  logic [ENTRY_BITS-1:0]     fast_next_entry;
  logic [38:0]               fast_next_page;
  logic                      fast_next_take;
  logic                      slow_next_valid;
  logic [ENTRY_BITS-1:0]     slow_next_entry;
  logic [38:0]               slow_next_page;
  logic                      slow_next_take;
  logic [7:0]                fast_written;
  logic [7:0]                slow_written;
  logic [7:0]                fast_written_gray;
  logic [7:0]                slow_written_gray;
  logic [7:0]                fast_written_gray_core;
  logic [7:0]                slow_written_gray_core;

  logic                      fast_command_valid;
  logic                      fast_command_job;
  logic [ENTRY_BITS-1:0]     fast_command_entry;
  logic [5:0]                fast_command_line;
  logic [44:0]               fast_command_address;
  logic                      fast_command_grant;
  logic                      slow_command_valid;
  logic                      slow_command_job;
  logic [ENTRY_BITS-1:0]     slow_command_entry;
  logic [5:0]                slow_command_line;
  logic [44:0]               slow_command_address;
  logic                      slow_command_grant;
  logic                      fast_read_valid;
  logic [ENTRY_BITS-1:0]     fast_read_entry;
  logic [5:0]                fast_read_line;
  logic                      slow_read_valid;
  logic [ENTRY_BITS-1:0]     slow_read_entry;
  logic [5:0]                slow_read_line;

  logic [4:0]                fast_free_slots;
  logic [4:0]                slow_free_slots;
  logic                      fast_push;
  logic [63:0]               fast_push_data;
  logic                      slow_push;
  logic [63:0]               slow_push_data;

  logic                      abort_req;
  logic                      abort_epoch;
  logic                      fast_abort_ack;
  logic                      slow_abort_ack;
  logic                      fast_abort_ack_core;
  logic                      slow_abort_ack_core;

  host_pipe #(
    .SWAP_ENTRIES (SWAP_ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_host_pipe (
    .scan_mode            (scan_mode),
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .pointer_rst_n        (core_pointer_reset_n),
    .host_req_valid       (host_req_valid),
    .host_req_ready       (host_ready),
    .host_req_addr        (host_req_addr),
    .host_req_opcode      (host_req_opcode),
    .host_req_tag         (host_req_tag),
    .compare_pages        (compare_pages),
    .compare_lines        (compare_lines),
    .match_hit            (match_hit),
    .match_entry          (match_entry),
    .match_committed      (match_committed),
    .match_transit        (match_transit),
    .match_other_page     (match_other_page),
    .held_compare_address (held_compare_address),
    .held_older           (held_older),
    .held_push            (held_push),
    .held_push_address    (held_push_address),
    .held_push_write      (held_push_write),
    .held_push_tag        (held_push_tag),
    .held_push_entry      (held_push_entry),
    .held_push_transit    (held_push_transit),
    .held_pop             (held_pop),
    .held_count           (held_count),
    .held_head_address    (held_head_address),
    .held_head_write      (held_head_write),
    .held_head_tag        (held_head_tag),
    .held_head_entry      (held_head_entry),
    .held_release_next    (held_release_next),
    .replay_entries       (held_replay_entries),
    .config_valid         (config_valid),
    .config_index         (config_index),
    .config_data          (config_data),
    .push_room            (push_room),
    .fast_command_valid   (fast_command_valid),
    .fast_command_job     (fast_command_job),
    .fast_command_entry   (fast_command_entry),
    .fast_command_line    (fast_command_line),
    .fast_command_address (fast_command_address),
    .fast_command_grant   (fast_command_grant),
    .slow_command_valid   (slow_command_valid),
    .slow_command_job     (slow_command_job),
    .slow_command_entry   (slow_command_entry),
    .slow_command_line    (slow_command_line),
    .slow_command_address (slow_command_address),
    .slow_command_grant   (slow_command_grant),
    .fast_read_valid      (fast_read_valid),
    .fast_read_entry      (fast_read_entry),
    .fast_read_line       (fast_read_line),
    .slow_read_valid      (slow_read_valid),
    .slow_read_entry      (slow_read_entry),
    .slow_read_line       (slow_read_line),
    .fast_free_slots      (fast_free_slots),
    .fast_push            (fast_push),
    .fast_push_data       (fast_push_data),
    .slow_free_slots      (slow_free_slots),
    .slow_push            (slow_push),
    .slow_push_data       (slow_push_data),
    .epoch                (epoch),
    .entry_busy           (entry_busy)
  );

  cfg_regs u_cfg_regs (
    .scan_mode      (scan_mode),
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .write_valid (config_valid),
    .write_index    (config_index),
    .write_data  (config_data),
    .enable         (enable),
    .push_valid     (push_valid),
    .push_slow_page (push_slow_page),
    .push_fast_page (push_fast_page),
    .queue_count    (queue_count),
    .drop_valid     (drop_valid),
    .drop_slow_page (drop_slow_page),
    .drop_fast_page (drop_fast_page),
    .drop_taken     (drop_taken),
    .push_room      (push_room)
  );

  desc_queue u_desc_queue (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .push_valid     (push_valid),
    .push_slow_page (push_slow_page),
    .push_fast_page (push_fast_page),
    .head_valid     (head_valid),
    .head_slow_page (head_slow_page),
    .head_fast_page (head_fast_page),
    .pop            (head_pop),
    .count          (queue_count)
  );

  match_table #(
    .SWAP_ENTRIES (SWAP_ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_match_table (
    .scan_mode        (scan_mode),
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en     (scan_en),
    .compare_pages    (compare_pages),
    .compare_lines    (compare_lines),
    .match_hit        (match_hit),
    .match_entry      (match_entry),
    .match_committed  (match_committed),
    .match_transit    (match_transit),
    .match_other_page (match_other_page),
    .match_enable     (match_enable),
    .start_valid      (start_valid),
    .start_entry      (start_entry),
    .start_slow_page  (start_slow_page),
    .start_fast_page  (start_fast_page),
    .commit_valid     (commit_valid),
    .commit_entry     (commit_entry),
    .commit_line      (commit_line),
    .abort_clear      (abort_clear),
    .fast_offer       (fast_command_valid && !fast_command_job),
    .fast_offer_entry (fast_command_entry),
    .fast_offer_line  (fast_command_line),
    .fast_grant       (fast_command_grant),
    .slow_offer       (slow_command_valid && !slow_command_job),
    .slow_offer_entry (slow_command_entry),
    .slow_offer_line  (slow_command_line),
    .slow_grant       (slow_command_grant),
    .entry_slow_pages (entry_slow_pages),
    .entry_fast_pages (entry_fast_pages)
  );

  replay_queue #(
    .SWAP_ENTRIES (SWAP_ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_replay_queue (
    .scan_mode       (scan_mode),
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en     (scan_en),
    .compare_address (held_compare_address),
    .older           (held_older),
    .push            (held_push),
    .push_address    (held_push_address),
    .push_write      (held_push_write),
    .push_tag        (held_push_tag),
    .push_entry      (held_push_entry),
    .push_transit    (held_push_transit),
    .pop             (held_pop),
    .count           (held_count),
    .head_address    (held_head_address),
    .head_write      (held_head_write),
    .head_tag        (held_head_tag),
    .head_entry      (held_head_entry),
    .release_next    (held_release_next),
    .commit_valid    (commit_valid),
    .commit_entry    (commit_entry),
    .commit_line     (commit_line),
    .abort_clear     (abort_clear),
    .held_entries    (held_queue_entries)
  );

  swap_sched #(
    .SWAP_ENTRIES (SWAP_ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_swap_sched (
    .scan_mode         (scan_mode),
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .enable            (enable),
    .head_valid        (head_valid),
    .head_slow_page    (head_slow_page),
    .head_fast_page    (head_fast_page),
    .head_pop          (head_pop),
    .drop_valid        (drop_valid),
    .drop_slow_page    (drop_slow_page),
    .drop_fast_page    (drop_fast_page),
    .drop_taken        (drop_taken),
    .remap_valid       (update_valid),
    .remap_ready       (remap_ready),
    .remap_slow_page   (remap_slow_page),
    .remap_fast_page   (remap_fast_page),
    .remap_status      (remap_status),
    .remap_lines       (remap_lines),
    .remap_started     (remap_started),
    .start_valid       (start_valid),
    .start_entry       (start_entry),
    .start_slow_page   (start_slow_page),
    .start_fast_page   (start_fast_page),
    .entry_slow_pages  (entry_slow_pages),
    .entry_fast_pages  (entry_fast_pages),
    .match_enable      (match_enable),
    .entry_busy        (entry_busy),
    .commit_valid      (commit_valid),
    .commit_entry      (commit_entry),
    .commit_line       (commit_line),
    .abort_clear       (abort_clear),
    .fast_read_valid   (fast_read_valid),
    .fast_read_entry   (fast_read_entry),
    .fast_read_line    (fast_read_line),
    .slow_read_valid   (slow_read_valid),
    .slow_read_entry   (slow_read_entry),
    .slow_read_line    (slow_read_line),
    .held_entries      (held_queue_entries | held_replay_entries),
    .engine_run        (engine_run),
    .fast_next_valid   (fast_next_valid),
    .fast_next_entry   (fast_next_entry),
    .fast_next_page    (fast_next_page),
    .fast_next_take    (fast_next_take),
    .slow_next_valid   (slow_next_valid),
    .slow_next_entry   (slow_next_entry),
    .slow_next_page    (slow_next_page),
    .slow_next_take    (slow_next_take),
    .fast_written_gray (fast_written_gray_core),
    .slow_written_gray (slow_written_gray_core),
    .fast_written      (fast_written),
    .slow_written      (slow_written),
    .fast_reset_n      (fast_reset_n_core_step),
    .slow_reset_n      (slow_reset_n_core_step),
    .abort_req         (abort_req),
    .abort_epoch       (abort_epoch),
    .fast_abort_ack    (fast_abort_ack_core),
    .slow_abort_ack    (slow_abort_ack_core),
    .epoch             (epoch)
  );

  swap_seq #(.ENTRY_BITS(ENTRY_BITS)) u_ft_seq (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .run             (engine_run),
    .next_valid      (fast_next_valid),
    .next_entry      (fast_next_entry),
    .next_page       (fast_next_page),
    .next_take       (fast_next_take),
    .own_written     (fast_written),
    .other_written   (slow_written),
    .command_valid   (fast_command_valid),
    .command_job     (fast_command_job),
    .command_entry   (fast_command_entry),
    .command_line    (fast_command_line),
    .command_address (fast_command_address),
    .command_grant   (fast_command_grant)
  );

  swap_seq #(.ENTRY_BITS(ENTRY_BITS)) u_st_seq (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .run             (engine_run),
    .next_valid      (slow_next_valid),
    .next_entry      (slow_next_entry),
    .next_page       (slow_next_page),
    .next_take       (slow_next_take),
    .own_written     (slow_written),
    .other_written   (fast_written),
    .command_valid   (slow_command_valid),
    .command_job     (slow_command_job),
    .command_entry   (slow_command_entry),
    .command_line    (slow_command_line),
    .command_address (slow_command_address),
    .command_grant   (slow_command_grant)
  );

  // tier counts and acknowledges into core
  sync_2ff #(.WIDTH(8)) u_fast_written_sync (
    .clk        (core_clock),
    .rst_n_sync (core_reset_n),
    .d          (fast_written_gray),
    .q          (fast_written_gray_core)
  );

  sync_2ff #(.WIDTH(8)) u_slow_written_sync (
    .clk        (core_clock),
    .rst_n_sync (core_reset_n),
    .d          (slow_written_gray),
    .q          (slow_written_gray_core)
  );

  sync_2ff u_fast_ack_sync (
    .clk        (core_clock),
    .rst_n_sync (core_reset_n),
    .d          (fast_abort_ack),
    .q          (fast_abort_ack_core)
  );

  sync_2ff u_slow_ack_sync (
    .clk        (core_clock),
    .rst_n_sync (core_reset_n),
    .d          (slow_abort_ack),
    .q          (slow_abort_ack_core)
  );

  // tier side
  logic         fast_head_valid;
  logic [63:0]  fast_head_data;
  logic [4:0]   fast_visible_count;
  logic         fast_pop;
  logic         slow_head_valid;
  logic [63:0]  slow_head_data;
  logic [4:0]   slow_visible_count;
  logic         slow_pop;

  logic         f2s_write_reset_n;
  logic         f2s_write_clear;
  logic         f2s_write_load;
  logic         f2s_write_valid;
  logic [255:0] f2s_write_data;
  logic         f2s_read_clear;
  logic         f2s_read_trusted;
  logic [6:0]   f2s_read_limit;
  logic         f2s_rewind;
  logic [7:0]   f2s_rewind_row;
  logic [6:0]   f2s_landed_gray;
  logic         f2s_row_valid;
  logic [2:0]   f2s_row_tag;
  logic [255:0] f2s_row_data;

  logic         s2f_write_reset_n;
  logic         s2f_write_clear;
  logic         s2f_write_load;
  logic         s2f_write_valid;
  logic [255:0] s2f_write_data;
  logic         s2f_read_clear;
  logic         s2f_read_trusted;
  logic [6:0]   s2f_read_limit;
  logic         s2f_rewind;
  logic [7:0]   s2f_rewind_row;
  logic [6:0]   s2f_landed_gray;
  logic         s2f_row_valid;
  logic [2:0]   s2f_row_tag;
  logic [255:0] s2f_row_data;

  cmd_fifo #(.DEPTH(16), .WIDTH(64)) u_ft_fifo (
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n),
    .core_pointer_rst_n (core_pointer_reset_n),
    .push               (fast_push),
    .push_data          (fast_push_data),
    .free_slots         (fast_free_slots),
    .tier_clk           (fast_clock),
    .tier_core_rst_n    (core_reset_n_fast_step),
    .head_valid         (fast_head_valid),
    .head_data          (fast_head_data),
    .visible_count      (fast_visible_count),
    .pop                (fast_pop)
  );

  cmd_fifo #(.DEPTH(16), .WIDTH(64)) u_st_fifo (
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n),
    .core_pointer_rst_n (core_pointer_reset_n),
    .push               (slow_push),
    .push_data          (slow_push_data),
    .free_slots         (slow_free_slots),
    .tier_clk           (slow_clock),
    .tier_core_rst_n    (core_reset_n_slow_step),
    .head_valid         (slow_head_valid),
    .head_data          (slow_head_data),
    .visible_count      (slow_visible_count),
    .pop                (slow_pop)
  );

  tier_port u_ft_port (
    .scan_mode            (scan_mode),
    .clk                  (fast_clock),
    .rst_n                (fast_reset_n),
    .tier_core_rst_n      (core_reset_n_fast_step),
    .other_tier_rst_n     (slow_reset_n_fast),
    .scan_en     (scan_en),
    .cmd_valid            (ft_cmd_valid),
    .cmd_ready            (ft_cmd_ready),
    .cmd_addr             (ft_cmd_addr),
    .cmd_write            (ft_cmd_write),
    .cmd_host             (ft_cmd_host),
    .cmd_tag              (ft_cmd_tag),
    .rd_valid             (ft_rd_valid),
    .rd_data              (ft_rd_data),
    .wr_valid             (ft_wr_valid),
    .wr_ready             (ft_wr_ready),
    .wr_data              (ft_wr_data),
    .head_valid           (fast_head_valid),
    .head_data            (fast_head_data),
    .visible_count        (fast_visible_count),
    .pop                  (fast_pop),
    .outgoing_rst_n       (f2s_write_reset_n),
    .outgoing_clear       (f2s_write_clear),
    .outgoing_load        (f2s_write_load),
    .outgoing_valid       (f2s_write_valid),
    .outgoing_data        (f2s_write_data),
    .incoming_clear       (s2f_read_clear),
    .incoming_trusted     (s2f_read_trusted),
    .incoming_limit       (s2f_read_limit),
    .incoming_rewind      (s2f_rewind),
    .incoming_rewind_row  (s2f_rewind_row),
    .incoming_landed_gray (s2f_landed_gray),
    .incoming_row_valid   (s2f_row_valid),
    .incoming_row_tag     (s2f_row_tag),
    .incoming_row_data    (s2f_row_data),
    .written_gray         (fast_written_gray),
    .abort_req            (abort_req),
    .abort_epoch          (abort_epoch),
    .abort_ack            (fast_abort_ack)
  );

  tier_port u_st_port (
    .scan_mode            (scan_mode),
    .clk                  (slow_clock),
    .rst_n                (slow_reset_n),
    .tier_core_rst_n      (core_reset_n_slow_step),
    .other_tier_rst_n     (fast_reset_n_slow),
    .scan_en     (scan_en),
    .cmd_valid            (st_cmd_valid),
    .cmd_ready            (st_cmd_ready),
    .cmd_addr             (st_cmd_addr),
    .cmd_write            (st_cmd_write),
    .cmd_host             (st_cmd_host),
    .cmd_tag              (st_cmd_tag),
    .rd_valid             (st_rd_valid),
    .rd_data              (st_rd_data),
    .wr_valid             (st_wr_valid),
    .wr_ready             (st_wr_ready),
    .wr_data              (st_wr_data),
    .head_valid           (slow_head_valid),
    .head_data            (slow_head_data),
    .visible_count        (slow_visible_count),
    .pop                  (slow_pop),
    .outgoing_rst_n       (s2f_write_reset_n),
    .outgoing_clear       (s2f_write_clear),
    .outgoing_load        (s2f_write_load),
    .outgoing_valid       (s2f_write_valid),
    .outgoing_data        (s2f_write_data),
    .incoming_clear       (f2s_read_clear),
    .incoming_trusted     (f2s_read_trusted),
    .incoming_limit       (f2s_read_limit),
    .incoming_rewind      (f2s_rewind),
    .incoming_rewind_row  (f2s_rewind_row),
    .incoming_landed_gray (f2s_landed_gray),
    .incoming_row_valid   (f2s_row_valid),
    .incoming_row_tag     (f2s_row_tag),
    .incoming_row_data    (f2s_row_data),
    .written_gray         (slow_written_gray),
    .abort_req            (abort_req),
    .abort_epoch          (abort_epoch),
    .abort_ack            (slow_abort_ack)
  );

  // fast to slow staging buffer, written by the fast port
  stage_buf u_stage_f2s (
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .write_clk    (fast_clock),
    .write_rst_n  (f2s_write_reset_n),
    .write_clear  (f2s_write_clear),
    .write_load   (f2s_write_load),
    .write_valid  (f2s_write_valid),
    .write_data   (f2s_write_data),
    .read_clk     (slow_clock),
    .read_rst_n   (slow_reset_n),
    .read_clear   (f2s_read_clear),
    .read_trusted (f2s_read_trusted),
    .read_limit   (f2s_read_limit),
    .rewind       (f2s_rewind),
    .rewind_row   (f2s_rewind_row),
    .landed_gray  (f2s_landed_gray),
    .row_valid    (f2s_row_valid),
    .row_tag      (f2s_row_tag),
    .row_data     (f2s_row_data)
  );

  // slow to fast staging buffer, written by the slow port
  stage_buf u_stage_s2f (
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .write_clk    (slow_clock),
    .write_rst_n  (s2f_write_reset_n),
    .write_clear  (s2f_write_clear),
    .write_load   (s2f_write_load),
    .write_valid  (s2f_write_valid),
    .write_data   (s2f_write_data),
    .read_clk     (fast_clock),
    .read_rst_n   (fast_reset_n),
    .read_clear   (s2f_read_clear),
    .read_trusted (s2f_read_trusted),
    .read_limit   (s2f_read_limit),
    .rewind       (s2f_rewind),
    .rewind_row   (s2f_rewind_row),
    .landed_gray  (s2f_landed_gray),
    .row_valid    (s2f_row_valid),
    .row_tag      (s2f_row_tag),
    .row_data     (s2f_row_data)
  );

endmodule
