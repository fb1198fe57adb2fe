// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128 x 64 1R1W SRAM
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] merged;

  // Read
  always @(posedge rclk) begin
    rdata_out <= ren_in ? memory[raddr_in] : 'x;
  end

  // Write
  // The word is rewritten on every edge so that an unknown enable leaves
  // unknown bits in it instead of skipping the write.
  assign merged = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge wclk) begin
    memory[waddr_in] <= wen_in ? merged : memory[waddr_in];
  end

endmodule
