// Held requests, sixteen in a ring released oldest first. Each keeps its
// line address, tag, write bit and entry, and a transit bit that starts as
// the line's state in C3 and is cleared when the line commits or an abort
// clears the entry's lines. The head may go back into C1 once that bit is 0.
module replay_queue #(
  parameter int SWAP_ENTRIES = 16,
  parameter int ENTRY_BITS   = $clog2(SWAP_ENTRIES),
  parameter int DEPTH        = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,  // read only by the checks, which hold in functional operation

  // C2 compare of the line address
  input  logic [45:0]             compare_address,
  output logic                    older,

  // hold, from C3
  input  logic                    push,
  input  logic [45:0]             push_address,
  input  logic                    push_write,
  input  logic [15:0]             push_tag,
  input  logic [ENTRY_BITS-1:0]   push_entry,
  input  logic                    push_transit,

  // release into C1
  input  logic                    pop,
  output logic [$clog2(DEPTH):0]  count,
  output logic [45:0]             head_address,
  output logic                    head_write,
  output logic [15:0]             head_tag,
  output logic [ENTRY_BITS-1:0]   head_entry,
  output logic                    release_next,

  // line state changes
  input  logic                    commit_valid,
  input  logic [ENTRY_BITS-1:0]   commit_entry,
  input  logic [5:0]              commit_line,
  input  logic                    abort_clear,

  output logic [SWAP_ENTRIES-1:0] held_entries
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] head_next;
  logic [INDEX_BITS:0]   count_next;
  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0]      valid_next;
  logic [DEPTH-1:0]      transit;
  logic [DEPTH-1:0]      transit_next;
  logic [DEPTH-1:0]      address_match;

  logic [45:0]           slot_address [DEPTH];
  logic                  slot_write   [DEPTH];
  logic [15:0]           slot_tag     [DEPTH];
  logic [ENTRY_BITS-1:0] slot_entry   [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                  push_here;
    logic                  slot_clk;
    logic [45:0]           stored_address;
    logic                  stored_write;
    logic [15:0]           stored_tag;
    logic [ENTRY_BITS-1:0] stored_entry;
    logic [ENTRY_BITS-1:0] line_entry;
    logic [5:0]            line_index;
    logic                  line_transit;

    assign push_here = push && tail == INDEX_BITS'(i);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_address <= push_address;
      stored_write   <= push_write;
      stored_tag     <= push_tag;
      stored_entry   <= push_entry;
    end

    assign slot_address[i] = stored_address;
    assign slot_write[i]   = stored_write;
    assign slot_tag[i]     = stored_tag;
    assign slot_entry[i]   = stored_entry;

    // transit bit after this cycle's commit and abort
    assign line_entry   = push_here ? push_entry : stored_entry;
    assign line_index   = push_here ? push_address[5:0] : stored_address[5:0];
    assign line_transit = push_here ? push_transit : transit[i];

    assign transit_next[i] = line_transit && !abort_clear
                          && !(commit_valid && commit_entry == line_entry && commit_line == line_index);
    assign valid_next[i]   = push_here || (valid[i] && !(pop && head == INDEX_BITS'(i)));

    assign address_match[i] = valid[i] && stored_address == compare_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= '0;
      tail    <= '0;
      count   <= '0;
      valid   <= '0;
      transit <= '0;
    end else begin
      head    <= head_next;
      tail    <= tail + INDEX_BITS'(push);
      count   <= count_next;
      valid   <= valid_next;
      transit <= transit_next;
    end
  end

  assign head_next  = head + INDEX_BITS'(pop);
  assign count_next = count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);

  // the head after this cycle, for the release in the next one
  assign release_next = valid_next[head_next] && !transit_next[head_next];

  assign head_address = slot_address[head];
  assign head_write   = slot_write[head];
  assign head_tag     = slot_tag[head];
  assign head_entry   = slot_entry[head];

  assign older = |address_match;

  always_comb begin
    held_entries = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i])
        held_entries[slot_entry[i]] = 1'b1;
    end
  end

  // checks
  no_held_request_lost: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !(push && count == (INDEX_BITS+1)'(DEPTH)));

  release_from_held: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !pop || (valid[head] && !transit[head]));

endmodule
