// Staging buffer between the two tiers, 64 lines of two 256-bit rows
//
// The writer tier puts read returns into four two-clock macros side by side
// and publishes a Gray count of complete lines. The reader tier fetches rows
// of landed lines that its port allows, in order and without stalls, and
// rewinds to an earlier row when its port could not take one. Credits in core
// keep the writer from overrunning lines that are not yet written out.
module stage_buf (
  input  logic         scan_en,
  input  logic         scan_mode,  // read only by the checks, which hold in functional operation

  // writer tier
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_clear,
  input  logic         write_load,
  input  logic         write_valid,
  input  logic [255:0] write_data,

  // reader tier
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read_clear,
  input  logic         read_trusted,
  input  logic [6:0]   read_limit,
  input  logic         rewind,
  input  logic [7:0]   rewind_row,
  output logic [6:0]   landed_gray,
  output logic         row_valid,
  output logic [2:0]   row_tag,
  output logic [255:0] row_data
);

  // writer row count, line count in bits 7:1
  logic [7:0] write_row;
  logic [6:0] line_after;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_clear)
      write_row <= '0;
    else if (write_valid)
      write_row <= write_row + 8'd1;
  end

  assign line_after = write_row[7:1] + 7'd1;

  // macro write port, launched on the falling edge
  logic         write_enable_fall;
  logic [6:0]   write_address_fall;
  logic [255:0] write_data_fall;
  logic [6:0]   write_pointer_gray;
  logic         write_fall_clk;

  // The line count moves with the falling-edge launch of its second row, half
  // a cycle before the macro takes it. The reader's first read of that row
  // comes at least two of its own cycles after its synchronizer's first stage
  // can see the count, so the write is always in the macro first.
  always_ff @(negedge write_clk) begin
    if (!write_rst_n || write_clear) begin
      write_enable_fall <= 1'b0;
      write_pointer_gray <= '0;
    end else begin
      write_enable_fall <= write_valid;
      if (write_valid && write_row[0])
        write_pointer_gray <= line_after ^ (line_after >> 1);
    end
  end

  always_ff @(negedge write_clk)
    write_address_fall <= write_row[6:0];

  clock_gate u_write_data_gate (
    .clk         (write_clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_fall_clk)
  );

  always_ff @(negedge write_fall_clk)
    write_data_fall <= write_data;

  // reader view of the landed lines
  logic [7:0] read_row;
  logic [6:0] read_line;
  logic [6:0] read_line_gray;
  logic [6:0] limit;
  logic [6:0] limit_distance;
  logic       trusted;
  logic       line_landed;
  logic       line_allowed;
  logic       issue;

  sync_2ff #(.WIDTH(7)) u_landed_sync (
    .clk        (read_clk),
    .rst_n_sync (read_rst_n && !read_clear),
    .d          (write_pointer_gray),
    .q          (landed_gray)
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_clear) begin
      limit <= '0;
      trusted <= 1'b0;
    end else begin
      limit <= read_limit;
      trusted <= read_trusted;
    end
  end

  // fetch a row of a line below both the landed count and the port's limit
  assign read_line = read_row[7:1];
  assign read_line_gray = read_line ^ (read_line >> 1);
  assign line_landed = landed_gray != read_line_gray;
  assign limit_distance = limit - read_line;
  assign line_allowed = limit_distance != 7'd0 && limit_distance <= 7'd64;
  assign issue = line_allowed && (line_landed || trusted);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_clear)
      read_row <= '0;
    else if (rewind)
      read_row <= rewind_row;
    else if (issue)
      read_row <= read_row + 8'd1;
  end

  // macro read port, launched on the falling edge
  logic       read_enable_fall;
  logic [6:0] read_address_fall;

  always_ff @(negedge read_clk) begin
    if (!read_rst_n)
      read_enable_fall <= 1'b0;
    else
      read_enable_fall <= issue;
  end

  always_ff @(negedge read_clk)
    read_address_fall <= read_row[6:0];

  // the four macros of a row
  logic [255:0] macro_data;

  for (genvar index = 0; index < 4; index++) begin : g_macro
    sram_2c_128x64 u_ram (
      .write_clk     (write_clk),
      .write_enable  (write_enable_fall),
      .write_address (write_address_fall),
      .write_data    (write_data_fall[64*index +: 64]),
      .read_clk      (read_clk),
      .read_enable   (read_enable_fall),
      .read_address  (read_address_fall),
      .read_data     (macro_data[64*index +: 64])
    );
  end

  // row register beside the macros
  logic       read_issued;
  logic [2:0] issued_tag;
  logic       row_clk;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_clear) begin
      read_issued <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      read_issued <= issue;
      row_valid <= read_issued;
    end
  end

  always_ff @(posedge read_clk) begin
    issued_tag <= read_row[2:0];
    row_tag <= issued_tag;
  end

  clock_gate u_row_gate (
    .clk         (read_clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk)
    row_data <= macro_data;

  // checks
  assert property (@(negedge write_clk) disable iff (scan_mode !== 1'b0 || !write_rst_n || write_clear)
    $past(write_clear) || !$past(write_rst_n)
    || $countones(write_pointer_gray ^ $past(write_pointer_gray)) <= 1)
    else $error("stage_buf: line count moved more than one Gray step");

  assert property (@(posedge read_clk) disable iff (scan_mode !== 1'b0 || !read_rst_n || read_clear)
    !issue || trusted || line_landed)
    else $error("stage_buf: row fetched before its line landed");

endmodule
