// ============================================================================
// atu_port.sv : host port translation partition
// ============================================================================

module atu_port #(
  parameter int DECODERS = 16
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // Host request
  input  logic         req_valid,
  input  logic [127:0] req_hdr,
  output logic         req_ready,

  // Error completion
  output logic         cpl_valid,
  output logic [63:0]  cpl_hdr,
  input  logic         cpl_ready,

  // Back-invalidate snoop
  output logic         bisnp_valid,
  output logic [63:0]  bisnp_msg,
  input  logic         bisnp_ready,

  // Back-invalidate response
  input  logic         birsp_valid,
  input  logic [31:0]  birsp_msg,
  output logic         birsp_ready,

  // Crossbar
  output logic         xbar_valid,
  output logic [127:0] xbar_hdr,
  input  logic         xbar_ready,

  // Snoop filter
  output logic         sf_req_valid,
  output logic [63:0]  sf_req_msg,
  input  logic         sf_req_ready,
  input  logic [3:0]   sf_gnt_valid,
  input  logic [15:0]  sf_gnt_tag,
  input  logic [3:0]   sf_gnt_retry,
  input  logic         sf_snp_valid,
  input  logic [69:0]  sf_snp_msg,
  output logic         sf_snp_ready,
  output logic         sf_rsp_valid,
  output logic [14:0]  sf_rsp_msg,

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

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_sync_rst_n;

  atu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  atu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_sync_rst_n)
  );

  // The flow stitches the scan chains.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [63:0] reg_wdata;
  logic        reg_ack;
  logic [63:0] reg_rdata;
  logic [1:0]  reg_status;

  atu_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_sync_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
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

  logic [3:0]  decoder_select;
  logic        stage_write;
  logic [1:0]  stage_field;
  logic [23:0] stage_data;
  logic        commit;
  logic        uncommit;
  logic [23:0] select_base;
  logic [23:0] select_size;
  logic [2:0]  select_gran;
  logic [2:0]  select_ways;
  logic [9:0]  select_table_base;
  logic        select_committed;

  logic [3:0]  window_select;
  logic        window_write;
  logic [1:0]  window_field;
  logic [39:0] window_data;
  logic [9:0]  select_device;
  logic [39:0] select_dev_base;
  logic [13:0] select_route;

  logic        table_access;
  logic        table_write;
  logic [9:0]  table_index;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;

  logic event_corrected;
  logic event_uncorrectable;
  logic event_completion;
  logic event_local;
  logic event_retry;

  atu_port_regs #(
    .DECODERS (DECODERS)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_status          (reg_status),
    .decoder_select      (decoder_select),
    .stage_write         (stage_write),
    .stage_field         (stage_field),
    .stage_data          (stage_data),
    .commit              (commit),
    .uncommit            (uncommit),
    .select_base         (select_base),
    .select_size         (select_size),
    .select_gran         (select_gran),
    .select_ways         (select_ways),
    .select_table_base   (select_table_base),
    .select_committed    (select_committed),
    .window_select       (window_select),
    .window_write        (window_write),
    .window_field        (window_field),
    .window_data         (window_data),
    .select_device       (select_device),
    .select_dev_base     (select_dev_base),
    .select_route        (select_route),
    .table_access        (table_access),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .table_rdata         (table_rdata),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_completion    (event_completion),
    .event_local         (event_local),
    .event_retry         (event_retry)
  );

  // ---------------------------------------------------------------------------
  // Decoders
  // ---------------------------------------------------------------------------

  logic [23:0] decode_hpa;
  logic        decode_hit;
  logic        decode_by_three;
  logic [2:0]  decode_k;
  logic [2:0]  decode_gran;
  logic [9:0]  decode_keep;
  logic [9:0]  decode_table_base;
  logic [1:0]  decode_base_residue;
  logic [9:0]  decode_offset;

  logic [3:0]  lookup_decoder;
  logic [23:0] lookup_base;
  logic [2:0]  lookup_ways;
  logic [2:0]  lookup_gran;

  atu_decoder_bank #(
    .DECODERS (DECODERS)
  ) u_decoders (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .select              (decoder_select),
    .stage_write         (stage_write),
    .stage_field         (stage_field),
    .stage_data          (stage_data),
    .commit              (commit),
    .uncommit            (uncommit),
    .select_base         (select_base),
    .select_size         (select_size),
    .select_gran         (select_gran),
    .select_ways         (select_ways),
    .select_table_base   (select_table_base),
    .select_committed    (select_committed),
    .decode_hpa          (decode_hpa),
    .decode_hit          (decode_hit),
    .decode_by_three     (decode_by_three),
    .decode_k            (decode_k),
    .decode_gran         (decode_gran),
    .decode_keep         (decode_keep),
    .decode_table_base   (decode_table_base),
    .decode_base_residue (decode_base_residue),
    .decode_offset       (decode_offset),
    .lookup_decoder      (lookup_decoder),
    .lookup_base         (lookup_base),
    .lookup_ways         (lookup_ways),
    .lookup_gran         (lookup_gran)
  );

  // ---------------------------------------------------------------------------
  // Translation pipeline
  // ---------------------------------------------------------------------------

  logic         req_ready_q;
  logic         cpl_valid_q;
  logic         private_valid;
  logic [127:0] private_hdr;
  logic [1:0]   output_count;
  logic         output_push;
  logic         park_valid;
  logic [127:0] park_hdr;
  logic [3:0]   shared_free;
  logic         shared_aged_next;

  atu_header_pipeline u_pipeline (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid),
    .req_hdr             (req_hdr),
    .req_ready           (req_ready_q),
    .cpl_valid           (cpl_valid_q),
    .cpl_hdr             (cpl_hdr),
    .cpl_ready           (cpl_ready),
    .decode_hpa          (decode_hpa),
    .decode_hit          (decode_hit),
    .decode_by_three     (decode_by_three),
    .decode_k            (decode_k),
    .decode_gran         (decode_gran),
    .decode_keep         (decode_keep),
    .decode_table_base   (decode_table_base),
    .decode_base_residue (decode_base_residue),
    .decode_offset       (decode_offset),
    .table_access        (table_access),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .table_rdata         (table_rdata),
    .private_valid       (private_valid),
    .private_hdr         (private_hdr),
    .output_count        (output_count),
    .output_push         (output_push),
    .park_valid          (park_valid),
    .park_hdr            (park_hdr),
    .shared_free         (shared_free),
    .shared_aged_next    (shared_aged_next),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_completion    (event_completion),
    .event_retry         (event_retry)
  );

  // ---------------------------------------------------------------------------
  // Shared buffer and output merge
  // ---------------------------------------------------------------------------

  logic         sf_req_valid_q;
  logic         granted_valid;
  logic [127:0] granted_hdr;
  logic         granted_pop;
  logic         xbar_valid_q;

  atu_shared_buffer u_shared (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .park_valid        (park_valid),
    .park_hdr          (park_hdr),
    .free_count        (shared_free),
    .granted_valid     (granted_valid),
    .granted_hdr       (granted_hdr),
    .granted_aged_next (shared_aged_next),
    .granted_pop       (granted_pop),
    .sf_req_valid      (sf_req_valid_q),
    .sf_req_msg        (sf_req_msg),
    .sf_req_ready      (sf_req_ready),
    .sf_gnt_valid      (sf_gnt_valid),
    .sf_gnt_tag        (sf_gnt_tag),
    .sf_gnt_retry      (sf_gnt_retry)
  );

  atu_output_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .private_valid (private_valid),
    .private_hdr   (private_hdr),
    .granted_valid (granted_valid),
    .granted_hdr   (granted_hdr),
    .granted_pop   (granted_pop),
    .output_count  (output_count),
    .output_push   (output_push),
    .xbar_valid    (xbar_valid_q),
    .xbar_hdr      (xbar_hdr),
    .xbar_ready    (xbar_ready)
  );

  // ---------------------------------------------------------------------------
  // Snoop relay
  // ---------------------------------------------------------------------------

  logic sf_snp_ready_q;
  logic bisnp_valid_q;
  logic birsp_ready_q;
  logic sf_rsp_valid_q;

  atu_snoop_relay u_snoop (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .window_select   (window_select),
    .window_write    (window_write),
    .window_field    (window_field),
    .window_data     (window_data),
    .select_device   (select_device),
    .select_dev_base (select_dev_base),
    .select_route    (select_route),
    .lookup_decoder  (lookup_decoder),
    .lookup_base     (lookup_base),
    .lookup_ways     (lookup_ways),
    .lookup_gran     (lookup_gran),
    .sf_snp_valid    (sf_snp_valid),
    .sf_snp_msg      (sf_snp_msg),
    .sf_snp_ready    (sf_snp_ready_q),
    .bisnp_valid     (bisnp_valid_q),
    .bisnp_msg       (bisnp_msg),
    .bisnp_ready     (bisnp_ready),
    .birsp_valid     (birsp_valid),
    .birsp_msg       (birsp_msg),
    .birsp_ready     (birsp_ready_q),
    .sf_rsp_valid    (sf_rsp_valid_q),
    .sf_rsp_msg      (sf_rsp_msg),
    .event_local     (event_local)
  );

  // ---------------------------------------------------------------------------
  // Handshakes during a core reset
  // ---------------------------------------------------------------------------

  // The synchronized reset asserts at once, so while the core domain is in
  // reset no ready or valid leaves high, even before the first clock edge.
  assign req_ready    = req_ready_q & core_rst_n;
  assign birsp_ready  = birsp_ready_q & core_rst_n;
  assign sf_snp_ready = sf_snp_ready_q & core_rst_n;
  assign cpl_valid    = cpl_valid_q & core_rst_n;
  assign bisnp_valid  = bisnp_valid_q & core_rst_n;
  assign xbar_valid   = xbar_valid_q & core_rst_n;
  assign sf_req_valid = sf_req_valid_q & core_rst_n;
  assign sf_rsp_valid = sf_rsp_valid_q & core_rst_n;

endmodule
