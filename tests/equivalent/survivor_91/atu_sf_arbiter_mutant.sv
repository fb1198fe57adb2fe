// ============================================================================
// atu_sf_arbiter_mutant.sv : request arbiter with mutant 91 applied
// ============================================================================

module atu_sf_arbiter_mutant
  import atu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_done,

  // Partitions
  input  logic [HOSTS-1:0]       sf_req_valid,
  input  logic [HOSTS-1:0][63:0] sf_req_msg,
  output logic [HOSTS-1:0]       sf_req_ready,

  // Lanes
  output logic [LANES-1:0]       lane_req_valid,
  input  logic [LANES-1:0]       lane_req_ready,
  output logic [LANES-1:0][1:0]  lane_req_host,
  output logic [LANES-1:0][1:0]  lane_req_class,
  output logic [LANES-1:0][3:0]  lane_req_tag,
  output logic [LANES-1:0][8:0]  lane_req_dev,
  output logic [LANES-1:0][45:0] lane_req_dla
);

  // Class, tag, dev and dla, below the three zero bits of the message
  localparam int FIELDS = 61;

  logic [HOSTS-1:0]              pop;
  logic [HOSTS-1:0]              head_valid;
  logic [HOSTS-1:0][FIELDS-1:0]  head_fields;
  logic [HOSTS-1:0][1:0]         head_lane;
  logic [LANES-1:0][HOSTS-1:0]   taken;

  // ---------------------------------------------------------------------------
  // Port buffers
  // ---------------------------------------------------------------------------

  // Two entries per port let sf_req_ready come from a register and still take
  // a request in every cycle. Only the head entry is offered to the lanes.
  for (genvar p = 0; p < HOSTS; p++) begin : g_port
    logic              push;
    logic [1:0]        arriving_lane;
    logic              head_valid_q;
    logic              skid_valid_q;
    logic              ready_q;
    logic              head_valid_next;
    logic              skid_valid_next;
    logic              head_load;
    logic              skid_load;
    logic              head_clk;
    logic              skid_clk;
    logic [FIELDS-1:0] head_fields_q;
    logic [FIELDS-1:0] skid_fields_q;
    logic [1:0]        head_lane_q;
    logic [1:0]        skid_lane_q;

    assign push = sf_req_valid[p] & ready_q;

    // Lane 2 x set[8] + set[0], with set = dla[8:0] ^ dev
    assign arriving_lane[1] = sf_req_msg[p][23] ^ sf_req_msg[p][14];
    assign arriving_lane[0] = sf_req_msg[p][15] ^ sf_req_msg[p][6];

    // Occupancy
    assign head_valid_next = push | skid_valid_q | (head_valid_q & ~pop[p]);
    assign skid_valid_next = head_valid_q & ~pop[p] & (skid_valid_q | push);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q <= 1'b0;
        skid_valid_q <= 1'b0;
        ready_q      <= 1'b0;
      end else begin
        head_valid_q <= head_valid_next;
        skid_valid_q <= skid_valid_next;
        ready_q      <= init_done & ~skid_valid_next;
      end
    end

    // Entries
    assign head_load = (pop[p] | ~head_valid_q) & ((skid_valid_q | push) | (p == 2));
    assign skid_load = push & head_valid_q & (~pop[p] | skid_valid_q);

    atu_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (head_load),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    atu_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (skid_load),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge clk) if (head_load) begin
      head_fields_q <= skid_valid_q ? skid_fields_q : sf_req_msg[p][FIELDS-1:0];
      head_lane_q   <= skid_valid_q ? skid_lane_q : arriving_lane;
    end

    always_ff @(posedge clk) if (skid_load) begin
      skid_fields_q <= sf_req_msg[p][FIELDS-1:0];
      skid_lane_q   <= arriving_lane;
    end

    assign sf_req_ready[p] = ready_q;
    assign head_valid[p]   = head_valid_q;
    assign head_fields[p]  = head_fields_q;
    assign head_lane[p]    = head_lane_q;
  end

  // ---------------------------------------------------------------------------
  // Lane arbitration
  // ---------------------------------------------------------------------------

  // Each lane takes the head entry of one port per cycle, round robin among
  // the ports whose head line falls in it.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [HOSTS-1:0] request;
    logic [1:0]       winner;
    logic             take;

    for (genvar p = 0; p < HOSTS; p++) begin : g_request
      assign request[p] = head_valid[p] & (head_lane[p] == 2'(l));
    end

    assign take = lane_req_valid[l] & lane_req_ready[l];

    atu_sf_round_robin u_round_robin (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .advance (take),
      .winner  (winner)
    );

    assign lane_req_valid[l] = |request;
    assign lane_req_host[l]  = winner;
    assign lane_req_class[l] = head_fields[winner][1:0];
    assign lane_req_tag[l]   = head_fields[winner][5:2];
    assign lane_req_dev[l]   = head_fields[winner][14:6];
    assign lane_req_dla[l]   = head_fields[winner][60:15];
    assign taken[l]          = take ? (4'b0001 << winner) : 4'b0000;
  end

  // A port's head entry requests one lane only, so at most one lane takes it
  always_comb begin
    pop = '0;
    for (int l = 0; l < LANES; l++) begin
      pop = pop | taken[l];
    end
  end

endmodule
