// ============================================================================
// atu_secded_enc.sv : SEC-DED encoder, 57 data bits
// ============================================================================

module atu_secded_enc
  import atu_pkg::*;
(
  input  logic [56:0] data,
  output logic [63:0] code
);

  logic [5:0] checks;

  for (genvar b = 0; b < 6; b++) begin : g_check
    assign checks[b] = ^(data & secded_check_mask(b));
  end

  assign code[56:0]  = data;
  assign code[62:57] = checks;
  assign code[63]    = ^(data & secded_parity_mask());

endmodule
