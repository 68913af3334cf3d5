// Command FIFO from core to one tier side
//
// Core writes words into flop storage and a Gray write pointer, and the tier
// side reads them once its synchronized copy of that pointer shows them. The
// read pointer comes back to core in Gray code for the free count. Only a core
// reset clears the pointers, so host commands survive a reset of the tier.
module cmd_fifo #(
  parameter int  DEPTH      = 16,
  parameter int  WIDTH      = 64,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                  scan_en,
  input  logic                  scan_mode,  // read only by the checks, which hold in functional operation

  // core side
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_pointer_rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic [INDEX_BITS:0]   free_slots,

  // tier side
  input  logic                  tier_clk,
  input  logic                  tier_core_rst_n,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [INDEX_BITS:0]   visible_count,
  input  logic                  pop
);

  localparam logic [INDEX_BITS:0] FULL_COUNT = (INDEX_BITS + 1)'(DEPTH);

  // pointers
  logic [INDEX_BITS:0] write_binary;
  logic [INDEX_BITS:0] write_binary_next;
  logic [INDEX_BITS:0] write_gray;
  logic [INDEX_BITS:0] read_gray_core;
  logic [INDEX_BITS:0] read_binary_core;
  logic [INDEX_BITS:0] read_binary;
  logic [INDEX_BITS:0] read_binary_next;
  logic [INDEX_BITS:0] read_gray;
  logic [INDEX_BITS:0] write_gray_tier;
  logic [INDEX_BITS:0] write_binary_tier;

  // write pointer
  assign write_binary_next = write_binary + (INDEX_BITS + 1)'(push);

  always_ff @(posedge core_clk) begin
    if (!core_pointer_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(INDEX_BITS + 1)) u_read_pointer_sync (
    .clk        (core_clk),
    .rst_n_sync (core_pointer_rst_n),
    .d          (read_gray),
    .q          (read_gray_core)
  );

  always_comb begin
    read_binary_core[INDEX_BITS] = read_gray_core[INDEX_BITS];
    for (int i = INDEX_BITS - 1; i >= 0; i--)
      read_binary_core[i] = read_binary_core[i + 1] ^ read_gray_core[i];
  end

  // free count, stale only in the pops it has not seen yet
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_pointer_rst_n)
      free_slots <= '0;
    else
      free_slots <= FULL_COUNT - (write_binary_next - read_binary_core);
  end

  // storage, one clock gate a word
  logic [WIDTH-1:0] words [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_word_gate (
      .clk         (core_clk),
      .enable      (push && write_binary[INDEX_BITS-1:0] == INDEX_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= push_data;

    assign words[index] = word;
  end

  // read pointer
  assign read_binary_next = read_binary + (INDEX_BITS + 1)'(pop);

  always_ff @(posedge tier_clk) begin
    if (!tier_core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(INDEX_BITS + 1)) u_write_pointer_sync (
    .clk        (tier_clk),
    .rst_n_sync (tier_core_rst_n),
    .d          (write_gray),
    .q          (write_gray_tier)
  );

  always_comb begin
    write_binary_tier[INDEX_BITS] = write_gray_tier[INDEX_BITS];
    for (int i = INDEX_BITS - 1; i >= 0; i--)
      write_binary_tier[i] = write_binary_tier[i + 1] ^ write_gray_tier[i];
  end

  // a word is read only once the synchronized write pointer shows it
  assign head_valid = read_gray != write_gray_tier;
  assign head_data = words[read_binary[INDEX_BITS-1:0]];
  assign visible_count = write_binary_tier - read_binary;

  // checks
  assert property (@(posedge tier_clk) disable iff (scan_mode !== 1'b0 || tier_core_rst_n !== 1'b1)
    !pop || head_valid)
    else $error("cmd_fifo: pop while empty");

  assert property (@(posedge core_clk) disable iff (scan_mode !== 1'b0 || !core_rst_n || !core_pointer_rst_n)
    !push || (write_binary - read_binary_core) < FULL_COUNT)
    else $error("cmd_fifo: push while full");

  assert property (@(posedge core_clk) disable iff (scan_mode !== 1'b0 || !core_pointer_rst_n)
    $countones(write_gray ^ $past(write_gray)) <= 1)
    else $error("cmd_fifo: write pointer moved more than one Gray step");

  assert property (@(posedge tier_clk) disable iff (scan_mode !== 1'b0 || tier_core_rst_n !== 1'b1)
    $countones(read_gray ^ $past(read_gray)) <= 1)
    else $error("cmd_fifo: read pointer moved more than one Gray step");

endmodule
