// ============================================================================
// atu_residue3.sv : residue modulo 3 of a binary value
// ============================================================================

module atu_residue3 #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  output logic [1:0]       residue
);

  localparam int DIGITS = (WIDTH + 1) / 2;

  function automatic logic [1:0] add3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum  = {1'b0, a} + {1'b0, b};
    add3 = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  logic [2*DIGITS-1:0] padded;
  logic [1:0]          partial [DIGITS];

  // Base-4 digits summed in a tree, since 4 is 1 modulo 3
  always_comb begin
    padded             = '0;
    padded[WIDTH-1:0]  = value;
    for (int i = 0; i < DIGITS; i++) begin
      partial[i] = (padded[2*i +: 2] == 2'd3) ? 2'd0 : padded[2*i +: 2];
    end
    for (int span = 1; span < DIGITS; span = span * 2) begin
      for (int i = 0; i + span < DIGITS; i = i + 2 * span) begin
        partial[i] = add3(partial[i], partial[i + span]);
      end
    end
    residue = partial[0];
  end

endmodule
