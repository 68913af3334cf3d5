// Copy of a reset whose assertion is delayed by CYCLES clock cycles and whose
// release is not. The stages carry no reset of their own, since they hold the
// reset itself.
module reset_delay #(
  parameter int CYCLES = 6
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_delayed
);

  logic [CYCLES-1:0] stage;

  always_ff @(posedge clk)
    stage <= {stage[CYCLES-2:0], rst_n};

  assign rst_n_delayed = rst_n || stage[CYCLES-1];

endmodule
