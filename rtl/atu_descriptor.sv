// ============================================================================
// atu_descriptor.sv : entry correction, checks and device address, stage 7
// ============================================================================

module atu_descriptor
  import atu_pkg::*;
(
  input  logic [56:0] stored,
  input  logic [5:0]  syndrome,
  input  logic        parity,
  input  logic [27:0] offset,
  input  logic [1:0]  op_class,
  output logic        corrected,
  output logic        uncorrectable,
  output logic        entry_valid,
  output logic        shared,
  output logic        permitted,
  output logic [8:0]  dev,
  output logic [3:0]  ld,
  output logic [51:0] dpa
);

  logic [56:0] flip;
  logic [56:0] data;
  logic        perm_read;
  logic        perm_write;

  // Correction
  // Zero, the powers of two and the 57 data codes fill all 64 syndromes, so
  // odd parity always marks a correctable error.
  for (genvar j = 0; j < 57; j++) begin : g_flip
    assign flip[j] = parity & (syndrome == secded_code(j));
  end

  assign data          = stored ^ flip;
  assign corrected     = parity;
  assign uncorrectable = ~parity & (syndrome != 6'd0);

  // Descriptor fields
  assign entry_valid = data[0];
  assign shared      = data[1];
  assign perm_read   = data[2];
  assign perm_write  = data[3];
  assign dev         = data[12:4];
  assign ld          = data[16:13];

  // Permission by opcode
  always_comb begin
    case (op_class)
      OP_RD_OWN[1:0]:    permitted = perm_read & perm_write;
      OP_WRITEBACK[1:0]: permitted = perm_write;
      default:           permitted = perm_read;
    endcase
  end

  // Device address, modulo 2^52
  assign dpa[11:0]  = offset[11:0];
  assign dpa[51:12] = data[56:17] + {24'd0, offset[27:12]};

endmodule
