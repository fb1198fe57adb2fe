// ============================================================================
// atu_skid_buffer.sv : two-entry buffer with a registered ready
// ============================================================================

module atu_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // Upstream
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // Downstream
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             skid_next;

  assign accept    = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign skid_next = ~main_free & (skid_valid | accept);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      in_ready   <= ~skid_next;
    end
  end

  // Data
  // The skid register follows the input while it is empty, so neither data
  // enable depends on in_valid.
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
