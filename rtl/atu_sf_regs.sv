// ============================================================================
// atu_sf_regs.sv : top register block of the snoop filter
// ============================================================================

module atu_sf_regs
  import atu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Ring node core port
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [63:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [63:0]           reg_rdata,
  output logic [1:0]            reg_status,

  // Filter events
  input  logic                  init_done,
  input  logic [LANES-1:0][2:0] lane_corrected,
  input  logic [LANES-1:0][2:0] lane_uncorrectable,
  input  logic [LANES-1:0][2:0] lane_dropped,
  input  logic [LANES-1:0]      lane_retry,

  // Error injection
  output logic [63:0]           inject_mask,
  output logic [LANES-1:0]      inject_arm,
  input  logic                  inject_hit
);

  localparam logic [15:0] ADDR_STATUS         = 16'h0000;
  localparam logic [15:0] ADDR_CORRECTED      = 16'h0001;
  localparam logic [15:0] ADDR_UNCORRECTABLE  = 16'h0002;
  localparam logic [15:0] ADDR_DROPPED        = 16'h0003;
  localparam logic [15:0] ADDR_RETRY          = 16'h0004;
  localparam logic [15:0] ADDR_INJECT_MASK    = 16'h0008;
  localparam logic [15:0] ADDR_INJECT_CONTROL = 16'h0009;

  localparam int COUNTERS = 4;

  logic [LANES-1:0][2:0]     corrected_q;
  logic [LANES-1:0][2:0]     uncorrectable_q;
  logic [LANES-1:0][2:0]     dropped_q;
  logic [LANES-1:0]          retry_q;
  logic [COUNTERS-1:0][4:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic                      fatal_q;
  logic [1:0]                inject_lane_q;
  logic                      inject_arm_q;
  logic [63:0]               inject_mask_q;
  logic                      write_status;
  logic                      write_mask;
  logic                      write_control;
  logic [63:0]               read_data;
  logic [1:0]                read_status;
  logic                      mask_clk;
  logic                      response_clk;

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q     <= '0;
      uncorrectable_q <= '0;
      dropped_q       <= '0;
      retry_q         <= '0;
    end else begin
      corrected_q     <= lane_corrected;
      uncorrectable_q <= lane_uncorrectable;
      dropped_q       <= lane_dropped;
      retry_q         <= lane_retry;
    end
  end

  // Sum of the four lanes, 0 to 16
  always_comb begin
    increment = '0;
    for (int l = 0; l < LANES; l++) begin
      increment[0] = increment[0] + 5'(corrected_q[l]);
      increment[1] = increment[1] + 5'(uncorrectable_q[l]);
      increment[2] = increment[2] + 5'(dropped_q[l]);
      increment[3] = increment[3] + 5'(retry_q[l]);
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Corrected, uncorrectable, dropped BIRsp and retry answers, in address
  // order. The gate also opens in reset, which clears them.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (~rst_n | (increment[c] != 5'd0)),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(increment[c]);
      end
    end

    assign counter[c] = count_q;
  end

  // ---------------------------------------------------------------------------
  // Status and injection
  // ---------------------------------------------------------------------------

  assign write_status  = reg_req & reg_write & (reg_addr == ADDR_STATUS);
  assign write_mask    = reg_req & reg_write & (reg_addr == ADDR_INJECT_MASK);
  assign write_control = reg_req & reg_write & (reg_addr == ADDR_INJECT_CONTROL);

  // A new uncorrectable entry wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fatal_q <= 1'b0;
    end else begin
      fatal_q <= (|uncorrectable_q) | (fatal_q & ~(write_status & reg_wdata[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_lane_q <= 2'd0;
      inject_arm_q  <= 1'b0;
    end else if (write_control) begin
      inject_lane_q <= reg_wdata[2:1];
      inject_arm_q  <= reg_wdata[0];
    end else if (inject_hit) begin
      inject_arm_q <= 1'b0;
    end
  end

  atu_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (~rst_n | write_mask),
    .scan_en (scan_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      inject_mask_q <= '0;
    end else begin
      inject_mask_q <= reg_wdata;
    end
  end

  assign inject_mask = inject_mask_q;

  for (genvar l = 0; l < LANES; l++) begin : g_arm
    assign inject_arm[l] = inject_arm_q & (inject_lane_q == 2'(l));
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  // Writes to the counters are ignored
  always_comb begin
    read_data   = '0;
    read_status = RING_OK;
    case (reg_addr)
      ADDR_STATUS:         read_data = {62'd0, init_done, fatal_q};
      ADDR_CORRECTED:      read_data = {32'd0, counter[0]};
      ADDR_UNCORRECTABLE:  read_data = {32'd0, counter[1]};
      ADDR_DROPPED:        read_data = {32'd0, counter[2]};
      ADDR_RETRY:          read_data = {32'd0, counter[3]};
      ADDR_INJECT_MASK:    read_data = inject_mask_q;
      ADDR_INJECT_CONTROL: read_data = {61'd0, inject_lane_q, inject_arm_q};
      default:             read_status = RING_BAD_ADDRESS;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  atu_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (reg_req),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_rdata  <= read_data;
    reg_status <= read_status;
  end

endmodule
