// ============================================================================
// atu_sf_round_robin.sv : four-way round-robin arbiter
// ============================================================================

module atu_sf_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [1:0] winner
);

  logic [1:0] first;
  logic [1:0] candidate;

  // First requester at or after the pointer
  always_comb begin
    winner    = first;
    candidate = first;
    for (int step = 3; step >= 0; step--) begin
      candidate = first + 2'(step);
      if (request[candidate]) begin
        winner = candidate;
      end
    end
  end

  // Pointer moves past the winner of each transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 2'd0;
    end else if (advance) begin
      first <= winner + 2'd1;
    end
  end

endmodule
