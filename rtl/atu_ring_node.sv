// ============================================================================
// atu_ring_node.sv : register ring node with core-domain handshake
// ============================================================================

module atu_ring_node (
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [63:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [63:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  logic        request;
  logic        request_synced;
  logic        access_write;
  logic [15:0] access_addr;
  logic [63:0] access_wdata;
  logic        ack;
  logic        ack_synced;
  logic        core_running;
  logic [63:0] core_rdata;
  logic [1:0]  core_status;

  // ---------------------------------------------------------------------------
  // Ring domain
  // ---------------------------------------------------------------------------

  atu_ring_link u_link (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ack_synced   (ack_synced),
    .core_running (core_running),
    .core_rdata   (core_rdata),
    .core_status  (core_status)
  );

  atu_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_synced)
  );

  atu_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  atu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  atu_ring_access u_access (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_synced (request_synced),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .ack            (ack),
    .core_rdata     (core_rdata),
    .core_status    (core_status),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

endmodule
