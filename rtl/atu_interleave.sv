// ============================================================================
// atu_interleave.sv : interleave target and division remainders, stage 3
// ============================================================================

module atu_interleave (
  input  logic        by_three,
  input  logic [2:0]  k,
  input  logic [2:0]  gran,
  input  logic [9:0]  keep,
  input  logic [27:8] hpa,
  input  logic [9:0]  offset,
  input  logic [1:0]  hpa_residue,
  input  logic [1:0]  base_residue,
  output logic [3:0]  target,
  output logic [27:0] remainder
);

  // upper is the decoder offset with its low g+k bits cleared, that is
  // u << (g+k). Its base-4 digits 4 to 17 (bits 8 to 35) are divided by 3
  // from the top: remainder holds, for each digit, the remainder of all the
  // digits above it, which the next stage turns into quotient digits. The
  // digits above bit 35 enter through their residue alone, which follows
  // from the residues of hpa[51:28], of the base and of offset[7:0].

  function automatic logic [1:0] add3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum  = {1'b0, a} + {1'b0, b};
    add3 = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] negate3(input logic [1:0] a);
    negate3 = (a == 2'd0) ? 2'd0 : 2'(3'd3 - {1'b0, a});
  endfunction

  // ---------------------------------------------------------------------------
  // Interleave fields
  // ---------------------------------------------------------------------------

  logic [13:0] above_gran;
  logic [3:0]  select;
  logic        odd;

  assign above_gran = hpa[21:8] >> gran;
  assign odd        = gran[0] ^ k[0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      select[i] = above_gran[i] & (3'(i) < k);
    end
  end

  // ---------------------------------------------------------------------------
  // Shifted quotient dividend
  // ---------------------------------------------------------------------------

  logic [37:8] upper;

  assign upper = {offset, hpa[27:18], hpa[17:8] & keep};

  // ---------------------------------------------------------------------------
  // Residue of the digits above bit 35
  // ---------------------------------------------------------------------------

  logic [1:0] offset_residue;
  logic [1:0] low_residue;
  logic [1:0] top_residue;

  atu_residue3 #(
    .WIDTH (8)
  ) u_low_residue (
    .value   (offset[7:0]),
    .residue (low_residue)
  );

  assign offset_residue = add3(hpa_residue, negate3(base_residue));
  assign top_residue    = add3(offset_residue, negate3(low_residue));

  // ---------------------------------------------------------------------------
  // Digit remainders
  // ---------------------------------------------------------------------------

  logic [1:0] suffix [14];
  logic [1:0] total;
  logic [1:0] residue;

  // Suffix sums of the digit residues, in four doubling steps
  always_comb begin
    for (int m = 0; m < 14; m++) begin
      suffix[m] = (upper[2*m+8 +: 2] == 2'd3) ? 2'd0 : upper[2*m+8 +: 2];
    end
    for (int span = 1; span < 14; span = span * 2) begin
      for (int m = 0; m + span < 14; m++) begin
        suffix[m] = add3(suffix[m], suffix[m + span]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 13; m++) begin
      remainder[2*m +: 2] = add3(top_residue, suffix[m + 1]);
    end
    remainder[27:26] = top_residue;
  end

  // ---------------------------------------------------------------------------
  // Target
  // ---------------------------------------------------------------------------

  // 2^(g+k) is -1 modulo 3 when g+k is odd, so u mod 3 is the residue of
  // upper, negated in that case.
  assign total   = add3(top_residue, suffix[0]);
  assign residue = odd ? negate3(total) : total;

  always_comb begin
    if (!by_three) begin
      target = select;
    end else begin
      case (k)
        3'd1:    target = {1'b0, residue, select[0]};
        3'd2:    target = {residue, select[1:0]};
        default: target = {2'b00, residue};
      endcase
    end
  end

endmodule
