`timescale 1ns/1ps
// Scan shift of the routed netlist with a pseudo-random stream through every chain
module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) scan_clk = !scan_clk;

  // The reset pins stay asserted. scan_mode releases every synchronized reset, so the chains must
  // shift with the pins low.
  pme_top dut (
    .core_clk        (1'b0),
    .core_rst_n      (1'b0),
    .ft_clk          (1'b0),
    .ft_rst_n        (1'b0),
    .st_clk          (1'b0),
    .st_rst_n        (1'b0),
    .host_req_valid  (1'b0),
    .host_req_addr   ('0),
    .host_req_opcode ('0),
    .host_req_tag    ('0),
    .remap_ready     (1'b0),
    .ft_cmd_ready    (1'b0),
    .ft_rd_valid     (1'b0),
    .ft_rd_data      ('0),
    .ft_wr_ready     (1'b0),
    .st_cmd_ready    (1'b0),
    .st_rd_valid     (1'b0),
    .st_rd_data      ('0),
    .st_wr_ready     (1'b0),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic pattern [CHAINS][CYCLES];
  logic sampled [CHAINS][CYCLES];

  // one maximal-length LFSR per chain, each from its own seed
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'hACE1_2357 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      end
    end
  end

  // scan_in changes 1 ns after each rising edge, scan_out is sampled 1 ns before the next
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge scan_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD - 2);
      for (int chain = 0; chain < CHAINS; chain++)
        sampled[chain][cycle] = scan_out[chain];
    end

    judge();
    $finish;
  end

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared = 0;
      int wrong = 0;
      int unknown = 0;
      for (int cycle = CHAIN_DELAY[chain]; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = pattern[chain][cycle - CHAIN_DELAY[chain]] ^ CHAIN_INVERTED[chain];
        compared++;
        if ($isunknown(sampled[chain][cycle]))
          unknown++;
        else if (sampled[chain][cycle] !== expected)
          wrong++;
      end
      if (wrong == 0 && unknown == 0 && compared > 0 && CHAIN_MATCHES_MAP[chain]) begin
        $display("PASS chain %2d: %0d elements, %0d bits after %0d cycles as expected", chain,
                 CHAIN_LENGTH[chain], compared, CHAIN_DELAY[chain]);
      end else begin
        failed++;
        $display("FAIL chain %2d: %0d elements, %0d of %0d bits wrong, %0d unknown%s%s", chain,
                 CHAIN_LENGTH[chain], wrong, compared, unknown, CHAIN_MATCHES_MAP[chain] ? "" : "; ",
                 CHAIN_NOTE[chain]);
      end
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d of %0d chains", CHAINS, CHAINS);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
