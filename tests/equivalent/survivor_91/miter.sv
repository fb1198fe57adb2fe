// ============================================================================
// miter.sv : request arbiter against sign-off mutant 91
// ============================================================================

// Real and mutated request arbiters with every input shared. The lane
// fields are compared only where the lane's request is valid, because the
// lanes take them only then.
module miter
  import atu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   init_done,
  input  logic [HOSTS-1:0]       sf_req_valid,
  input  logic [HOSTS-1:0][63:0] sf_req_msg,
  input  logic [LANES-1:0]       lane_req_ready
);
  logic [HOSTS-1:0]       real_ready,  mutant_ready;
  logic [LANES-1:0]       real_valid,  mutant_valid;
  logic [LANES-1:0][1:0]  real_host,   mutant_host;
  logic [LANES-1:0][1:0]  real_class,  mutant_class;
  logic [LANES-1:0][3:0]  real_tag,    mutant_tag;
  logic [LANES-1:0][8:0]  real_dev,    mutant_dev;
  logic [LANES-1:0][45:0] real_dla,    mutant_dla;

  atu_sf_arbiter u_real (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .init_done (init_done),
    .sf_req_valid (sf_req_valid), .sf_req_msg (sf_req_msg), .sf_req_ready (real_ready),
    .lane_req_valid (real_valid), .lane_req_ready (lane_req_ready), .lane_req_host (real_host),
    .lane_req_class (real_class), .lane_req_tag (real_tag), .lane_req_dev (real_dev), .lane_req_dla (real_dla)
  );

  atu_sf_arbiter_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .init_done (init_done),
    .sf_req_valid (sf_req_valid), .sf_req_msg (sf_req_msg), .sf_req_ready (mutant_ready),
    .lane_req_valid (mutant_valid), .lane_req_ready (lane_req_ready), .lane_req_host (mutant_host),
    .lane_req_class (mutant_class), .lane_req_tag (mutant_tag), .lane_req_dev (mutant_dev), .lane_req_dla (mutant_dla)
  );

  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (real_ready == mutant_ready);
      assert (real_valid == mutant_valid);
      for (int l = 0; l < LANES; l++) begin
        if (real_valid[l]) begin
          assert (real_host[l] == mutant_host[l]);
          assert (real_class[l] == mutant_class[l]);
          assert (real_tag[l] == mutant_tag[l]);
          assert (real_dev[l] == mutant_dev[l]);
          assert (real_dla[l] == mutant_dla[l]);
        end
      end
    end
  end
endmodule
