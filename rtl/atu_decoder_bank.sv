// ============================================================================
// atu_decoder_bank.sv : HDM decoders with staging and commit
// ============================================================================

module atu_decoder_bank #(
  parameter int DECODERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register access to the selected decoder
  input  logic [3:0]  select,
  input  logic        stage_write,
  input  logic [1:0]  stage_field,
  input  logic [23:0] stage_data,
  input  logic        commit,
  input  logic        uncommit,
  output logic [23:0] select_base,
  output logic [23:0] select_size,
  output logic [2:0]  select_gran,
  output logic [2:0]  select_ways,
  output logic [9:0]  select_table_base,
  output logic        select_committed,

  // Stage 2 range decode
  input  logic [23:0] decode_hpa,
  output logic        decode_hit,
  output logic        decode_by_three,
  output logic [2:0]  decode_k,
  output logic [2:0]  decode_gran,
  output logic [9:0]  decode_keep,
  output logic [9:0]  decode_table_base,
  output logic [1:0]  decode_base_residue,
  output logic [9:0]  decode_offset,

  // Reverse-map lookup
  input  logic [3:0]  lookup_decoder,
  output logic [23:0] lookup_base,
  output logic [2:0]  lookup_ways,
  output logic [2:0]  lookup_gran
);

  // ---------------------------------------------------------------------------
  // Decoder registers
  // ---------------------------------------------------------------------------

  logic [23:0] staged_base        [DECODERS];
  logic [23:0] staged_size        [DECODERS];
  logic [5:0]  staged_format      [DECODERS];
  logic [9:0]  staged_table_base  [DECODERS];

  logic [23:0]         active_base        [DECODERS];
  logic [24:0]         active_limit       [DECODERS];
  logic [2:0]          active_ways        [DECODERS];
  logic [2:0]          active_gran        [DECODERS];
  logic [9:0]          active_table_base  [DECODERS];
  logic [1:0]          active_residue     [DECODERS];
  logic [DECODERS-1:0] committed;

  logic [24:0] commit_limit;
  logic [1:0]  commit_residue;

  // The limit and the residue of the base are formed once, at commit, from
  // the selected staging copy, so that the range decode needs no adder.
  assign commit_limit = {1'b0, select_base} + {1'b0, select_size};

  atu_residue3 #(
    .WIDTH (24)
  ) u_base_residue (
    .value   (select_base),
    .residue (commit_residue)
  );

  for (genvar n = 0; n < DECODERS; n++) begin : g_decoder
    logic [3:0]  field_clk;
    logic        active_clk;
    logic        selected;
    logic [23:0] base_q;
    logic [23:0] size_q;
    logic [5:0]  format_q;
    logic [9:0]  table_base_q;
    logic [23:0] active_base_q;
    logic [24:0] active_limit_q;
    logic [2:0]  active_ways_q;
    logic [2:0]  active_gran_q;
    logic [9:0]  active_table_base_q;
    logic [1:0]  active_residue_q;

    assign selected = (select == 4'(n));

    // Staging copy, one gate per field
    for (genvar f = 0; f < 4; f++) begin : g_field
      atu_clock_gate u_gate (
        .clk     (clk),
        .enable  (stage_write & selected & (stage_field == 2'(f))),
        .scan_en (scan_en),
        .gclk    (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      base_q <= stage_data;
    end

    always_ff @(posedge field_clk[1]) begin
      size_q <= stage_data;
    end

    always_ff @(posedge field_clk[2]) begin
      format_q <= stage_data[5:0];
    end

    always_ff @(posedge field_clk[3]) begin
      table_base_q <= stage_data[9:0];
    end

    // Active copy
    atu_clock_gate u_active_gate (
      .clk     (clk),
      .enable  (commit & selected),
      .scan_en (scan_en),
      .gclk    (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_base_q       <= select_base;
      active_limit_q      <= commit_limit;
      active_ways_q       <= select_ways;
      active_gran_q       <= select_gran;
      active_table_base_q <= select_table_base;
      active_residue_q    <= commit_residue;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        committed[n] <= 1'b0;
      end else if (selected && commit) begin
        committed[n] <= 1'b1;
      end else if (selected && uncommit) begin
        committed[n] <= 1'b0;
      end
    end

    assign staged_base[n]       = base_q;
    assign staged_size[n]       = size_q;
    assign staged_format[n]     = format_q;
    assign staged_table_base[n] = table_base_q;
    assign active_base[n]       = active_base_q;
    assign active_limit[n]      = active_limit_q;
    assign active_ways[n]       = active_ways_q;
    assign active_gran[n]       = active_gran_q;
    assign active_table_base[n] = active_table_base_q;
    assign active_residue[n]    = active_residue_q;
  end

  // ---------------------------------------------------------------------------
  // Selected staging copy
  // ---------------------------------------------------------------------------

  always_comb begin
    select_base       = '0;
    select_size       = '0;
    select_gran       = '0;
    select_ways       = '0;
    select_table_base = '0;
    select_committed  = 1'b0;
    for (int n = 0; n < DECODERS; n++) begin
      if (select == 4'(n)) begin
        select_base       = staged_base[n];
        select_size       = staged_size[n];
        select_gran       = staged_format[n][5:3];
        select_ways       = staged_format[n][2:0];
        select_table_base = staged_table_base[n];
        select_committed  = committed[n];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2 range decode
  // ---------------------------------------------------------------------------

  localparam int FIELDS = 39;
  localparam int LEVELS = $clog2(DECODERS);
  localparam int SLOTS  = 1 << LEVELS;

  logic [24:0]       difference [DECODERS];
  logic              by_three;
  logic [2:0]        k;
  logic [9:0]        keep;
  logic [SLOTS-1:0]  hit;
  logic [FIELDS-1:0] fields     [SLOTS];

  // The interleave fields are decoded beside the range compare, so that
  // stage 3 starts from them: ways = 2^k or 3 x 2^k, and keep marks the bits
  // 8 to 17 of the offset that lie at or above g+k.
  always_comb begin
    hit = '0;
    for (int n = 0; n < SLOTS; n++) begin
      fields[n] = '0;
    end
    for (int n = 0; n < DECODERS; n++) begin
      difference[n] = {1'b0, decode_hpa} - {1'b0, active_base[n]};
      hit[n]        = committed[n] & ~difference[n][24] & ({1'b0, decode_hpa} < active_limit[n]);
      by_three      = (active_ways[n] >= 3'd5);
      k             = by_three ? (active_ways[n] - 3'd5) : active_ways[n];
      for (int b = 0; b < 10; b++) begin
        keep[b] = (4'(b) >= ({1'b0, active_gran[n]} + {1'b0, k}));
      end
      fields[n] = {by_three, k, active_gran[n], keep, active_table_base[n], active_residue[n],
                   difference[n][9:0]};
    end
  end

  // Lowest decoder wins, chosen by a tree of two-way selects
  logic [SLOTS-1:0]  found;
  logic [FIELDS-1:0] chosen [SLOTS];

  always_comb begin
    found  = hit;
    chosen = fields;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      for (int n = 0; n < SLOTS; n = n + 2 * span) begin
        chosen[n] = found[n] ? chosen[n] : chosen[n + span];
        found[n]  = found[n] | found[n + span];
      end
    end
  end

  assign decode_hit = found[0];
  assign {decode_by_three, decode_k, decode_gran, decode_keep, decode_table_base, decode_base_residue,
          decode_offset} = chosen[0];

  // ---------------------------------------------------------------------------
  // Reverse-map lookup
  // ---------------------------------------------------------------------------

  // A window that names a decoder beyond DECODERS reads zero fields.
  always_comb begin
    lookup_base = '0;
    lookup_ways = '0;
    lookup_gran = '0;
    for (int n = 0; n < DECODERS; n++) begin
      if (lookup_decoder == 4'(n)) begin
        lookup_base = active_base[n];
        lookup_ways = active_ways[n];
        lookup_gran = active_gran[n];
      end
    end
  end

endmodule
