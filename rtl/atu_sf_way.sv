// ============================================================================
// atu_sf_way.sv : filter lane way compare, bypass and check
// ============================================================================

module atu_sf_way
  import atu_pkg::*;
(
  // SRAM word and the line looked up
  input  logic [63:0] code,
  input  logic [45:0] tag,

  // Lookup of the same row in F2: its view of the way and its update
  input  logic        ahead_select,
  input  logic [51:0] ahead_word,
  input  logic        ahead_tag_equal,
  input  logic        update_select,
  input  logic [51:0] update_word,
  input  logic        update_tag_equal,

  // Last write
  input  logic        last_select,
  input  logic [51:0] last_word,
  input  logic        last_tag_equal,

  // View of the way
  output logic        hit,
  output logic [51:0] word,

  // Check bits of a word read from the SRAM
  output logic        corrected,
  output logic        uncorrectable,
  output logic [51:0] repaired
);

  logic [51:0] ahead_view;
  logic        ahead_equal;
  logic        tag_equal;
  logic        valid;
  logic        from_ram;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] decoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        decode_corrected;
  logic        decode_uncorrectable;

  // ---------------------------------------------------------------------------
  // Compare and bypass
  // ---------------------------------------------------------------------------

  // A lookup of the same row in F2 holds the whole row as it stands before
  // its own update, so the early row compare picks the source and only the
  // update select waits for the action. The SRAM compare runs on the raw
  // word beside the others, and the bypass selects only the result.
  assign ahead_view  = update_select ? update_word : ahead_word;
  assign ahead_equal = update_select ? update_tag_equal : ahead_tag_equal;

  always_comb begin
    if (ahead_select) begin
      word      = ahead_view;
      tag_equal = ahead_equal;
    end else if (last_select) begin
      word      = last_word;
      tag_equal = last_tag_equal;
    end else begin
      word      = code[51:0];
      tag_equal = (code[45:0] == tag);
    end
  end

  // S and E are valid, I and the unused code are not
  assign valid = word[51] ^ word[50];
  assign hit   = valid & tag_equal;

  // ---------------------------------------------------------------------------
  // Check bits
  // ---------------------------------------------------------------------------

  atu_secded_dec u_decode (
    .code          (code),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  assign from_ram      = ~ahead_select & ~last_select;
  assign corrected     = from_ram & decode_corrected;
  assign uncorrectable = from_ram & decode_uncorrectable;

  // An uncorrectable word is written back as the invalid entry. Bits 56:52
  // are 0 in every entry that the lane writes, so they are not kept.
  assign repaired = decode_uncorrectable ? '0 : decoded[51:0];

endmodule
