// ============================================================================
// miter.sv : ring access against sign-off mutant 2
// ============================================================================

// Real and mutated core sides of the ring node with every input shared. The
// register block's answer is free. The environment assumption: while an
// access is busy, a ring request that has fallen does not rise again before
// the access ends. At the specification's clocks a new request after a ring
// reset takes at least nine ring cycles (90 core cycles), and the register
// block answers an access within five core cycles, so the assumption holds
// there. The proof says nothing of a core clock much slower than the ring.
module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_synced,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [63:0] access_wdata,
  input  logic        reg_ack,
  input  logic [63:0] reg_rdata,
  input  logic [1:0]  reg_status
);
  logic        real_ack, mutant_ack;
  logic [63:0] real_rdata, mutant_rdata;
  logic [1:0]  real_status, mutant_status;
  logic        real_req, mutant_req, real_write, mutant_write;
  logic [15:0] real_addr, mutant_addr;
  logic [63:0] real_wdata, mutant_wdata;

  atu_ring_access u_real (
    .clk (clk), .rst_n (rst_n), .request_synced (request_synced),
    .access_write (access_write), .access_addr (access_addr), .access_wdata (access_wdata),
    .ack (real_ack), .core_rdata (real_rdata), .core_status (real_status),
    .reg_req (real_req), .reg_write (real_write), .reg_addr (real_addr), .reg_wdata (real_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_status (reg_status)
  );

  atu_ring_access_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .request_synced (request_synced),
    .access_write (access_write), .access_addr (access_addr), .access_wdata (access_wdata),
    .ack (mutant_ack), .core_rdata (mutant_rdata), .core_status (mutant_status),
    .reg_req (mutant_req), .reg_write (mutant_write), .reg_addr (mutant_addr), .reg_wdata (mutant_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_status (reg_status)
  );

  logic started;
  logic last_request;

  always_ff @(posedge clk) begin
    started      <= 1'b1;
    last_request <= request_synced;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
`ifndef NO_ENVIRONMENT
      if (u_real.busy && !last_request) begin
        assume (!request_synced);
      end
`endif
      assert (real_ack == mutant_ack);
      assert (real_rdata == mutant_rdata);
      assert (real_status == mutant_status);
      assert (real_req == mutant_req);
      assert (real_write == mutant_write);
      assert (real_addr == mutant_addr);
      assert (real_wdata == mutant_wdata);
    end
  end
endmodule
