// ============================================================================
// atu_header_pipeline.sv : request translation pipeline, stages 1 to 8
// ============================================================================

module atu_header_pipeline
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Host request
  input  logic         req_valid,
  input  logic [127:0] req_hdr,
  output logic         req_ready,

  // Error completion
  output logic         cpl_valid,
  output logic [63:0]  cpl_hdr,
  input  logic         cpl_ready,

  // Range decode, stage 2
  output logic [23:0]  decode_hpa,
  input  logic         decode_hit,
  input  logic         decode_by_three,
  input  logic [2:0]   decode_k,
  input  logic [2:0]   decode_gran,
  input  logic [9:0]   decode_keep,
  input  logic [9:0]   decode_table_base,
  input  logic [1:0]   decode_base_residue,
  input  logic [9:0]   decode_offset,

  // Ring access to the segment table
  input  logic         table_access,
  input  logic         table_write,
  input  logic [9:0]   table_index,
  input  logic [63:0]  table_wdata,
  output logic [63:0]  table_rdata,

  // Private headers to the output merge
  output logic         private_valid,
  output logic [127:0] private_hdr,
  input  logic [1:0]   output_count,
  input  logic         output_push,

  // Shared headers to the shared buffer
  output logic         park_valid,
  output logic [127:0] park_hdr,
  input  logic [3:0]   shared_free,
  input  logic         shared_aged_next,

  // Counter events
  output logic         event_corrected,
  output logic         event_uncorrectable,
  output logic         event_completion,
  output logic         event_retry
);

  // The front (stages 1 to 4) holds for a ring table access and whenever
  // the back will hold in the next cycle. The back (stages 6 to 8) holds on
  // stall_q, a register, whenever the header that stage 8 will hold cannot
  // leave. Stage 5 is the SRAM access and never holds: a header enters it
  // only when the back will move in the next cycle, so stage 6 captures the
  // read data exactly one cycle after the read.

  localparam int REQUEST_WIDTH = 115;

  logic front_advance;
  logic back_advance;
  logic stall_d;
  logic stall_q;

  assign back_advance = ~stall_q;

  // ---------------------------------------------------------------------------
  // Stage 1: input register
  // ---------------------------------------------------------------------------

  logic                     s1_valid;
  logic [REQUEST_WIDTH-1:0] s1_request;
  logic [51:0]              s1_hpa;
  logic [3:0]               s1_op;
  logic [15:0]              s1_tag;
  logic [42:0]              s1_attr;

  // Bits 84 to 72 of the header are ignored and not stored.
  atu_skid_buffer #(
    .WIDTH (REQUEST_WIDTH)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (req_valid),
    .in_data   ({req_hdr[127:85], req_hdr[71:0]}),
    .in_ready  (req_ready),
    .out_valid (s1_valid),
    .out_data  (s1_request),
    .out_ready (front_advance)
  );

  assign s1_hpa  = s1_request[51:0];
  assign s1_op   = s1_request[55:52];
  assign s1_tag  = s1_request[71:56];
  assign s1_attr = s1_request[114:72];

  // ---------------------------------------------------------------------------
  // Stage 2: range decode
  // ---------------------------------------------------------------------------

  logic [1:0] hpa_residue;

  logic        s2_valid;
  logic        s2_bad_opcode;
  logic        s2_miss;
  logic [51:0] s2_hpa;
  logic [3:0]  s2_op;
  logic [15:0] s2_tag;
  logic [42:0] s2_attr;
  logic        s2_by_three;
  logic [2:0]  s2_k;
  logic [2:0]  s2_gran;
  logic [9:0]  s2_keep;
  logic [9:0]  s2_table_base;
  logic [1:0]  s2_base_residue;
  logic [1:0]  s2_hpa_residue;
  logic [9:0]  s2_offset;

  assign decode_hpa = s1_hpa[51:28];

  atu_residue3 #(
    .WIDTH (24)
  ) u_hpa_residue (
    .value   (s1_hpa[51:28]),
    .residue (hpa_residue)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (front_advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance) begin
      s2_bad_opcode   <= (s1_op[3:2] != 2'b00);
      s2_miss         <= ~decode_hit;
      s2_hpa          <= s1_hpa;
      s2_op           <= s1_op;
      s2_tag          <= s1_tag;
      s2_attr         <= s1_attr;
      s2_by_three     <= decode_by_three;
      s2_k            <= decode_k;
      s2_gran         <= decode_gran;
      s2_keep         <= decode_keep;
      s2_table_base   <= decode_table_base;
      s2_base_residue <= decode_base_residue;
      s2_hpa_residue  <= hpa_residue;
      s2_offset       <= decode_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: interleave target
  // ---------------------------------------------------------------------------

  logic [3:0]  target;
  logic [27:0] remainder;

  logic        s3_valid;
  logic        s3_bad_opcode;
  logic        s3_miss;
  logic [51:0] s3_hpa;
  logic [3:0]  s3_op;
  logic [15:0] s3_tag;
  logic [42:0] s3_attr;
  logic        s3_by_three;
  logic [2:0]  s3_k;
  logic [2:0]  s3_gran;
  logic [9:0]  s3_keep;
  logic [9:0]  s3_table_base;
  logic [3:0]  s3_target;
  logic [9:0]  s3_offset;
  logic [27:0] s3_remainder;

  atu_interleave u_interleave (
    .by_three     (s2_by_three),
    .k            (s2_k),
    .gran         (s2_gran),
    .keep         (s2_keep),
    .hpa          (s2_hpa[27:8]),
    .offset       (s2_offset),
    .hpa_residue  (s2_hpa_residue),
    .base_residue (s2_base_residue),
    .target       (target),
    .remainder    (remainder)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (front_advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance) begin
      s3_bad_opcode <= s2_bad_opcode;
      s3_miss       <= s2_miss;
      s3_hpa        <= s2_hpa;
      s3_op         <= s2_op;
      s3_tag        <= s2_tag;
      s3_attr       <= s2_attr;
      s3_by_three   <= s2_by_three;
      s3_k          <= s2_k;
      s3_gran       <= s2_gran;
      s3_keep       <= s2_keep;
      s3_table_base <= s2_table_base;
      s3_target     <= target;
      s3_offset     <= s2_offset;
      s3_remainder  <= remainder;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: device address
  // ---------------------------------------------------------------------------

  logic [33:0] address;

  logic         s4_valid;
  logic         s4_bad_opcode;
  logic         s4_miss;
  logic [51:12] s4_hpa;
  logic [3:0]   s4_op;
  logic [15:0]  s4_tag;
  logic [42:0]  s4_attr;
  logic [9:0]   s4_table_base;
  logic [3:0]   s4_target;
  logic [33:0]  s4_address;

  atu_device_address u_device_address (
    .by_three  (s3_by_three),
    .k         (s3_k),
    .gran      (s3_gran),
    .keep      (s3_keep),
    .hpa       (s3_hpa[27:0]),
    .offset    (s3_offset),
    .remainder (s3_remainder),
    .address   (address)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (front_advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance) begin
      s4_bad_opcode <= s3_bad_opcode;
      s4_miss       <= s3_miss;
      s4_hpa        <= s3_hpa[51:12];
      s4_op         <= s3_op;
      s4_tag        <= s3_tag;
      s4_attr       <= s3_attr;
      s4_table_base <= s3_table_base;
      s4_target     <= s3_target;
      s4_address    <= address;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: segment index and SRAM read
  // ---------------------------------------------------------------------------

  logic         s5_valid;
  logic         s5_bad_opcode;
  logic         s5_miss;
  logic [51:12] s5_hpa;
  logic [3:0]   s5_op;
  logic [15:0]  s5_tag;
  logic [42:0]  s5_attr;
  logic [27:0]  s5_offset;

  // Headers with an error from stage 2 read nothing.
  atu_seg_table u_table (
    .clk         (clk),
    .header_read (front_advance & s4_valid & ~s4_bad_opcode & ~s4_miss),
    .table_base  (s4_table_base),
    .segment     (s4_address[33:28]),
    .target      (s4_target),
    .ring_access (table_access),
    .ring_write  (table_write),
    .ring_index  (table_index),
    .ring_wdata  (table_wdata),
    .read_data   (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= front_advance & s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance) begin
      s5_bad_opcode <= s4_bad_opcode;
      s5_miss       <= s4_miss;
      s5_hpa    <= s4_hpa;
      s5_op     <= s4_op;
      s5_tag    <= s4_tag;
      s5_attr   <= s4_attr;
      s5_offset <= s4_address[27:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: read data and syndrome
  // ---------------------------------------------------------------------------

  logic         s6_valid;
  logic         s6_bad_opcode;
  logic         s6_miss;
  logic [51:12] s6_hpa;
  logic [3:0]   s6_op;
  logic [15:0]  s6_tag;
  logic [42:0]  s6_attr;
  logic [27:0]  s6_offset;
  logic [56:0]  s6_code;
  logic [5:0]   s6_syndrome;
  logic         s6_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else if (back_advance) begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance) begin
      s6_bad_opcode <= s5_bad_opcode;
      s6_miss       <= s5_miss;
      s6_hpa      <= s5_hpa;
      s6_op       <= s5_op;
      s6_tag      <= s5_tag;
      s6_attr     <= s5_attr;
      s6_offset   <= s5_offset;
      s6_code     <= table_rdata[56:0];
      s6_syndrome <= secded_checks(table_rdata[56:0]) ^ table_rdata[62:57];
      s6_parity   <= ^table_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 7: correction, checks and device address
  // ---------------------------------------------------------------------------

  logic        corrected;
  logic        uncorrectable;
  logic        entry_valid;
  logic        shared;
  logic        permitted;
  logic [8:0]  dev;
  logic [3:0]  ld;
  logic [51:0] dpa;
  logic [2:0]  status;
  logic        read_done;

  logic         s7_private;
  logic         s7_error;
  logic         s7_shared_read;
  logic         s7_shared_writeback;
  logic [2:0]   s7_status;
  logic [51:12] s7_hpa;
  logic [3:0]   s7_op;
  logic [15:0]  s7_tag;
  logic [42:0]  s7_attr;
  logic [51:0]  s7_dpa;
  logic [8:0]   s7_dev;
  logic [3:0]   s7_ld;

  atu_descriptor u_descriptor (
    .stored        (s6_code[56:0]),
    .syndrome      (s6_syndrome),
    .parity        (s6_parity),
    .offset        (s6_offset),
    .op_class      (s6_op[1:0]),
    .corrected     (corrected),
    .uncorrectable (uncorrectable),
    .entry_valid   (entry_valid),
    .shared        (shared),
    .permitted     (permitted),
    .dev           (dev),
    .ld            (ld),
    .dpa           (dpa)
  );

  // Status by priority
  always_comb begin
    if (s6_bad_opcode) begin
      status = STATUS_BAD_OPCODE[2:0];
    end else if (s6_miss) begin
      status = STATUS_DECODE_MISS[2:0];
    end else if (uncorrectable) begin
      status = STATUS_UNCORRECTABLE[2:0];
    end else if (!entry_valid) begin
      status = STATUS_INVALID_ENTRY[2:0];
    end else if (!permitted) begin
      status = STATUS_PERMISSION[2:0];
    end else begin
      status = 3'd0;
    end
  end

  assign read_done           = back_advance & s6_valid & ~s6_bad_opcode & ~s6_miss;
  assign event_corrected     = read_done & corrected;
  assign event_uncorrectable = read_done & uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_private          <= 1'b0;
      s7_error            <= 1'b0;
      s7_shared_read      <= 1'b0;
      s7_shared_writeback <= 1'b0;
    end else if (back_advance) begin
      s7_private          <= s6_valid & (status == 3'd0) & ~shared;
      s7_error            <= s6_valid & (status != 3'd0);
      s7_shared_read      <= s6_valid & (status == 3'd0) & shared & (s6_op != OP_WRITEBACK);
      s7_shared_writeback <= s6_valid & (status == 3'd0) & shared & (s6_op == OP_WRITEBACK);
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance) begin
      s7_status <= status;
      s7_hpa    <= s6_hpa;
      s7_op     <= s6_op;
      s7_tag    <= s6_tag;
      s7_attr   <= s6_attr;
      s7_dpa    <= dpa;
      s7_dev    <= dev;
      s7_ld     <= ld;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 8: routing
  // ---------------------------------------------------------------------------

  logic         s8_private;
  logic         s8_error;
  logic         s8_shared_read;
  logic         s8_shared_writeback;
  logic [2:0]   s8_status;
  logic [51:12] s8_hpa;
  logic [3:0]   s8_op;
  logic [15:0]  s8_tag;
  logic [42:0]  s8_attr;
  logic [51:0]  s8_dpa;
  logic [8:0]   s8_dev;
  logic [3:0]   s8_ld;

  logic        buffer_low;
  logic        retry;
  logic        completion_push;
  logic [63:0] completion;
  logic [1:0]  completion_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_private          <= 1'b0;
      s8_error            <= 1'b0;
      s8_shared_read      <= 1'b0;
      s8_shared_writeback <= 1'b0;
    end else if (back_advance) begin
      s8_private          <= s7_private;
      s8_error            <= s7_error;
      s8_shared_read      <= s7_shared_read;
      s8_shared_writeback <= s7_shared_writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance) begin
      s8_status <= s7_status;
      s8_hpa    <= s7_hpa;
      s8_op     <= s7_op;
      s8_tag    <= s7_tag;
      s8_attr   <= s7_attr;
      s8_dpa    <= s7_dpa;
      s8_dev    <= s7_dev;
      s8_ld     <= s7_ld;
    end
  end

  // Two entries stay free for writebacks.
  assign buffer_low = (shared_free <= 4'(WB_RESERVED));
  assign retry      = s8_shared_read & buffer_low;

  assign private_valid = back_advance & s8_private;
  assign private_hdr   = {s8_attr, s8_ld, s8_dev, s8_tag, s8_op, s8_dpa};
  assign park_valid    = back_advance & (s8_shared_writeback | (s8_shared_read & ~buffer_low));
  assign park_hdr      = private_hdr;

  // Completions in acceptance order
  assign completion_push  = back_advance & (s8_error | retry);
  assign completion       = {s8_hpa, retry ? STATUS_RETRY : {1'b0, s8_status}, s8_op, s8_tag};
  assign event_completion = completion_push;
  assign event_retry      = back_advance & retry;

  atu_output_queue #(
    .WIDTH (64)
  ) u_completion (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (completion_push),
    .push_data (completion),
    .count     (completion_count),
    .out_valid (cpl_valid),
    .out_data  (cpl_hdr),
    .out_ready (cpl_ready)
  );

  // ---------------------------------------------------------------------------
  // Hold for the next cycle
  // ---------------------------------------------------------------------------

  // The room counted here leaves out what the outputs send in this cycle,
  // so the answer comes from registers only. The queues hold three words,
  // which keeps one header per cycle moving while their ports are ready.
  logic       next_private;
  logic       next_error;
  logic       next_shared_read;
  logic       next_shared_writeback;
  logic       output_full;
  logic       completion_full;
  logic [3:0] free_after;

  assign next_private          = stall_q ? s8_private          : s7_private;
  assign next_error            = stall_q ? s8_error            : s7_error;
  assign next_shared_read      = stall_q ? s8_shared_read      : s7_shared_read;
  assign next_shared_writeback = stall_q ? s8_shared_writeback : s7_shared_writeback;

  assign output_full     = ({1'b0, output_count} + {2'b00, output_push}) >= 3'd3;
  assign completion_full = ({1'b0, completion_count} + {2'b00, completion_push}) >= 3'd3;
  assign free_after      = shared_free - {3'd0, park_valid};

  assign stall_d = (next_private & (shared_aged_next | output_full))
                 | (next_error & completion_full)
                 | (next_shared_read & (free_after <= 4'(WB_RESERVED)) & completion_full)
                 | (next_shared_writeback & (free_after == 4'd0));

  assign front_advance = ~stall_d & ~table_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_d;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !s5_valid || back_advance);

endmodule
