// ============================================================================
// atu_ring_access_mutant.sv : sign-off mutant 2 of atu_ring_access.sv
// Copy of rtl/atu_ring_access.sv in which the reset condition of
// 'abandoned' is stuck true, so the flag keeps its reset value 0.
// ============================================================================

module atu_ring_access_mutant (
  input  logic        clk,
  input  logic        rst_n,

  // Ring domain, synchronized
  input  logic        request_synced,

  // Ring domain, held while its request is high
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [63:0] access_wdata,

  // Answer, held while ack is high
  output logic        ack,
  output logic [63:0] core_rdata,
  output logic [1:0]  core_status,

  // Register block
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [63:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [63:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  logic busy;
  logic abandoned;
  logic start;

  assign start = request_synced & ~busy & ~ack;

  // Access
  // A request that falls during the access was ended by a ring reset. The
  // access still runs to its reg_ack but gives no acknowledge, and a new
  // request raised meanwhile starts from idle.
  // The mutation: the reset branch is always taken for this flag.
  always_ff @(posedge clk) abandoned <= 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      ack       <= 1'b0;
      reg_req   <= 1'b0;
    end else begin
      reg_req <= start;
      if (start) begin
        busy      <= 1'b1;
      end else if (busy && reg_ack) begin
        busy <= 1'b0;
        ack  <= request_synced & ~abandoned;
      end else if (busy && !request_synced) begin
      end else if (ack && !request_synced) begin
        ack <= 1'b0;
      end
    end
  end

  // Captured request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else if (start) begin
      reg_write <= access_write;
      reg_addr  <= access_addr;
      reg_wdata <= access_wdata;
    end
  end

  // Held answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rdata  <= '0;
      core_status <= 2'd0;
    end else if (busy && reg_ack) begin
      core_rdata  <= reg_rdata;
      core_status <= reg_status;
    end
  end

endmodule
