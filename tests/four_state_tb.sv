// ============================================================================
// four_state_tb.sv : known control outputs after a minimum reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_HALF      = 0.5;
  localparam real RING_HALF     = 5.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  CHECK_CYCLES  = 1000;

  // ---------------------------------------------------------------------------
  // Clocks, resets and design
  // ---------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // Port signals, dut, controls, CONTROL_NAMES and idle_inputs of the level
  `include "four_state.svh"

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Reset and check
  // ---------------------------------------------------------------------------

  // Every register starts unknown. Both resets are held for their minimum
  // length in ring_clk cycles with the inputs idle, and every control output
  // is then read at each falling edge of clk, through the filter's
  // initialization.
  initial begin
    realtime first_unknown [CONTROLS];
    int      unknown;

    idle_inputs();
    #(2.0 * RING_HALF * RESET_CYCLES);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    foreach (first_unknown[i]) begin
      first_unknown[i] = -1.0;
    end
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i]) && first_unknown[i] < 0.0) begin
          first_unknown[i] = $realtime;
        end
      end
    end

    unknown = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] >= 0.0) begin
        $display("four_state: %s unknown at %.1f ns", CONTROL_NAMES[i], first_unknown[i]);
        unknown++;
      end
    end
    if (unknown > 0) begin
      $error("four_state: FAIL, %0d of %0d control outputs unknown after reset", unknown, CONTROLS);
    end else begin
      $display("four_state: PASS, %0d control outputs known for %0d cycles after reset", CONTROLS, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
