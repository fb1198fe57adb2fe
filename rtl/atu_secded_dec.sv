// ============================================================================
// atu_secded_dec.sv : SEC-DED decoder with single-bit correction
// ============================================================================

module atu_secded_dec
  import atu_pkg::*;
(
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  syndrome;
  logic        parity;
  logic [56:0] flip;

  // Syndrome and overall parity
  for (genvar b = 0; b < 6; b++) begin : g_syndrome
    assign syndrome[b] = ^{code[57+b], code[56:0] & secded_check_mask(b)};
  end

  assign parity = ^code;

  // Correction
  // The 57 data codes, the six powers of two and zero fill all 64 syndromes,
  // so every syndrome with odd parity is a correctable single-bit error.
  for (genvar j = 0; j < 57; j++) begin : g_flip
    assign flip[j] = parity & (syndrome == secded_code(j));
  end

  assign data          = code[56:0] ^ flip;
  assign corrected     = parity;
  assign uncorrectable = ~parity & (syndrome != 6'd0);

endmodule
