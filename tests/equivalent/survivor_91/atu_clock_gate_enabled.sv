// ============================================================================
// atu_clock_gate_enabled.sv : clock gate passing the clock, for the proof
// ============================================================================
// Stand-in for the proof: the gated registers are written with their
// enables in both copies, so the gate output is not used.
module atu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
  assign gclk = clk;
endmodule
