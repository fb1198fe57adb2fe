// ============================================================================
// atu_slice.sv : host address translation slice, top level
// ============================================================================

module atu_slice
  import atu_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // Host port 0
  input  logic         req0_valid,
  input  logic [127:0] req0_hdr,
  output logic         req0_ready,
  output logic         cpl0_valid,
  output logic [63:0]  cpl0_hdr,
  input  logic         cpl0_ready,
  output logic         bisnp0_valid,
  output logic [63:0]  bisnp0_msg,
  input  logic         bisnp0_ready,
  input  logic         birsp0_valid,
  input  logic [31:0]  birsp0_msg,
  output logic         birsp0_ready,
  output logic         xbar0_valid,
  output logic [127:0] xbar0_hdr,
  input  logic         xbar0_ready,

  // Host port 1
  input  logic         req1_valid,
  input  logic [127:0] req1_hdr,
  output logic         req1_ready,
  output logic         cpl1_valid,
  output logic [63:0]  cpl1_hdr,
  input  logic         cpl1_ready,
  output logic         bisnp1_valid,
  output logic [63:0]  bisnp1_msg,
  input  logic         bisnp1_ready,
  input  logic         birsp1_valid,
  input  logic [31:0]  birsp1_msg,
  output logic         birsp1_ready,
  output logic         xbar1_valid,
  output logic [127:0] xbar1_hdr,
  input  logic         xbar1_ready,

  // Host port 2
  input  logic         req2_valid,
  input  logic [127:0] req2_hdr,
  output logic         req2_ready,
  output logic         cpl2_valid,
  output logic [63:0]  cpl2_hdr,
  input  logic         cpl2_ready,
  output logic         bisnp2_valid,
  output logic [63:0]  bisnp2_msg,
  input  logic         bisnp2_ready,
  input  logic         birsp2_valid,
  input  logic [31:0]  birsp2_msg,
  output logic         birsp2_ready,
  output logic         xbar2_valid,
  output logic [127:0] xbar2_hdr,
  input  logic         xbar2_ready,

  // Host port 3
  input  logic         req3_valid,
  input  logic [127:0] req3_hdr,
  output logic         req3_ready,
  output logic         cpl3_valid,
  output logic [63:0]  cpl3_hdr,
  input  logic         cpl3_ready,
  output logic         bisnp3_valid,
  output logic [63:0]  bisnp3_msg,
  input  logic         bisnp3_ready,
  input  logic         birsp3_valid,
  input  logic [31:0]  birsp3_msg,
  output logic         birsp3_ready,
  output logic         xbar3_valid,
  output logic [127:0] xbar3_hdr,
  input  logic         xbar3_ready,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Filter channels, indexed by port
  logic [HOSTS-1:0]              sf_req_valid;
  logic [HOSTS-1:0][63:0]        sf_req_msg;
  logic [HOSTS-1:0]              sf_req_ready;
  logic [HOSTS-1:0][LANES-1:0]   sf_gnt_valid;
  logic [HOSTS-1:0][4*LANES-1:0] sf_gnt_tag;
  logic [HOSTS-1:0][LANES-1:0]   sf_gnt_retry;
  logic [HOSTS-1:0]              sf_snp_valid;
  logic [HOSTS-1:0][69:0]        sf_snp_msg;
  logic [HOSTS-1:0]              sf_snp_ready;
  logic [HOSTS-1:0]              sf_rsp_valid;
  logic [HOSTS-1:0][14:0]        sf_rsp_msg;

  // Ring from the top node through the partitions, west to east
  logic [HOSTS:0]                ring_valid;
  logic [HOSTS:0][15:0]          ring_data;

  // Scan chains through the partitions
  logic [HOSTS:0][7:0]           scan_link;

  // Synchronized resets. The synchronizers in the ring node clear
  // asynchronously from them, every other register synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic                          core_rst_n;
  logic                          ring_domain_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // Top register port
  logic                          reg_req;
  logic                          reg_write;
  logic [15:0]                   reg_addr;
  logic [63:0]                   reg_wdata;
  logic                          reg_ack;
  logic [63:0]                   reg_rdata;
  logic [1:0]                    reg_status;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  // The partitions take the reset pins and synchronize them themselves
  atu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  atu_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Ring node, hop 0
  // ---------------------------------------------------------------------------

  atu_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_domain_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_valid[0]),
    .out_data   (ring_data[0]),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_status (reg_status)
  );

  assign ring_out_valid = ring_valid[HOSTS];
  assign ring_out_data  = ring_data[HOSTS];

  // ---------------------------------------------------------------------------
  // Snoop filter
  // ---------------------------------------------------------------------------

  atu_sf u_sf (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sf_req_valid (sf_req_valid),
    .sf_req_msg   (sf_req_msg),
    .sf_req_ready (sf_req_ready),
    .sf_gnt_valid (sf_gnt_valid),
    .sf_gnt_tag   (sf_gnt_tag),
    .sf_gnt_retry (sf_gnt_retry),
    .sf_snp_valid (sf_snp_valid),
    .sf_snp_msg   (sf_snp_msg),
    .sf_snp_ready (sf_snp_ready),
    .sf_rsp_valid (sf_rsp_valid),
    .sf_rsp_msg   (sf_rsp_msg),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_status   (reg_status)
  );

  // ---------------------------------------------------------------------------
  // Port partitions
  // ---------------------------------------------------------------------------

  // The flow stitches the top's own scan registers between u_port3 and
  // scan_out.
  assign scan_link[0] = scan_in;
  assign scan_out     = scan_link[HOSTS];

  atu_port u_port0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req0_valid),
    .req_hdr        (req0_hdr),
    .req_ready      (req0_ready),
    .cpl_valid      (cpl0_valid),
    .cpl_hdr        (cpl0_hdr),
    .cpl_ready      (cpl0_ready),
    .bisnp_valid    (bisnp0_valid),
    .bisnp_msg      (bisnp0_msg),
    .bisnp_ready    (bisnp0_ready),
    .birsp_valid    (birsp0_valid),
    .birsp_msg      (birsp0_msg),
    .birsp_ready    (birsp0_ready),
    .xbar_valid     (xbar0_valid),
    .xbar_hdr       (xbar0_hdr),
    .xbar_ready     (xbar0_ready),
    .sf_req_valid   (sf_req_valid[0]),
    .sf_req_msg     (sf_req_msg[0]),
    .sf_req_ready   (sf_req_ready[0]),
    .sf_gnt_valid   (sf_gnt_valid[0]),
    .sf_gnt_tag     (sf_gnt_tag[0]),
    .sf_gnt_retry   (sf_gnt_retry[0]),
    .sf_snp_valid   (sf_snp_valid[0]),
    .sf_snp_msg     (sf_snp_msg[0]),
    .sf_snp_ready   (sf_snp_ready[0]),
    .sf_rsp_valid   (sf_rsp_valid[0]),
    .sf_rsp_msg     (sf_rsp_msg[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_link[0]),
    .scan_out       (scan_link[1])
  );

  atu_port u_port1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req1_valid),
    .req_hdr        (req1_hdr),
    .req_ready      (req1_ready),
    .cpl_valid      (cpl1_valid),
    .cpl_hdr        (cpl1_hdr),
    .cpl_ready      (cpl1_ready),
    .bisnp_valid    (bisnp1_valid),
    .bisnp_msg      (bisnp1_msg),
    .bisnp_ready    (bisnp1_ready),
    .birsp_valid    (birsp1_valid),
    .birsp_msg      (birsp1_msg),
    .birsp_ready    (birsp1_ready),
    .xbar_valid     (xbar1_valid),
    .xbar_hdr       (xbar1_hdr),
    .xbar_ready     (xbar1_ready),
    .sf_req_valid   (sf_req_valid[1]),
    .sf_req_msg     (sf_req_msg[1]),
    .sf_req_ready   (sf_req_ready[1]),
    .sf_gnt_valid   (sf_gnt_valid[1]),
    .sf_gnt_tag     (sf_gnt_tag[1]),
    .sf_gnt_retry   (sf_gnt_retry[1]),
    .sf_snp_valid   (sf_snp_valid[1]),
    .sf_snp_msg     (sf_snp_msg[1]),
    .sf_snp_ready   (sf_snp_ready[1]),
    .sf_rsp_valid   (sf_rsp_valid[1]),
    .sf_rsp_msg     (sf_rsp_msg[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_link[1]),
    .scan_out       (scan_link[2])
  );

  atu_port u_port2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req2_valid),
    .req_hdr        (req2_hdr),
    .req_ready      (req2_ready),
    .cpl_valid      (cpl2_valid),
    .cpl_hdr        (cpl2_hdr),
    .cpl_ready      (cpl2_ready),
    .bisnp_valid    (bisnp2_valid),
    .bisnp_msg      (bisnp2_msg),
    .bisnp_ready    (bisnp2_ready),
    .birsp_valid    (birsp2_valid),
    .birsp_msg      (birsp2_msg),
    .birsp_ready    (birsp2_ready),
    .xbar_valid     (xbar2_valid),
    .xbar_hdr       (xbar2_hdr),
    .xbar_ready     (xbar2_ready),
    .sf_req_valid   (sf_req_valid[2]),
    .sf_req_msg     (sf_req_msg[2]),
    .sf_req_ready   (sf_req_ready[2]),
    .sf_gnt_valid   (sf_gnt_valid[2]),
    .sf_gnt_tag     (sf_gnt_tag[2]),
    .sf_gnt_retry   (sf_gnt_retry[2]),
    .sf_snp_valid   (sf_snp_valid[2]),
    .sf_snp_msg     (sf_snp_msg[2]),
    .sf_snp_ready   (sf_snp_ready[2]),
    .sf_rsp_valid   (sf_rsp_valid[2]),
    .sf_rsp_msg     (sf_rsp_msg[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_link[2]),
    .scan_out       (scan_link[3])
  );

  atu_port u_port3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req3_valid),
    .req_hdr        (req3_hdr),
    .req_ready      (req3_ready),
    .cpl_valid      (cpl3_valid),
    .cpl_hdr        (cpl3_hdr),
    .cpl_ready      (cpl3_ready),
    .bisnp_valid    (bisnp3_valid),
    .bisnp_msg      (bisnp3_msg),
    .bisnp_ready    (bisnp3_ready),
    .birsp_valid    (birsp3_valid),
    .birsp_msg      (birsp3_msg),
    .birsp_ready    (birsp3_ready),
    .xbar_valid     (xbar3_valid),
    .xbar_hdr       (xbar3_hdr),
    .xbar_ready     (xbar3_ready),
    .sf_req_valid   (sf_req_valid[3]),
    .sf_req_msg     (sf_req_msg[3]),
    .sf_req_ready   (sf_req_ready[3]),
    .sf_gnt_valid   (sf_gnt_valid[3]),
    .sf_gnt_tag     (sf_gnt_tag[3]),
    .sf_gnt_retry   (sf_gnt_retry[3]),
    .sf_snp_valid   (sf_snp_valid[3]),
    .sf_snp_msg     (sf_snp_msg[3]),
    .sf_snp_ready   (sf_snp_ready[3]),
    .sf_rsp_valid   (sf_rsp_valid[3]),
    .sf_rsp_msg     (sf_rsp_msg[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_link[3]),
    .scan_out       (scan_link[4])
  );

endmodule
