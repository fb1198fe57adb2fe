// ============================================================================
// atu_snoop_relay.sv : reverse-map windows and back-invalidate relay
// ============================================================================

module atu_snoop_relay
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Window registers
  input  logic [3:0]   window_select,
  input  logic         window_write,
  input  logic [1:0]   window_field,
  input  logic [39:0]  window_data,
  output logic [9:0]   select_device,
  output logic [39:0]  select_dev_base,
  output logic [13:0]  select_route,

  // Active decoder fields
  output logic [3:0]   lookup_decoder,
  input  logic [23:0]  lookup_base,
  input  logic [2:0]   lookup_ways,
  input  logic [2:0]   lookup_gran,

  // Snoops from the filter to the host
  input  logic         sf_snp_valid,
  input  logic [69:0]  sf_snp_msg,
  output logic         sf_snp_ready,
  output logic         bisnp_valid,
  output logic [63:0]  bisnp_msg,
  input  logic         bisnp_ready,

  // Responses from the host to the filter
  input  logic         birsp_valid,
  input  logic [31:0]  birsp_msg,
  output logic         birsp_ready,
  output logic         sf_rsp_valid,
  output logic [14:0]  sf_rsp_msg,

  output logic         event_local
);

  // ---------------------------------------------------------------------------
  // Windows
  // ---------------------------------------------------------------------------

  logic [WINDOWS-1:0] window_valid;
  logic [8:0]         window_dev      [WINDOWS];
  logic [39:0]        window_dev_base [WINDOWS];
  logic [5:0]         window_segment  [WINDOWS];
  logic [3:0]         window_target   [WINDOWS];
  logic [3:0]         window_decoder  [WINDOWS];

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic [2:0]  field_clk;
    logic        selected;
    logic [8:0]  dev_q;
    logic [39:0] dev_base_q;
    logic [5:0]  segment_q;
    logic [3:0]  target_q;
    logic [3:0]  decoder_q;

    assign selected = window_write & (window_select == 4'(w));

    for (genvar f = 0; f < 3; f++) begin : g_field
      atu_clock_gate u_gate (
        .clk     (clk),
        .enable  (selected & (window_field == 2'(f))),
        .scan_en (scan_en),
        .gclk    (field_clk[f])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_valid[w] <= 1'b0;
      end else if (selected && window_field == 2'd0) begin
        window_valid[w] <= window_data[9];
      end
    end

    always_ff @(posedge field_clk[0]) begin
      dev_q <= window_data[8:0];
    end

    always_ff @(posedge field_clk[1]) begin
      dev_base_q <= window_data;
    end

    always_ff @(posedge field_clk[2]) begin
      segment_q <= window_data[13:8];
      target_q  <= window_data[7:4];
      decoder_q <= window_data[3:0];
    end

    assign window_dev[w]      = dev_q;
    assign window_dev_base[w] = dev_base_q;
    assign window_segment[w]  = segment_q;
    assign window_target[w]   = target_q;
    assign window_decoder[w]  = decoder_q;
  end

  // Read-back
  always_comb begin
    select_device   = '0;
    select_dev_base = '0;
    select_route    = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_select == 4'(w)) begin
        select_device   = {window_valid[w], window_dev[w]};
        select_dev_base = window_dev_base[w];
        select_route    = {window_segment[w], window_target[w], window_decoder[w]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Relay pipeline
  // ---------------------------------------------------------------------------

  // Stages a (input register) to d hold together while their last header
  // cannot leave. Each header keeps its type, tracker entry and line check.

  logic advance;
  logic stall;
  logic bisnp_in_ready;
  logic local_in_ready;

  logic        a_valid;
  logic [69:0] a_msg;
  logic [14:0] a_tag;
  logic [8:0]  a_dev;
  logic [45:0] a_dla;

  atu_skid_buffer #(
    .WIDTH (70)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sf_snp_valid),
    .in_data   (sf_snp_msg),
    .in_ready  (sf_snp_ready),
    .out_valid (a_valid),
    .out_data  (a_msg),
    .out_ready (advance)
  );

  assign a_tag = a_msg[14:0];
  assign a_dev = a_msg[23:15];
  assign a_dla = a_msg[69:24];

  // ---------------------------------------------------------------------------
  // Stage b: window match and select
  // ---------------------------------------------------------------------------

  // A window matches when 0 <= dla x 64 - dev_base x 4096 < 2^28, that is
  // when dla[45:6] - dev_base lies in [0, 2^16). The test is split at bit 16
  // so that no window needs a 40-bit subtraction. Either the high parts are
  // equal and the low part of dla is not below that of dev_base, or the high
  // part of dla is one more and its low part is below.
  logic [23:0]        high;
  logic [23:0]        high_less;
  logic [15:0]        low;
  logic [WINDOWS-1:0] match;

  assign high      = a_dla[45:22];
  assign low       = a_dla[21:6];
  assign high_less = high - 24'd1;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      logic same;
      logic next;
      logic above;
      same     = (high == window_dev_base[w][39:16]);
      next     = (high_less == window_dev_base[w][39:16]) & (high != 24'd0);
      above    = (low >= window_dev_base[w][15:0]);
      match[w] = window_valid[w] & (window_dev[w] == a_dev) & ((same & above) | (next & ~above));
    end
  end

  logic [WINDOWS-1:0] first;
  logic [15:0]        chosen_dev_base;
  logic [5:0]         chosen_segment;
  logic [3:0]         chosen_target;
  logic [3:0]         chosen_decoder;

  // Lowest window wins
  assign first = match & (~match + WINDOWS'(1));

  always_comb begin
    chosen_dev_base = '0;
    chosen_segment  = '0;
    chosen_target   = '0;
    chosen_decoder  = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      chosen_dev_base |= {16{first[w]}} & window_dev_base[w][15:0];
      chosen_segment  |= {6{first[w]}} & window_segment[w];
      chosen_target   |= {4{first[w]}} & window_target[w];
      chosen_decoder  |= {4{first[w]}} & window_decoder[w];
    end
  end

  logic        b_valid;
  logic        b_local;
  logic [14:0] b_tag;
  logic [21:0] b_dla;
  logic [15:0] b_dev_base;
  logic [5:0]  b_segment;
  logic [3:0]  b_target;
  logic [3:0]  b_decoder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_local    <= ~|match;
      b_tag      <= a_tag;
      b_dla      <= a_dla[21:0];
      b_dev_base <= chosen_dev_base;
      b_segment  <= chosen_segment;
      b_target   <= chosen_target;
      b_decoder  <= chosen_decoder;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage c: segment offset and interleave spread
  // ---------------------------------------------------------------------------

  // With d = (s << 28) | o and D = (d with its low g bits cleared) << k,
  // (u << (g+k)) is D, or 3 D + (floor(t / 2^k) << (g+k)) with 3 x 2^k ways.
  // The target and granule bits below g+k are disjoint from it. Vectors
  // start at bit 6, the line offset, so shifts to bit g count from there.
  logic        by_three;
  logic [2:0]  k;
  logic [3:0]  g;
  logic [27:6] offset;
  logic [37:6] device;
  logic [37:6] granule;
  logic [3:0]  low_target;
  logic [3:0]  high_target;
  logic [37:6] spread;
  logic [17:6] selected;
  logic [21:6] raised;

  assign lookup_decoder = b_decoder;

  // o = dla x 64 - dev_base x 4096 modulo 2^28
  assign offset[27:12] = b_dla[21:6] - b_dev_base;
  assign offset[11:6]  = b_dla[5:0];

  assign by_three    = (lookup_ways >= 3'd5);
  assign k           = by_three ? (lookup_ways - 3'd5) : lookup_ways;
  assign g           = 4'd8 + {1'b0, lookup_gran};
  assign device      = {4'd0, b_segment, offset};
  assign low_target  = b_target & ((4'd1 << k) - 4'd1);
  assign high_target = b_target >> k;

  always_comb begin
    for (int b = 6; b < 38; b++) begin
      granule[b] = device[b] & (b < int'(g));
    end
  end

  assign spread   = (device & ~granule) << k;
  assign selected = {8'd0, low_target} << (g - 4'd6);
  assign raised   = {12'd0, high_target} << (g + {1'b0, k} - 4'd6);

  logic        c_valid;
  logic        c_local;
  logic [14:0] c_tag;
  logic [23:0] c_base;
  logic        c_by_three;
  logic [37:6] c_spread;
  logic [21:6] c_raised;
  logic [17:6] c_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
    end
  end

  // Target and granule bits lie below bit 18, floor(t / 2^k) << (g+k) below
  // bit 22.
  always_ff @(posedge clk) begin
    if (advance) begin
      c_local    <= b_local;
      c_tag      <= b_tag;
      c_base     <= lookup_base;
      c_by_three <= by_three;
      c_spread   <= spread;
      c_raised   <= raised;
      c_low      <= selected | granule[17:6];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage d: interleave restored
  // ---------------------------------------------------------------------------

  logic [37:6] restored;

  assign restored = c_by_three ? (c_spread + (c_spread << 1) + {16'd0, c_raised}) | {20'd0, c_low}
                               : c_spread | {20'd0, c_low};

  logic        d_valid;
  logic        d_local;
  logic [14:0] d_tag;
  logic [37:6] d_restored;
  logic [23:0] d_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d_local    <= c_local;
      d_tag      <= c_tag;
      d_restored <= restored;
      d_base     <= c_base;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  logic [51:6] hpa;
  logic        bisnp_out_valid;
  logic [63:0] bisnp_out;
  logic [2:0]  bisnp_parity;

  // hpa = (base << 28) + restored, modulo 2^52
  assign hpa[27:6]  = d_restored[27:6];
  assign hpa[51:28] = d_base + {14'd0, d_restored[37:28]};

  assign stall   = d_valid & (d_local ? ~local_in_ready : ~bisnp_in_ready);
  assign advance = ~stall;

  // Message parity, even over each field group
  assign bisnp_parity[0] = ^d_tag;
  assign bisnp_parity[1] = ^hpa[28:6];
  assign bisnp_parity[2] = ^hpa[51:29];

  // Snoops to the host in arrival order
  atu_skid_buffer #(
    .WIDTH (64)
  ) u_bisnp (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (advance & d_valid & ~d_local),
    .in_data   ({bisnp_parity[2:1], hpa, bisnp_parity[0], d_tag}),
    .in_ready  (bisnp_in_ready),
    .out_valid (bisnp_out_valid),
    .out_data  (bisnp_out),
    .out_ready (bisnp_ready)
  );

  assign bisnp_valid = bisnp_out_valid;
  assign bisnp_msg   = bisnp_out;

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  logic        local_valid;
  logic [12:0] local_tag;
  logic        answer;

  // Unmatched snoops, answered with state I
  atu_skid_buffer #(
    .WIDTH (13)
  ) u_local (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (advance & d_valid & d_local),
    .in_data   (d_tag[14:2]),
    .in_ready  (local_in_ready),
    .out_valid (local_valid),
    .out_data  (local_tag),
    .out_ready (~answer)
  );

  // The filter always takes sf_rsp and host answers go first, so birsp is
  // never held. The sf_rsp register is also the input register of birsp.
  assign answer = birsp_valid & birsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      birsp_ready  <= 1'b0;
      sf_rsp_valid <= 1'b0;
    end else begin
      birsp_ready  <= 1'b1;
      sf_rsp_valid <= answer | local_valid;
    end
  end

  always_ff @(posedge clk) begin
    sf_rsp_msg <= answer ? birsp_msg[14:0] : {local_tag, STATE_I};
  end

  assign event_local = local_valid & ~answer;

endmodule
