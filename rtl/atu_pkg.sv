// ============================================================================
// atu_pkg.sv : shared widths, codes and field positions
// ============================================================================

package atu_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int HOSTS           = 4;
  localparam int LANES           = 4;
  localparam int SHARED_ENTRIES  = 15;
  localparam int WB_RESERVED     = 2;
  localparam int TRACKER_ENTRIES = 8;
  localparam int WINDOWS         = 16;
  localparam int TABLE_ENTRIES   = 1024;
  localparam int AGE_LIMIT       = 32;
  localparam int SCAN_CHAINS     = 8;

  // ---------------------------------------------------------------------------
  // Opcodes and filter classes
  // ---------------------------------------------------------------------------

  localparam logic [3:0] OP_RD_SHARED = 4'd0;
  localparam logic [3:0] OP_RD_OWN    = 4'd1;
  localparam logic [3:0] OP_EVICT     = 4'd2;
  localparam logic [3:0] OP_WRITEBACK = 4'd3;

  localparam logic [1:0] CLASS_RDS       = 2'd0;
  localparam logic [1:0] CLASS_RDX       = 2'd1;
  localparam logic [1:0] CLASS_EVICT     = 2'd2;
  localparam logic [1:0] CLASS_WRITEBACK = 2'd3;

  // ---------------------------------------------------------------------------
  // Completion status
  // ---------------------------------------------------------------------------

  localparam logic [3:0] STATUS_DECODE_MISS   = 4'd1;
  localparam logic [3:0] STATUS_UNCORRECTABLE = 4'd2;
  localparam logic [3:0] STATUS_INVALID_ENTRY = 4'd3;
  localparam logic [3:0] STATUS_PERMISSION    = 4'd4;
  localparam logic [3:0] STATUS_BAD_OPCODE    = 4'd5;
  localparam logic [3:0] STATUS_RETRY         = 4'd6;

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------

  localparam int         RING_FLITS    = 6;

  localparam logic [1:0] RING_READ     = 2'd0;
  localparam logic [1:0] RING_WRITE    = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_IGNORED  = 2'd3;

  localparam logic [1:0] RING_OK          = 2'd0;
  localparam logic [1:0] RING_CORE_RESET  = 2'd1;
  localparam logic [1:0] RING_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] RING_REFUSED     = 2'd3;

  // ---------------------------------------------------------------------------
  // Filter entry states and snoop types
  // ---------------------------------------------------------------------------

  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;

  localparam logic [1:0] SNOOP_INV  = 2'd0;
  localparam logic [1:0] SNOOP_DATA = 2'd1;

  // ---------------------------------------------------------------------------
  // SEC-DED code
  // ---------------------------------------------------------------------------

  // Syndrome code of data bit j: the (j+1)-th integer from 3 up that is not
  // a power of two.
  function automatic logic [5:0] secded_code(input int j);
    int count;
    secded_code = '0;
    count = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (count == j) begin
          secded_code = 6'(value);
        end
        count++;
      end
    end
  endfunction

  function automatic logic [5:0] secded_checks(input logic [56:0] data);
    secded_checks = '0;
    for (int j = 0; j < 57; j++) begin
      secded_checks ^= data[j] ? secded_code(j) : 6'd0;
    end
  endfunction

  function automatic logic [63:0] secded_encode(input logic [56:0] data);
    logic [62:0] body;
    body = {secded_checks(data), data};
    secded_encode = {^body, body};
  endfunction

  // Data bits that feed check bit b
  function automatic logic [56:0] secded_check_mask(input int b);
    for (int j = 0; j < 57; j++) begin
      secded_check_mask[j] = |(secded_code(j) & (6'd1 << b));
    end
  endfunction

  // Bit 63 is the parity of the data bits whose code has even weight, since
  // each data bit counts once itself and once in every check bit it feeds.
  function automatic logic [56:0] secded_parity_mask();
    for (int j = 0; j < 57; j++) begin
      secded_parity_mask[j] = ~^secded_code(j);
    end
  endfunction

  // Line check carried by BISnp and BIRsp
  function automatic logic [7:0] line_check(input logic [45:0] dla, input logic [8:0] dev);
    logic [55:0] key;
    key = {1'b0, dla, dev};
    line_check = '0;
    for (int b = 0; b < 7; b++) begin
      line_check ^= key[8*b +: 8];
    end
  endfunction

endpackage
