// ============================================================================
// atu_sf.sv : back-invalidate snoop filter
// ============================================================================

module atu_sf
  import atu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Shared requests
  input  logic [HOSTS-1:0]              sf_req_valid,
  input  logic [HOSTS-1:0][63:0]        sf_req_msg,
  output logic [HOSTS-1:0]              sf_req_ready,

  // Answers
  output logic [HOSTS-1:0][LANES-1:0]   sf_gnt_valid,
  output logic [HOSTS-1:0][4*LANES-1:0] sf_gnt_tag,
  output logic [HOSTS-1:0][LANES-1:0]   sf_gnt_retry,

  // Snoops
  output logic [HOSTS-1:0]              sf_snp_valid,
  output logic [HOSTS-1:0][69:0]        sf_snp_msg,
  input  logic [HOSTS-1:0]              sf_snp_ready,

  // Snoop responses
  input  logic [HOSTS-1:0]              sf_rsp_valid,
  input  logic [HOSTS-1:0][14:0]        sf_rsp_msg,

  // Registers
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [63:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [63:0]                   reg_rdata,
  output logic [1:0]                    reg_status
);

  localparam int WAYS = 4;

  // Initialization
  logic                               init_active;
  logic [6:0]                         init_row;
  logic                               init_done;

  // Requests and answers
  logic [LANES-1:0]                   req_valid;
  logic [LANES-1:0]                   req_ready;
  logic [LANES-1:0][1:0]              req_host;
  logic [LANES-1:0][1:0]              req_class;
  logic [LANES-1:0][3:0]              req_tag;
  logic [LANES-1:0][8:0]              req_dev;
  logic [LANES-1:0][45:0]             req_dla;
  logic [LANES-1:0]                   ans_valid;
  logic [LANES-1:0][1:0]              ans_host;
  logic [LANES-1:0][3:0]              ans_tag;
  logic [LANES-1:0]                   ans_retry;

  // Snoops and responses
  logic [LANES-1:0][HOSTS-1:0]        snp_hosts;
  logic [LANES-1:0][1:0]              snp_type;
  logic [LANES-1:0][2:0]              snp_entry;
  logic [LANES-1:0][7:0]              snp_check;
  logic [LANES-1:0][8:0]              snp_dev;
  logic [LANES-1:0][45:0]             snp_dla;
  logic [LANES-1:0][HOSTS-1:0]        snp_accept;
  logic [HOSTS-1:0][LANES-1:0]        sender_request;
  logic [HOSTS-1:0][LANES-1:0]        sender_accept;
  logic [LANES-1:0][HOSTS-1:0]        rsp_valid;
  logic [HOSTS-1:0][1:0]              rsp_state;
  logic [HOSTS-1:0][2:0]              rsp_entry;
  logic [HOSTS-1:0][7:0]              rsp_check;

  // SRAM ports of the lanes
  logic [LANES-1:0]                   ram_ren;
  logic [LANES-1:0][6:0]              ram_raddr;
  logic [LANES-1:0][WAYS-1:0][63:0]   ram_rdata;
  logic [LANES-1:0][WAYS-1:0]         ram_wen;
  logic [LANES-1:0][6:0]              ram_waddr;
  logic [LANES-1:0][WAYS-1:0][63:0]   ram_wdata;

  // Events and injection
  logic [LANES-1:0][2:0]              cnt_corrected;
  logic [LANES-1:0][2:0]              cnt_uncorrectable;
  logic [LANES-1:0][2:0]              cnt_dropped;
  logic [63:0]                        inject_mask;
  logic [LANES-1:0]                   inject_arm;
  logic [LANES-1:0]                   lane_inject;

  // ---------------------------------------------------------------------------
  // Initialization sweep
  // ---------------------------------------------------------------------------

  atu_sf_init u_init (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_active (init_active),
    .init_row    (init_row),
    .init_done   (init_done)
  );

  // ---------------------------------------------------------------------------
  // Request arbitration and answers
  // ---------------------------------------------------------------------------

  atu_sf_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .sf_req_valid   (sf_req_valid),
    .sf_req_msg     (sf_req_msg),
    .sf_req_ready   (sf_req_ready),
    .lane_req_valid (req_valid),
    .lane_req_ready (req_ready),
    .lane_req_host  (req_host),
    .lane_req_class (req_class),
    .lane_req_tag   (req_tag),
    .lane_req_dev   (req_dev),
    .lane_req_dla   (req_dla)
  );

  atu_sf_answer u_answer (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_ans_valid (ans_valid),
    .lane_ans_host  (ans_host),
    .lane_ans_tag   (ans_tag),
    .lane_ans_retry (ans_retry),
    .sf_gnt_valid   (sf_gnt_valid),
    .sf_gnt_tag     (sf_gnt_tag),
    .sf_gnt_retry   (sf_gnt_retry)
  );

  // ---------------------------------------------------------------------------
  // Lanes and their SRAMs
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [63:0] inject_pattern;

    atu_sf_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .req_valid         (req_valid[l]),
      .req_ready         (req_ready[l]),
      .req_host          (req_host[l]),
      .req_class         (req_class[l]),
      .req_tag           (req_tag[l]),
      .req_dev           (req_dev[l]),
      .req_dla           (req_dla[l]),
      .ans_valid         (ans_valid[l]),
      .ans_host          (ans_host[l]),
      .ans_tag           (ans_tag[l]),
      .ans_retry         (ans_retry[l]),
      .snp_hosts         (snp_hosts[l]),
      .snp_type          (snp_type[l]),
      .snp_entry         (snp_entry[l]),
      .snp_check         (snp_check[l]),
      .snp_dev           (snp_dev[l]),
      .snp_dla           (snp_dla[l]),
      .snp_accept        (snp_accept[l]),
      .rsp_valid         (rsp_valid[l]),
      .rsp_state         (rsp_state),
      .rsp_entry         (rsp_entry),
      .rsp_check         (rsp_check),
      .ram_ren           (ram_ren[l]),
      .ram_raddr         (ram_raddr[l]),
      .ram_rdata         (ram_rdata[l]),
      .ram_wen           (ram_wen[l]),
      .ram_waddr         (ram_waddr[l]),
      .ram_wdata         (ram_wdata[l]),
      .cnt_corrected     (cnt_corrected[l]),
      .cnt_uncorrectable (cnt_uncorrectable[l]),
      .cnt_dropped       (cnt_dropped[l])
    );

    // The sweep owns the write ports for its 128 cycles. An armed injection
    // flips the mask bits of every way that the lane writes in one cycle.
    assign inject_pattern = inject_mask & {64{inject_arm[l]}};
    assign lane_inject[l] = inject_arm[l] & (|ram_wen[l]) & ~init_active;

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      atu_sf_ram u_ram (
        .clk   (clk),
        .ren   (ram_ren[l]),
        .raddr (ram_raddr[l]),
        .rdata (ram_rdata[l][w]),
        .wen   (init_active | ram_wen[l][w]),
        .waddr (init_active ? init_row : ram_waddr[l]),
        .wdata (init_active ? 64'd0 : ram_wdata[l][w] ^ inject_pattern)
      );
    end
  end

  // ---------------------------------------------------------------------------
  // BISnp senders
  // ---------------------------------------------------------------------------

  for (genvar h = 0; h < HOSTS; h++) begin : g_sender
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign sender_request[h][l] = snp_hosts[l][h];
      assign snp_accept[l][h]     = sender_accept[h][l];
    end

    atu_sf_sender u_sender (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .lane_request (sender_request[h]),
      .lane_type    (snp_type),
      .lane_entry   (snp_entry),
      .lane_check   (snp_check),
      .lane_dev     (snp_dev),
      .lane_dla     (snp_dla),
      .lane_accept  (sender_accept[h]),
      .sf_snp_valid (sf_snp_valid[h]),
      .sf_snp_msg   (sf_snp_msg[h]),
      .sf_snp_ready (sf_snp_ready[h])
    );
  end

  // ---------------------------------------------------------------------------
  // BIRsp collection
  // ---------------------------------------------------------------------------

  atu_sf_collect u_collect (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sf_rsp_valid   (sf_rsp_valid),
    .sf_rsp_msg     (sf_rsp_msg),
    .lane_rsp_valid (rsp_valid),
    .lane_rsp_state (rsp_state),
    .lane_rsp_entry (rsp_entry),
    .lane_rsp_check (rsp_check)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  atu_sf_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_status         (reg_status),
    .init_done          (init_done),
    .lane_corrected     (cnt_corrected),
    .lane_uncorrectable (cnt_uncorrectable),
    .lane_dropped       (cnt_dropped),
    .lane_retry         (ans_valid & ans_retry),
    .inject_mask        (inject_mask),
    .inject_arm         (inject_arm),
    .inject_hit         (|lane_inject)
  );

endmodule
