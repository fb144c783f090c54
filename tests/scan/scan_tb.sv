`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 40.0;
  localparam realtime CMD_CLK_PHASE = 13.0;
  localparam int MARGIN = 32;

  logic clk = 1'b0;
  logic cmd_clk = 1'b0;
  logic shifting = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [31:0] up_data;
  wire up_valid;
  wire cmd_ready;

  // both clocks at 25 MHz, cmd_clk at its own phase
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(CMD_CLK_PHASE);
    forever #(PERIOD / 2) cmd_clk = ~cmd_clk;
  end

  // Every input but the scan ports is held at 0, and both reset pins are held high, because the
  // reset synchronisers are bypassed in shift and a low pin would clear their flops in the chain.
  concentrator dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .cmd_clk    (cmd_clk),
    .cmd_rst_n  (1'b1),
    .lane_high  ('0),
    .lane_low   ('0),
    .lane_valid ('0),
    .lane_first ('0),
    .up_data    (up_data),
    .up_valid   (up_valid),
    .up_ready   (1'b0),
    .cmd_data   ('0),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int errors [CHAINS];
  int checked [CHAINS];
  bit finished [CHAINS];

  // Each chain takes its own pseudo-random pattern of its length plus a margin. scan_in changes a
  // quarter period after the rising edge of the chain's clock, and scan_out is sampled a quarter
  // period before the next one.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      bit pattern [$];
      logic [31:0] lfsr;
      int bits;
      logic expected;

      bits = CHAIN_LENGTH[chain] + MARGIN;
      lfsr = 32'h2545_f491 ^ (32'h0101_0101 * (chain + 1));
      for (int n = 0; n < bits; n++) begin
        pattern.push_back(lfsr[0]);
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      end

      wait (shifting);
      for (int n = 0; n < bits + CHAIN_DELAY[chain]; n++) begin
        if (CHAIN_ON_CMD_CLK[chain]) begin
          @(posedge cmd_clk);
        end else begin
          @(posedge clk);
        end
        #(PERIOD / 4);
        scan_in[chain] = n < bits ? pattern[n] : 1'b0;
        #(PERIOD / 2);
        if (n >= CHAIN_DELAY[chain]) begin
          expected = pattern[n - CHAIN_DELAY[chain]] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $display("SCAN chain %0d: bit %0d came out as %b, expected %b", chain, n - CHAIN_DELAY[chain],
                       scan_out[chain], expected);
            end
          end
        end
      end
      finished[chain] = 1'b1;
    end
  end

  initial begin
    int total_errors;
    int total_checked;

    repeat (4) @(posedge clk);
    shifting = 1'b1;
    wait (finished.and());

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               checked[chain], errors[chain]);
      total_errors += errors[chain];
      total_checked += checked[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS %0d bits through %0d chains", total_checked, CHAINS);
    end else begin
      $error("SCAN FAIL %0d of %0d bits wrong", total_errors, total_checked);
    end
    $finish;
  end

endmodule
