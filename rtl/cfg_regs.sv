// Configuration registers and descriptor assembly.
// A push that finds the queue full is dropped into a single drop register,
// which swap_sched reports as DROPPED.
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,  // read only by the checks, which hold in functional operation

  // configuration write from C4
  input  logic        write_valid,
  input  logic [1:0]  write_index,
  input  logic [39:0] write_data,

  output logic        enable,

  // descriptor queue
  output logic        push_valid,
  output logic [39:0] push_slow_page,
  output logic [39:0] push_fast_page,
  input  logic [7:0]  queue_count,

  // drop report
  output logic        drop_valid,
  output logic [39:0] drop_slow_page,
  output logic [39:0] drop_fast_page,
  input  logic        drop_taken,

  // pushes that can still be taken without losing a drop report
  output logic [8:0]  push_room
);

  localparam logic [1:0] CONTROL   = 2'd0;
  localparam logic [1:0] DESC_SLOW = 2'd1;
  localparam logic [1:0] DESC_PUSH = 2'd2;

  logic [39:0] slow_page;
  logic        push_write;
  logic        queue_full;

  assign push_write = write_valid && write_index == DESC_PUSH;

  // push_valid of this cycle is counted by the queue only at the next edge
  assign queue_full = ({1'b0, queue_count} + {8'd0, push_valid}) >= 9'd128;

  // control and staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable    <= 1'b0;
      slow_page <= '0;
    end else if (write_valid) begin
      if (write_index == CONTROL)
        enable <= write_data[0];
      if (write_index == DESC_SLOW)
        slow_page <= write_data;
    end
  end

  // push into the queue
  always_ff @(posedge clk) begin
    if (!rst_n)
      push_valid <= 1'b0;
    else
      push_valid <= push_write && !queue_full;
  end

  always_ff @(posedge clk) begin
    if (push_write) begin
      push_slow_page <= slow_page;
      push_fast_page <= write_data;
    end
  end

  // drop report
  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_valid <= 1'b0;
    else if (push_write && queue_full)
      drop_valid <= 1'b1;
    else if (drop_taken)
      drop_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (push_write && queue_full && (!drop_valid || drop_taken)) begin
      drop_slow_page <= slow_page;
      drop_fast_page <= write_data;
    end
  end

  // free queue places, plus one while the drop register is empty
  assign push_room = 9'd128 - {1'b0, queue_count} - {8'd0, push_valid} + {8'd0, !drop_valid};

  drop_never_lost: assert property (@(posedge clk) disable iff (scan_mode !== 1'b0 || !rst_n)
    !(push_write && queue_full && drop_valid && !drop_taken));

endmodule
