// ============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH, CHAIN_INVERTS and SCAN_TOP of the level under test
  `include "scan_shift.svh"

  localparam int  RING_CHAIN  = 7;
  localparam int  EXTRA_BITS  = 256;
  localparam real HALF_PERIOD = 5.0;

  // ---------------------------------------------------------------------------
  // Clocks and design
  // ---------------------------------------------------------------------------

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  // The ring clock runs at the same rate, a quarter period later.
  initial begin
    #(HALF_PERIOD / 2.0);
    forever #(HALF_PERIOD) ring_clk = ~ring_clk;
  end

  `SCAN_TOP dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  int mismatches [CHAINS];
  int compared   [CHAINS];
  int finished = 0;

  // Bit k enters the chain at the k-th rising edge and leaves it after the
  // edge L - 1 later, inverted if the chain has an odd number of inverting
  // stages. The output is read and the next bit driven at each falling edge.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire shift_clock = (c == RING_CHAIN) ? ring_clk : clk;

    initial begin
      bit        sent [$];
      bit [31:0] state;
      bit        expected;

      state         = 32'h2545_f491 ^ (c + 1);
      mismatches[c] = 0;
      compared[c]   = 0;
      for (int k = 1; k <= CHAIN_LENGTH[c] + EXTRA_BITS; k++) begin
        @(negedge shift_clock);
        if (k > CHAIN_LENGTH[c]) begin
          expected = sent[k - CHAIN_LENGTH[c] - 1] ^ CHAIN_INVERTS[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < 5) begin
              $display("scan_shift: chain %0d bit %0d out %b, expected %b", c, k - CHAIN_LENGTH[c], scan_out[c], expected);
            end
            mismatches[c]++;
          end
        end

        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        scan_in[c] = state[0];
        sent.push_back(state[0]);
      end
      finished++;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  initial begin
    int longest;
    int failed;

    longest = 0;
    foreach (CHAIN_LENGTH[c]) begin
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
    end
    fork
      wait (finished == CHAINS);
      #(4.0 * HALF_PERIOD * (longest + EXTRA_BITS + 4));
    join_any

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d mismatches",
               c, CHAIN_LENGTH[c], compared[c], mismatches[c]);
      if (mismatches[c] > 0 || compared[c] != EXTRA_BITS) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains do not return their pattern", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS, every chain returns its pattern");
    end
    $finish;
  end

endmodule
