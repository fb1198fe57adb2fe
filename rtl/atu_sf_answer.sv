// ============================================================================
// atu_sf_answer.sv : filter answer registers toward the partitions
// ============================================================================

module atu_sf_answer
  import atu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Lanes
  input  logic [LANES-1:0]              lane_ans_valid,
  input  logic [LANES-1:0][1:0]         lane_ans_host,
  input  logic [LANES-1:0][3:0]         lane_ans_tag,
  input  logic [LANES-1:0]              lane_ans_retry,

  // Partitions
  output logic [HOSTS-1:0][LANES-1:0]   sf_gnt_valid,
  output logic [HOSTS-1:0][4*LANES-1:0] sf_gnt_tag,
  output logic [HOSTS-1:0][LANES-1:0]   sf_gnt_retry
);

  // Each port has its own copy of the answer registers, so that every copy
  // can be placed toward its partition.
  for (genvar p = 0; p < HOSTS; p++) begin : g_port
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic       hit;
      logic       valid_q;
      logic [3:0] tag_q;
      logic       retry_q;

      assign hit = lane_ans_valid[l] & (lane_ans_host[l] == 2'(p));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= hit;
        end
      end

      always_ff @(posedge clk) begin
        if (hit) begin
          tag_q   <= lane_ans_tag[l];
          retry_q <= lane_ans_retry[l];
        end
      end

      assign sf_gnt_valid[p][l]      = valid_q;
      assign sf_gnt_tag[p][4*l +: 4] = tag_q;
      assign sf_gnt_retry[p][l]      = retry_q;
    end
  end

endmodule
