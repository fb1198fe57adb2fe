// ============================================================================
// atu_sf_collect.sv : BIRsp input registers and lane decode
// ============================================================================

module atu_sf_collect
  import atu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Partitions
  input  logic [HOSTS-1:0]              sf_rsp_valid,
  input  logic [HOSTS-1:0][14:0]        sf_rsp_msg,

  // Lanes, fields shared by all four
  output logic [LANES-1:0][HOSTS-1:0]   lane_rsp_valid,
  output logic [HOSTS-1:0][1:0]         lane_rsp_state,
  output logic [HOSTS-1:0][2:0]         lane_rsp_entry,
  output logic [HOSTS-1:0][7:0]         lane_rsp_check
);

  logic [HOSTS-1:0]       valid;
  logic [HOSTS-1:0][14:0] msg;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  for (genvar h = 0; h < HOSTS; h++) begin : g_host
    logic        valid_q;
    logic [14:0] msg_q;
    logic        msg_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= sf_rsp_valid[h];
      end
    end

    atu_clock_gate u_msg_gate (
      .clk     (clk),
      .enable  (sf_rsp_valid[h]),
      .scan_en (scan_en),
      .gclk    (msg_clk)
    );

    always_ff @(posedge msg_clk) begin
      msg_q <= sf_rsp_msg[h];
    end

    assign valid[h]          = valid_q;
    assign msg[h]            = msg_q;
    assign lane_rsp_state[h] = msg_q[1:0];
    assign lane_rsp_entry[h] = msg_q[4:2];
    assign lane_rsp_check[h] = msg_q[14:7];
  end

  // ---------------------------------------------------------------------------
  // Lane decode
  // ---------------------------------------------------------------------------

  // Entry bits [6:5] name the lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar h = 0; h < HOSTS; h++) begin : g_host
      assign lane_rsp_valid[l][h] = valid[h] & (msg[h][6:5] == 2'(l));
    end
  end

endmodule
