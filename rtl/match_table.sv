// Match table: the slow and fast page of every entry, with a committed and an
// in-transit bit for each of its 64 lines. In C2 every entry compares the
// request's page with its two pages and selects its own two bits for the
// line; the results are registered. In C3 they are combined by the hit vector,
// and the changes made in the previous cycle (commit, engine read, abort) are
// applied on top, so that C3 decides on the state of its own cycle.
module match_table #(
  parameter int SWAP_ENTRIES = 16,
  parameter int ENTRY_BITS   = $clog2(SWAP_ENTRIES)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       scan_mode,  // read only by the checks, which hold in functional operation

  // C2 compare, four copies of the page and line
  input  logic [4*40-1:0]            compare_pages,
  input  logic [4*6-1:0]             compare_lines,
  input  logic [SWAP_ENTRIES-1:0]    match_enable,

  // C3 result
  output logic                       match_hit,
  output logic [ENTRY_BITS-1:0]      match_entry,
  output logic                       match_committed,
  output logic                       match_transit,
  output logic [39:0]                match_other_page,

  // state changes
  input  logic                       start_valid,
  input  logic [ENTRY_BITS-1:0]      start_entry,
  input  logic [39:0]                start_slow_page,
  input  logic [39:0]                start_fast_page,
  input  logic                       commit_valid,
  input  logic [ENTRY_BITS-1:0]      commit_entry,
  input  logic [5:0]                 commit_line,
  input  logic                       abort_clear,
  input  logic                       fast_offer,
  input  logic [ENTRY_BITS-1:0]      fast_offer_entry,
  input  logic [5:0]                 fast_offer_line,
  input  logic                       fast_grant,
  input  logic                       slow_offer,
  input  logic [ENTRY_BITS-1:0]      slow_offer_entry,
  input  logic [5:0]                 slow_offer_line,
  input  logic                       slow_grant,

  output logic [SWAP_ENTRIES*40-1:0] entry_slow_pages,
  output logic [SWAP_ENTRIES*40-1:0] entry_fast_pages
);

  localparam int N = SWAP_ENTRIES;

  logic [N-1:0]  hit_slow;
  logic [N-1:0]  hit_fast;
  logic [N-1:0]  committed_bit;
  logic [N-1:0]  transit_bit;
  logic [39:0]   slow_page [N];
  logic [39:0]   fast_page [N];

  // C3 registers
  logic [N-1:0]          decide_hit;
  logic [N-1:0]          decide_committed;
  logic [N-1:0]          decide_transit;
  logic [5:0]            decide_line;

  // changes of the previous cycle
  logic                  last_commit_valid;
  logic [ENTRY_BITS-1:0] last_commit_entry;
  logic [5:0]            last_commit_line;
  logic                  last_fast_valid;
  logic [ENTRY_BITS-1:0] last_fast_entry;
  logic [5:0]            last_fast_line;
  logic                  last_slow_valid;
  logic [ENTRY_BITS-1:0] last_slow_entry;
  logic [5:0]            last_slow_line;
  logic                  last_abort;

  logic [63:0] commit_mask;
  logic [63:0] fast_mask;
  logic [63:0] slow_mask;

  assign commit_mask = 64'd1 << commit_line;
  assign fast_mask   = 64'd1 << fast_offer_line;
  assign slow_mask   = 64'd1 << slow_offer_line;

  for (genvar e = 0; e < N; e++) begin : g_entry
    localparam int COPY = e * 4 / N;

    logic        start_here;
    logic        commit_here;
    logic        fast_here;
    logic        slow_here;
    logic        page_clk;
    logic        bits_clk;
    logic [63:0] committed;
    logic [63:0] transit;
    logic [39:0] slow_stored;
    logic [39:0] fast_stored;
    logic [39:0] page_copy;
    logic [5:0]  line_copy;

    assign start_here  = start_valid && start_entry == ENTRY_BITS'(e);
    assign commit_here = commit_valid && commit_entry == ENTRY_BITS'(e);
    assign fast_here   = fast_offer && fast_offer_entry == ENTRY_BITS'(e);
    assign slow_here   = slow_offer && slow_offer_entry == ENTRY_BITS'(e);

    // pages
    clock_gate u_page_gate (
      .clk         (clk),
      .enable      (start_here),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk) begin
      slow_stored <= start_slow_page;
      fast_stored <= start_fast_page;
    end

    assign slow_page[e] = slow_stored;
    assign fast_page[e] = fast_stored;

    // Line bits. The gate opens on an offer, so the late grant only reaches
    // the data inputs.
    clock_gate u_bits_gate (
      .clk         (clk),
      .enable      (start_here || commit_here || fast_here || slow_here || abort_clear),
      .test_enable (scan_en),
      .gated_clk   (bits_clk)
    );

    always_ff @(posedge bits_clk) begin
      if (start_here) begin
        committed <= '0;
        transit   <= '0;
      end else begin
        if (commit_here)
          committed <= committed | commit_mask;
        if (abort_clear)
          transit <= '0;
        else
          transit <= (transit & ~(commit_here ? commit_mask : 64'd0))
                   | (fast_here && fast_grant ? fast_mask : 64'd0)
                   | (slow_here && slow_grant ? slow_mask : 64'd0);
      end
    end

    // C2 compare and line select
    assign page_copy        = compare_pages[COPY*40 +: 40];
    assign line_copy        = compare_lines[COPY*6 +: 6];
    assign hit_slow[e]      = match_enable[e] && page_copy == slow_page[e];
    assign hit_fast[e]      = match_enable[e] && page_copy == fast_page[e];
    assign committed_bit[e] = committed[line_copy];
    assign transit_bit[e]   = transit[line_copy];

    assign entry_slow_pages[e*40 +: 40] = slow_page[e];
    assign entry_fast_pages[e*40 +: 40] = fast_page[e];
  end

  // into C3
  logic [39:0]           other_page;
  logic [ENTRY_BITS-1:0] hit_index;

  always_comb begin
    other_page = '0;
    hit_index  = '0;
    for (int e = 0; e < N; e++) begin
      if (hit_slow[e])
        other_page = other_page | fast_page[e];
      if (hit_fast[e])
        other_page = other_page | slow_page[e];
      if (hit_slow[e] || hit_fast[e])
        hit_index = hit_index | ENTRY_BITS'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_hit <= '0;
    end else begin
      decide_hit <= hit_slow | hit_fast;
    end
  end

  always_ff @(posedge clk) begin
    decide_committed <= committed_bit;
    decide_transit   <= transit_bit;
    decide_line      <= compare_lines[5:0];
    match_other_page <= other_page;
    match_entry      <= hit_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_commit_valid <= 1'b0;
      last_fast_valid   <= 1'b0;
      last_slow_valid   <= 1'b0;
      last_abort        <= 1'b0;
    end else begin
      last_commit_valid <= commit_valid;
      last_fast_valid   <= fast_offer && fast_grant;
      last_slow_valid   <= slow_offer && slow_grant;
      last_abort        <= abort_clear;
    end
  end

  always_ff @(posedge clk) begin
    last_commit_entry <= commit_entry;
    last_commit_line  <= commit_line;
    last_fast_entry   <= fast_offer_entry;
    last_fast_line    <= fast_offer_line;
    last_slow_entry   <= slow_offer_entry;
    last_slow_line    <= slow_offer_line;
  end

  // C3 combine with the bypass
  logic commit_bypass;
  logic fast_bypass;
  logic slow_bypass;

  always_comb begin
    commit_bypass = 1'b0;
    fast_bypass   = 1'b0;
    slow_bypass   = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (last_commit_entry == ENTRY_BITS'(e))
        commit_bypass = decide_hit[e];
      if (last_fast_entry == ENTRY_BITS'(e))
        fast_bypass = decide_hit[e];
      if (last_slow_entry == ENTRY_BITS'(e))
        slow_bypass = decide_hit[e];
    end
    commit_bypass = commit_bypass && last_commit_valid && last_commit_line == decide_line;
    fast_bypass   = fast_bypass && last_fast_valid && last_fast_line == decide_line;
    slow_bypass   = slow_bypass && last_slow_valid && last_slow_line == decide_line;
  end

  assign match_hit       = |decide_hit;
  assign match_committed = |(decide_hit & decide_committed) || commit_bypass;
  assign match_transit   = (|(decide_hit & decide_transit) || fast_bypass || slow_bypass)
                        && !commit_bypass && !last_abort;

  // checks
  one_hit: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    (decide_hit & (decide_hit - 1'b1)) == '0);

endmodule
