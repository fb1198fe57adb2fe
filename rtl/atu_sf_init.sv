// ============================================================================
// atu_sf_init.sv : filter SRAM initialization sweep
// ============================================================================

module atu_sf_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_active,
  output logic [6:0] init_row,
  output logic       init_done
);

  // The sweep writes one row of every SRAM per cycle, from row 0 in the
  // first cycle after reset to row 127 in the 128th.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= 7'd0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = ~init_active;

endmodule
