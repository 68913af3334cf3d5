// Swap sequencer of one tier. It takes started swaps in start order and
// offers C3 the swap's write job followed by the reads of lines 0 to 63 of
// its own page. A read needs a credit of the outgoing staging buffer, which
// holds 64 lines and is drained by the other tier's writes, so the other
// tier's written count returns the credit. A new swap is taken only while
// its own tier has at most two jobs open, so no more than three are ever open.
module swap_seq #(
  parameter int ENTRY_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // low while an abort runs; clears the sequencer
  input  logic                  run,

  // next started swap for this tier
  input  logic                  next_valid,
  input  logic [ENTRY_BITS-1:0] next_entry,
  input  logic [38:0]           next_page,
  output logic                  next_take,

  // lines written since the last abort, binary
  input  logic [7:0]            own_written,
  input  logic [7:0]            other_written,

  // command offered to C3
  output logic                  command_valid,
  output logic                  command_job,
  output logic [ENTRY_BITS-1:0] command_entry,
  output logic [5:0]            command_line,
  output logic [44:0]           command_address,
  input  logic                  command_grant
);

  logic        active;
  logic        job_pending;
  logic [6:0]  line;
  logic [38:0] page;
  logic [7:0]  reads_issued;
  logic [7:0]  lines_assigned;
  logic [7:0]  open_lines;
  logic [7:0]  reads_in_buffer;
  logic        job_room;
  logic        credit;

  assign open_lines      = lines_assigned - own_written;
  assign reads_in_buffer = reads_issued - other_written;
  assign job_room        = open_lines <= 8'd128;
  assign credit          = reads_in_buffer < 8'd64;

  assign next_take = run && !active && next_valid && job_room;

  assign command_valid   = run && active && (job_pending || (!line[6] && credit));
  assign command_job     = job_pending;
  assign command_line    = line[5:0];
  assign command_address = job_pending ? {page, 6'd0} : {page, line[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      active         <= 1'b0;
      job_pending    <= 1'b0;
      line           <= '0;
      reads_issued   <= '0;
      lines_assigned <= '0;
    end else if (next_take) begin
      active      <= 1'b1;
      job_pending <= 1'b1;
      line        <= '0;
    end else if (command_valid && command_grant) begin
      if (job_pending) begin
        job_pending    <= 1'b0;
        lines_assigned <= lines_assigned + 8'd64;
      end else begin
        line         <= line + 7'd1;
        reads_issued <= reads_issued + 8'd1;
        if (line == 7'd63)
          active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      command_entry <= next_entry;
      page          <= next_page;
    end
  end

endmodule
