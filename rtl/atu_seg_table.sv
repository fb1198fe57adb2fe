// ============================================================================
// atu_seg_table.sv : segment table banks, index add and bank mux
// ============================================================================

module atu_seg_table (
  input  logic        clk,

  // Header read, stage 5
  input  logic        header_read,
  input  logic [9:0]  table_base,
  input  logic [5:0]  segment,
  input  logic [3:0]  target,

  // Ring access in the stage-5 slot
  input  logic        ring_access,
  input  logic        ring_write,
  input  logic [9:0]  ring_index,
  input  logic [63:0] ring_wdata,

  // Word of the last access, valid in the cycle after it
  output logic [63:0] read_data
);

  logic [9:0]  header_index;
  logic [9:0]  index;
  logic        access;
  logic [3:0]  bank_q;
  logic [63:0] bank_data [4];

  // Entry index, 16 s + t with t below 16
  assign header_index = table_base + {segment, target};
  assign index        = ring_access ? ring_index : header_index;
  assign access       = header_read | ring_access;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    atu_seg_ram u_ram (
      .clk   (clk),
      .ce    (access & (index[1:0] == 2'(b))),
      .we    (ring_access & ring_write),
      .addr  (index[9:2]),
      .wdata (ring_wdata),
      .rdata (bank_data[b])
    );
  end

  // Bank of the last access, one-hot for the mux after the SRAMs
  always_ff @(posedge clk) begin
    if (access) begin
      bank_q <= 4'd1 << index[1:0];
    end
  end

  always_comb begin
    read_data = '0;
    for (int b = 0; b < 4; b++) begin
      read_data |= {64{bank_q[b]}} & bank_data[b];
    end
  end

endmodule
