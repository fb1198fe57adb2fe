// ============================================================================
// atu_secded_tb.sv : SEC-DED encoder and decoder bench
// ============================================================================

module atu_secded_tb;

  localparam int WORDS      = 64;
  localparam int FULL_PAIRS = 4;
  localparam int PAIRS      = 64;

  logic [56:0] data;
  logic [63:0] code;
  logic [63:0] received;
  logic [56:0] decoded;
  logic        corrected;
  logic        uncorrectable;

  logic [5:0]  column [57];
  logic [63:0] state;
  int          errors;
  int          checks;

  atu_secded_enc u_enc (
    .data (data),
    .code (code)
  );

  atu_secded_dec u_dec (
    .code          (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Reference code, built from the code definition
  // ---------------------------------------------------------------------------

  task automatic build_columns();
    int j;
    j = 0;
    for (int value = 3; value < 64; value++) begin
      if (value != 4 && value != 8 && value != 16 && value != 32) begin
        column[j] = 6'(value);
        j++;
      end
    end
  endtask

  function automatic logic [63:0] reference_code(input logic [56:0] word);
    logic [5:0] check_bits;
    logic [62:0] body;
    check_bits = '0;
    for (int j = 0; j < 57; j++) begin
      if (word[j]) begin
        check_bits = check_bits ^ column[j];
      end
    end
    body = {check_bits, word};
    return {^body, body};
  endfunction

  function automatic logic [63:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic expect_decode(input logic [63:0] word, input logic [56:0] original,
                               input logic want_corrected, input logic want_uncorrectable,
                               input string what);
    received = word;
    #1;
    checks++;
    if (corrected !== want_corrected || uncorrectable !== want_uncorrectable ||
        (!want_uncorrectable && decoded !== original)) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR: %s: code %h gives data %h corrected %b uncorrectable %b, expected %h %b %b",
               what, word, decoded, corrected, uncorrectable, original,
               want_corrected, want_uncorrectable);
      end
    end
  endtask

  task automatic check_word(input logic [56:0] word, input bit all_pairs);
    logic [63:0] good;
    int          first;
    int          second;

    data = word;
    #1;
    good = reference_code(word);
    checks++;
    if (code !== good) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR: encode %h gives %h, expected %h", word, code, good);
      end
    end

    expect_decode(good, word, 1'b0, 1'b0, "clean");

    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      expect_decode(good ^ (64'd1 << bit_index), word, 1'b1, 1'b0, "single");
    end

    if (all_pairs) begin
      for (int low = 0; low < 64; low++) begin
        for (int high = low + 1; high < 64; high++) begin
          expect_decode(good ^ (64'd1 << low) ^ (64'd1 << high), word, 1'b0, 1'b1, "double");
        end
      end
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        first  = int'(next_random() % 64);
        second = int'((64'(first) + 1 + next_random() % 63) % 64);
        expect_decode(good ^ (64'd1 << first) ^ (64'd1 << second), word, 1'b0, 1'b1, "double");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors = 0;
    checks = 0;
    state  = 64'h9e37_79b9_7f4a_7c15;
    build_columns();

    check_word('0, 1'b1);
    check_word('1, 1'b1);
    check_word(57'h0aa_aaaa_aaaa_aaaa, 1'b1);
    for (int j = 0; j < 57; j++) begin
      check_word(57'd1 << j, 1'b0);
    end
    for (int word = 0; word < WORDS; word++) begin
      check_word(57'(next_random()), word < FULL_PAIRS);
    end

    $display("secded: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
