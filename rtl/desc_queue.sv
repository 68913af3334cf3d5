// Descriptor queue of 128 entries in two single-port macros, slow page in
// one and fast page in the other, with the head held in flops.
// A push goes straight to the head when the queue is empty, otherwise to the
// macros; a write wins the port, and the head is refilled by a read in a
// cycle without one. Macro inputs are launched on the falling edge.
module desc_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [39:0] push_slow_page,
  input  logic [39:0] push_fast_page,

  output logic        head_valid,
  output logic [39:0] head_slow_page,
  output logic [39:0] head_fast_page,
  input  logic        pop,

  output logic [7:0]  count
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic        read_pending;
  logic        push_to_head;
  logic        push_to_ram;
  logic        read_issue;

  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [39:0] ram_slow_data;
  logic [39:0] ram_fast_data;
  // bits 63:40 are padding
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] slow_read_data;
  logic [63:0] fast_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign push_to_head = push_valid && !head_valid && stored == 8'd0 && !read_pending;
  assign push_to_ram  = push_valid && !push_to_head;
  assign read_issue   = !push_valid && !head_valid && !read_pending && stored != 8'd0;

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
      count         <= '0;
    end else begin
      if (push_to_ram)
        write_pointer <= write_pointer + 7'd1;
      if (read_issue)
        read_pointer <= read_pointer + 7'd1;
      stored       <= stored + {7'd0, push_to_ram} - {7'd0, read_issue};
      read_pending <= read_issue;
      count        <= count + {7'd0, push_valid} - {7'd0, pop && head_valid};
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (push_to_head || read_pending)
      head_valid <= 1'b1;
    else if (pop)
      head_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (push_to_head) begin
      head_slow_page <= push_slow_page;
      head_fast_page <= push_fast_page;
    end else if (read_pending) begin
      head_slow_page <= slow_read_data[39:0];
      head_fast_page <= fast_read_data[39:0];
    end
  end

  // macro inputs, falling edge
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      ram_enable    <= 1'b0;
      ram_write     <= 1'b0;
      ram_address   <= '0;
      ram_slow_data <= '0;
      ram_fast_data <= '0;
    end else begin
      ram_enable    <= push_to_ram || read_issue;
      ram_write     <= push_to_ram;
      ram_address   <= push_to_ram ? write_pointer : read_pointer;
      ram_slow_data <= push_slow_page;
      ram_fast_data <= push_fast_page;
    end
  end

  sram_sp_128x64 u_slow_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({24'd0, ram_slow_data}),
    .read_data  (slow_read_data)
  );

  sram_sp_128x64 u_fast_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({24'd0, ram_fast_data}),
    .read_data  (fast_read_data)
  );

endmodule
