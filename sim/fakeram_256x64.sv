// ============================================================================
// fakeram_256x64.sv : simulation model of the 256 x 64 1RW SRAM
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // The word is rewritten on every edge so that an unknown enable leaves
  // unknown bits in it instead of skipping the write.
  always @(posedge clk) begin
    rd_out          <= ce_in ? memory[addr_in] : 'x;
    memory[addr_in] <= (ce_in & we_in) ? wd_in : memory[addr_in];
  end

endmodule
