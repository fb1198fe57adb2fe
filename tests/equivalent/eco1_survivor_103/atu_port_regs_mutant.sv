// ============================================================================
// atu_port_regs_mutant.sv : ECO 1 registers with mutant 103 applied
// ============================================================================

module atu_port_regs_mutant
  import atu_pkg::*;
#(
  parameter int DECODERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring node, core side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,
  output logic [1:0]  reg_status,

  // Decoders
  output logic [3:0]  decoder_select,
  output logic        stage_write,
  output logic [1:0]  stage_field,
  output logic [23:0] stage_data,
  output logic        commit,
  output logic        uncommit,
  output logic        lock,
  input  logic [23:0] select_base,
  input  logic [23:0] select_size,
  input  logic [2:0]  select_gran,
  input  logic [2:0]  select_ways,
  input  logic [9:0]  select_table_base,
  input  logic        select_committed,
  input  logic        select_locked,

  // Reverse-map windows
  output logic [3:0]  window_select,
  output logic        window_write,
  output logic [1:0]  window_field,
  output logic [39:0] window_data,
  input  logic [9:0]  select_device,
  input  logic [39:0] select_dev_base,
  input  logic [13:0] select_route,

  // Segment table, stage-5 slot
  output logic        table_access,
  output logic        table_write,
  output logic [9:0]  table_index,
  output logic [63:0] table_wdata,
  input  logic [63:0] table_rdata,

  // Counter events
  input  logic        event_corrected,
  input  logic        event_uncorrectable,
  input  logic        event_completion,
  input  logic        event_local,
  input  logic        event_retry
);

  // The ring node holds reg_write, reg_addr and reg_wdata from reg_req to
  // reg_ack, so they are used here without a copy. Register accesses end
  // two cycles after reg_req, table writes three and table reads four.

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic        in_decoders;
  logic        in_windows;
  logic        in_counters;
  logic        in_table;
  logic        raw_write;
  logic        bad_address;
  logic        refused;
  logic        pending;
  logic        perform;
  logic        slot_q;
  logic        capture_q;
  logic [63:0] read_value;
  logic [63:0] codeword;

  assign in_decoders = (reg_addr[15:8] == 8'h00) & ({1'b0, reg_addr[7:4]} < 5'(DECODERS))
                     & (reg_addr[3:0] <= 4'd4);
  assign in_windows  = (reg_addr[15:8] == 8'h01) & (reg_addr[7:6] == 2'b00) & (reg_addr[1:0] != 2'd3);
  assign in_counters = (reg_addr[15:8] == 8'h02) & (reg_addr[7:0] <= 8'd4);
  assign in_table    = (reg_addr[15:10] == 6'b000001) | (reg_addr[15:10] == 6'b000010);
  assign raw_write   = reg_addr[11];
  assign bad_address = ~(in_decoders | in_windows | in_counters | in_table);

  // A commit with staging gran 7, a lock without commit, any write to a
  // locked decoder and any counter write are refused.
  assign refused = reg_write
                 & ((in_decoders & (reg_addr[3:0] == 4'd4) & reg_wdata[0] & (select_gran == 3'd7))
                    | (in_decoders & (reg_addr[3:0] == 4'd4) & reg_wdata[1] & ~reg_wdata[0])
                    | (in_decoders & select_locked)
                    | in_counters);

  assign perform = pending & ~bad_address & ~refused;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  assign decoder_select = reg_addr[7:4];
  assign stage_field    = reg_addr[1:0];
  assign stage_data     = reg_wdata[23:0];
  assign stage_write    = perform & reg_write & in_decoders & ~reg_addr[2];
  assign commit         = perform & reg_write & in_decoders & reg_addr[2] & reg_wdata[0];
  assign uncommit       = perform & reg_write & in_decoders & reg_addr[2] & ~reg_wdata[0];
  assign lock           = perform & reg_write & in_decoders & reg_addr[2] & reg_wdata[1];

  assign window_select  = reg_addr[5:2];
  assign window_field   = reg_addr[1:0];
  assign window_data    = reg_wdata[39:0];
  assign window_write   = perform & reg_write & in_windows;

  // ---------------------------------------------------------------------------
  // Segment table
  // ---------------------------------------------------------------------------

  atu_secded_enc u_encode (
    .data (reg_wdata[56:0]),
    .code (codeword)
  );

  // The check bits are registered in the cycle before the slot, which keeps
  // the encoder off the path to the SRAM inputs.
  logic [63:57] check_q;

  always_ff @(posedge clk) begin
    if (pending) begin
      check_q <= raw_write ? reg_wdata[63:57] : codeword[63:57];
    end
  end

  assign table_access = slot_q;
  assign table_write  = reg_write;
  assign table_index  = reg_addr[9:0];
  assign table_wdata  = {check_q, codeword[56:0]};

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [4:0]  events;
  logic [31:0] count_corrected;
  logic [31:0] count_uncorrectable;
  logic [31:0] count_completion;
  logic [31:0] count_local;
  logic [31:0] count_retry;

  // Events are registered first, so the increments start a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events              <= '0;
      count_corrected     <= '0;
      count_uncorrectable <= '0;
      count_completion    <= '0;
      count_local         <= '0;
      count_retry         <= '0;
    end else begin
      events              <= {event_retry, event_local, event_completion, event_uncorrectable, event_corrected};
      count_corrected     <= count_corrected + 32'(events[0]);
      count_uncorrectable <= count_uncorrectable + 32'(events[1]);
      count_completion    <= count_completion + 32'(events[2]);
      count_local         <= count_local + 32'(events[3]);
      count_retry         <= count_retry + 32'(events[4]);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (in_decoders) begin
      case (reg_addr[2:0])
        3'd0:    read_value[23:0] = select_base;
        3'd1:    read_value[23:0] = select_size;
        3'd2:    read_value[5:0]  = {select_gran, select_ways};
        3'd3:    read_value[9:0]  = select_table_base;
        default: read_value[1:0]  = {select_locked, select_committed};
      endcase
    end else if (in_windows) begin
      case (reg_addr[1:0])
        2'd0:    read_value[9:0]  = select_device;
        2'd1:    read_value[39:0] = select_dev_base;
        default: read_value[13:0] = select_route;
      endcase
    end else if (in_counters) begin
      case (reg_addr[2:0])
        3'd0:    read_value[31:0] = count_corrected;
        3'd1:    read_value[31:0] = count_uncorrectable;
        3'd2:    read_value[31:0] = count_completion;
        3'd3:    read_value[31:0] = count_local;
        default: read_value[31:0] = count_retry;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      slot_q    <= 1'b0;
      capture_q <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      pending   <= reg_req;
      slot_q    <= perform & in_table;
      capture_q <= slot_q & ~reg_write;
      reg_ack   <= (pending & ~(perform & in_table)) | (slot_q & reg_write) | capture_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!pending) begin
      reg_status <= bad_address ? RING_BAD_ADDRESS : (refused ? RING_REFUSED : RING_OK);
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      reg_rdata  <= read_value;
    end else if (capture_q) begin
      reg_rdata  <= table_rdata;
    end
  end

endmodule
