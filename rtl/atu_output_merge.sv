// ============================================================================
// atu_output_merge.sv : private and granted headers onto the crossbar
// ============================================================================

module atu_output_merge (
  input  logic         clk,
  input  logic         rst_n,

  // Private headers from stage 8
  input  logic         private_valid,
  input  logic [127:0] private_hdr,

  // Granted headers from the shared buffer
  input  logic         granted_valid,
  input  logic [127:0] granted_hdr,
  output logic         granted_pop,

  // Queue state for the pipeline hold
  output logic [1:0]   output_count,
  output logic         output_push,

  // Crossbar
  output logic         xbar_valid,
  output logic [127:0] xbar_hdr,
  input  logic         xbar_ready
);

  // Private headers come first. A grant that has waited 8 cycles gets the
  // queue because the pipeline holds its private header for that cycle.
  assign granted_pop = granted_valid & (output_count != 2'd3) & ~private_valid;
  assign output_push = private_valid | granted_pop;

  atu_output_queue #(
    .WIDTH (128)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (output_push),
    .push_data (granted_pop ? granted_hdr : private_hdr),
    .count     (output_count),
    .out_valid (xbar_valid),
    .out_data  (xbar_hdr),
    .out_ready (xbar_ready)
  );

endmodule
