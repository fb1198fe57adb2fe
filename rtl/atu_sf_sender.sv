// ============================================================================
// atu_sf_sender.sv : BISnp sender of one host
// ============================================================================

module atu_sf_sender
  import atu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lane offers to this host
  input  logic [LANES-1:0]       lane_request,
  input  logic [LANES-1:0][1:0]  lane_type,
  input  logic [LANES-1:0][2:0]  lane_entry,
  input  logic [LANES-1:0][7:0]  lane_check,
  input  logic [LANES-1:0][8:0]  lane_dev,
  input  logic [LANES-1:0][45:0] lane_dla,
  output logic [LANES-1:0]       lane_accept,

  // Partition
  output logic                   sf_snp_valid,
  output logic [69:0]            sf_snp_msg,
  input  logic                   sf_snp_ready
);

  logic [1:0]  winner;
  logic        take;
  logic [69:0] offered;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic        skid_valid;
  logic [69:0] skid_msg;
  logic        out_clk;
  logic        skid_clk;

  // ---------------------------------------------------------------------------
  // Lane selection
  // ---------------------------------------------------------------------------

  // Offers are taken only while the skid register is empty, which keeps
  // sf_snp_ready out of the lanes' accept path.
  assign take = (|lane_request) & ~skid_valid;

  atu_sf_round_robin u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (lane_request),
    .advance (take),
    .winner  (winner)
  );

  assign lane_accept = take ? (4'b0001 << winner) : 4'b0000;

  // Tracker entry field is {lane, entry}
  assign offered = {lane_dla[winner],
                    lane_dev[winner],
                    lane_check[winner],
                    winner,
                    lane_entry[winner],
                    lane_type[winner]};

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------

  assign out_free  = ~sf_snp_valid | sf_snp_ready;
  assign out_load  = out_free & (skid_valid | take);
  assign skid_load = ~out_free & take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sf_snp_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (out_free) begin
        sf_snp_valid <= skid_valid | take;
      end
      skid_valid <= ~out_free & (skid_valid | take);
    end
  end

  atu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  atu_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    sf_snp_msg <= skid_valid ? skid_msg : offered;
  end

  always_ff @(posedge skid_clk) begin
    skid_msg <= offered;
  end

endmodule
