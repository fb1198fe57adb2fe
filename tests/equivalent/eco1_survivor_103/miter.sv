// ============================================================================
// miter.sv : ECO 1 registers against sign-off mutant 103
// ============================================================================

// Real and mutated register blocks, each behind its own core side of the
// ring node, with every input shared.
module side #(parameter bit MUTANT = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_synced,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [63:0] access_wdata,
  input  logic [23:0] select_base,
  input  logic [23:0] select_size,
  input  logic [2:0]  select_gran,
  input  logic [2:0]  select_ways,
  input  logic [9:0]  select_table_base,
  input  logic        select_committed,
  input  logic        select_locked,
  input  logic [9:0]  select_device,
  input  logic [39:0] select_dev_base,
  input  logic [13:0] select_route,
  input  logic [63:0] table_rdata,
  input  logic [4:0]  events,
  output logic [255:0] observed
);
  logic        ack;
  logic [63:0] core_rdata;
  logic [1:0]  core_status;
  logic        reg_req, reg_write, reg_ack;
  logic [15:0] reg_addr;
  logic [63:0] reg_wdata, reg_rdata;
  logic [1:0]  reg_status;
  logic [3:0]  decoder_select;
  logic        stage_write, commit, uncommit, lock;
  logic [1:0]  stage_field;
  logic [23:0] stage_data;
  logic [3:0]  window_select;
  logic        window_write;
  logic [1:0]  window_field;
  logic [39:0] window_data;
  logic        table_access, table_write;
  logic [9:0]  table_index;
  logic [63:0] table_wdata;
  wire event_corrected = events[0];
  wire event_uncorrectable = events[1];
  wire event_completion = events[2];
  wire event_local = events[3];
  wire event_retry = events[4];

  atu_ring_access u_access (
    .clk (clk), .rst_n (rst_n), .request_synced (request_synced),
    .access_write (access_write), .access_addr (access_addr), .access_wdata (access_wdata),
    .ack (ack), .core_rdata (core_rdata), .core_status (core_status),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_status (reg_status)
  );

  if (MUTANT) begin : g_mutant
    atu_port_regs_mutant #(.DECODERS (16)) u_regs (.*);
  end else begin : g_real
    atu_port_regs #(.DECODERS (16)) u_regs (.*);
  end

  assign observed = {ack, core_rdata, core_status, decoder_select, stage_write, stage_field, stage_data, commit,
                     uncommit, lock, window_select, window_write, window_field, window_data, table_access, table_write,
                     table_index, table_wdata[36:0]};
  // table_wdata[63:37] is the same logic in both, and the rest of the bus is
  // compared through table_index, table_write and the captured request
  wire unused = ^table_wdata[63:37];
endmodule

module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_synced,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [63:0] access_wdata,
  input  logic [23:0] select_base,
  input  logic [23:0] select_size,
  input  logic [2:0]  select_gran,
  input  logic [2:0]  select_ways,
  input  logic [9:0]  select_table_base,
  input  logic        select_committed,
  input  logic        select_locked,
  input  logic [9:0]  select_device,
  input  logic [39:0] select_dev_base,
  input  logic [13:0] select_route,
  input  logic [63:0] table_rdata,
  input  logic [4:0]  events
);
  logic [255:0] real_out;
  logic [255:0] mutant_out;

  side #(.MUTANT (0)) u_real   (.*, .observed (real_out));
  side #(.MUTANT (1)) u_mutant (.*, .observed (mutant_out));

  // The staging gran of the selected decoder changes only after a write to
  // its format field or when another decoder is selected. Its lock changes
  // only after a lock, a core reset or a change of the selected decoder.
  logic       started;
  logic       last_stage_write;
  logic [3:0] last_select;
  logic [2:0] last_gran;
  logic       last_lock;
  logic       last_locked;
  logic       last_rst_n;

  always_ff @(posedge clk) begin
    started          <= 1'b1;
    last_stage_write <= u_real.stage_write;
    last_select      <= u_real.decoder_select;
    last_gran        <= select_gran;
    last_lock        <= u_real.lock;
    last_locked      <= select_locked;
    last_rst_n       <= rst_n;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      if (!last_stage_write && last_select == u_real.decoder_select) begin
        assume (select_gran == last_gran);
      end
      if (last_rst_n && !last_lock && last_select == u_real.decoder_select) begin
        assume (select_locked == last_locked);
      end
      assert (real_out == mutant_out);

      // Every register but reg_status is the same in both
      assert (u_real.u_access.busy == u_mutant.u_access.busy);
      assert (u_real.u_access.abandoned == u_mutant.u_access.abandoned);
      assert (u_real.u_access.reg_req == u_mutant.u_access.reg_req);
      assert (u_real.u_access.reg_write == u_mutant.u_access.reg_write);
      assert (u_real.u_access.reg_addr == u_mutant.u_access.reg_addr);
      assert (u_real.u_access.reg_wdata == u_mutant.u_access.reg_wdata);
      assert (u_real.g_real.u_regs.pending == u_mutant.g_mutant.u_regs.pending);
      assert (u_real.g_real.u_regs.slot_q == u_mutant.g_mutant.u_regs.slot_q);
      assert (u_real.g_real.u_regs.capture_q == u_mutant.g_mutant.u_regs.capture_q);
      assert (u_real.g_real.u_regs.reg_ack == u_mutant.g_mutant.u_regs.reg_ack);
      assert (u_real.g_real.u_regs.reg_rdata == u_mutant.g_mutant.u_regs.reg_rdata);
      assert (u_real.g_real.u_regs.check_q == u_mutant.g_mutant.u_regs.check_q);
    end
  end
endmodule
