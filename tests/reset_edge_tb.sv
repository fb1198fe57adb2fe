// ============================================================================
// reset_edge_tb.sv : synchronized resets change only at clock edges
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Counts of every synchronizer
// ----------------------------------------------------------------------------

package reset_edge_pkg;

  localparam int MAX_INSTANCES = 32;

  int    instances = 0;
  string names  [MAX_INSTANCES];
  int    falls  [MAX_INSTANCES];
  int    rises  [MAX_INSTANCES];
  int    errors [MAX_INSTANCES];

  function automatic int register(string name);
    int index;

    index = instances;
    if (index < MAX_INSTANCES) begin
      names[index]  = name;
      falls[index]  = 0;
      rises[index]  = 0;
      errors[index] = 0;
    end
    instances++;
    return index;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Checker bound into each synchronizer
// ----------------------------------------------------------------------------

module reset_edge_check (
  input logic clk,
  input logic rst_n_out,
  input logic scan_mode
);

  import reset_edge_pkg::*;

  int      index     = -1;
  realtime last_rise = -1.0;
  logic    previous;

  initial begin
    previous = rst_n_out;
    index    = register($sformatf("%m"));
    if (index >= MAX_INSTANCES) begin
      $error("reset_edge: more than %0d synchronizers", MAX_INSTANCES);
    end
  end

  always @(posedge clk) begin
    last_rise = $realtime;
  end

  always @(rst_n_out) begin
    if (rst_n_out !== previous && index >= 0 && index < MAX_INSTANCES) begin
      if (scan_mode !== 1'b1 && $realtime != last_rise) begin
        errors[index]++;
        $error("reset_edge: %s rst_n_out %b -> %b at %.3f ns, last clk rise %.3f ns",
               names[index], previous, rst_n_out, $realtime, last_rise);
      end
      if (previous === 1'b1 && rst_n_out === 1'b0) begin
        falls[index]++;
      end
      if (previous === 1'b0 && rst_n_out === 1'b1) begin
        rises[index]++;
      end
    end
    previous = rst_n_out;
  end

endmodule

bind atu_reset_sync reset_edge_check u_reset_edge_check (
  .clk       (clk),
  .rst_n_out (rst_n_out),
  .scan_mode (scan_mode)
);

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module reset_edge_tb;

  import reset_edge_pkg::*;

  localparam int  CLK_HALF_PS        = 500;
  localparam int  RING_HALF_PS       = 5000;
  localparam int  EDGE_MARGIN_PS     = 40;
  localparam int  EXPECTED_INSTANCES = 10;
  localparam int  EVENTS_PER_KIND    = 12;
  localparam int  HOLD_MIN_PS        = 40000;
  localparam int  HOLD_MAX_PS        = 120000;
  localparam int  GAP_MIN_PS         = 40000;
  localparam int  GAP_MAX_PS         = 120000;
  localparam int  OVERLAP_PS         = 20000;
  localparam real WATCHDOG_NS        = 30000.0;

  typedef enum int {CORE_ONLY, RING_ONLY, BOTH} reset_kind_t;

  // ---------------------------------------------------------------------------
  // Clocks, resets and design
  // ---------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  int   ring_phase_ps;

  logic         req0_valid,   req1_valid,   req2_valid,   req3_valid;
  logic [127:0] req0_hdr,     req1_hdr,     req2_hdr,     req3_hdr;
  logic         req0_ready,   req1_ready,   req2_ready,   req3_ready;
  logic         cpl0_valid,   cpl1_valid,   cpl2_valid,   cpl3_valid;
  logic [63:0]  cpl0_hdr,     cpl1_hdr,     cpl2_hdr,     cpl3_hdr;
  logic         cpl0_ready,   cpl1_ready,   cpl2_ready,   cpl3_ready;
  logic         bisnp0_valid, bisnp1_valid, bisnp2_valid, bisnp3_valid;
  logic [63:0]  bisnp0_msg,   bisnp1_msg,   bisnp2_msg,   bisnp3_msg;
  logic         bisnp0_ready, bisnp1_ready, bisnp2_ready, bisnp3_ready;
  logic         birsp0_valid, birsp1_valid, birsp2_valid, birsp3_valid;
  logic [31:0]  birsp0_msg,   birsp1_msg,   birsp2_msg,   birsp3_msg;
  logic         birsp0_ready, birsp1_ready, birsp2_ready, birsp3_ready;
  logic         xbar0_valid,  xbar1_valid,  xbar2_valid,  xbar3_valid;
  logic [127:0] xbar0_hdr,    xbar1_hdr,    xbar2_hdr,    xbar3_hdr;
  logic         xbar0_ready,  xbar1_ready,  xbar2_ready,  xbar3_ready;

  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  atu_slice dut (.*);

  // Idle ports
  initial begin
    {req0_valid, req1_valid, req2_valid, req3_valid}         = '0;
    {req0_hdr, req1_hdr, req2_hdr, req3_hdr}                 = '0;
    {cpl0_ready, cpl1_ready, cpl2_ready, cpl3_ready}         = '1;
    {bisnp0_ready, bisnp1_ready, bisnp2_ready, bisnp3_ready} = '1;
    {birsp0_valid, birsp1_valid, birsp2_valid, birsp3_valid} = '0;
    {birsp0_msg, birsp1_msg, birsp2_msg, birsp3_msg}         = '0;
    {xbar0_ready, xbar1_ready, xbar2_ready, xbar3_ready}     = '1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
  end

  always #(CLK_HALF_PS / 1000.0) clk = ~clk;

  // A ring phase within 40 ps of a core edge moves by a quarter of a core
  // cycle, so that no reset edge chosen off both clocks' edges is squeezed.
  initial begin
    ring_phase_ps = $urandom_range(2 * RING_HALF_PS - 1, 1);
    if (ring_phase_ps % CLK_HALF_PS < EDGE_MARGIN_PS
        || ring_phase_ps % CLK_HALF_PS > CLK_HALF_PS - EDGE_MARGIN_PS) begin
      ring_phase_ps += CLK_HALF_PS / 2;
    end
    $display("reset_edge: ring_clk phase %0d ps", ring_phase_ps);
    #(ring_phase_ps / 1000.0);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_HALF_PS / 1000.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset edges off both clocks' edges
  // ---------------------------------------------------------------------------

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic bit near_edge(longint time_ps);
    longint core_offset;
    longint ring_offset;

    core_offset = time_ps % CLK_HALF_PS;
    ring_offset = (time_ps - ring_phase_ps) % RING_HALF_PS;
    if (ring_offset < 0) begin
      ring_offset += RING_HALF_PS;
    end
    return core_offset < EDGE_MARGIN_PS || core_offset > CLK_HALF_PS - EDGE_MARGIN_PS
        || ring_offset < EDGE_MARGIN_PS || ring_offset > RING_HALF_PS - EDGE_MARGIN_PS;
  endfunction

  task automatic wait_off_edge(int min_ps, int max_ps);
    longint start_ps;
    longint target_ps;

    start_ps = now_ps();
    do begin
      target_ps = start_ps + $urandom_range(max_ps, min_ps);
    end while (near_edge(target_ps));
    #((target_ps - start_ps) / 1000.0);
  endtask

  task automatic pulse_core(int gap_min_ps, int gap_max_ps);
    wait_off_edge(gap_min_ps, gap_max_ps);
    rst_n = 1'b0;
    wait_off_edge(HOLD_MIN_PS, HOLD_MAX_PS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring(int gap_min_ps, int gap_max_ps);
    wait_off_edge(gap_min_ps, gap_max_ps);
    ring_rst_n = 1'b0;
    wait_off_edge(HOLD_MIN_PS, HOLD_MAX_PS);
    ring_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus and result
  // ---------------------------------------------------------------------------

  initial begin
    reset_kind_t kinds [$];
    int          fall_total;
    int          rise_total;
    int          error_total;
    int          silent;

    // Power-on reset
    fork
      begin
        wait_off_edge(HOLD_MIN_PS, HOLD_MAX_PS);
        rst_n = 1'b1;
      end
      begin
        wait_off_edge(HOLD_MIN_PS, HOLD_MAX_PS);
        ring_rst_n = 1'b1;
      end
    join

    // Each kind of reset in random order
    for (int i = 0; i < EVENTS_PER_KIND; i++) begin
      kinds.push_back(CORE_ONLY);
      kinds.push_back(RING_ONLY);
      kinds.push_back(BOTH);
    end
    kinds.shuffle();

    foreach (kinds[i]) begin
      case (kinds[i])
        CORE_ONLY: pulse_core(GAP_MIN_PS, GAP_MAX_PS);
        RING_ONLY: pulse_ring(GAP_MIN_PS, GAP_MAX_PS);
        default: begin
          fork
            pulse_core(GAP_MIN_PS, GAP_MIN_PS + OVERLAP_PS);
            pulse_ring(GAP_MIN_PS, GAP_MIN_PS + OVERLAP_PS);
          join
        end
      endcase
    end
    wait_off_edge(GAP_MIN_PS, GAP_MAX_PS);

    fall_total  = 0;
    rise_total  = 0;
    error_total = 0;
    silent      = 0;
    for (int i = 0; i < instances && i < MAX_INSTANCES; i++) begin
      $display("reset_edge: %s falls %0d rises %0d errors %0d", names[i], falls[i], rises[i], errors[i]);
      fall_total  += falls[i];
      rise_total  += rises[i];
      error_total += errors[i];
      if (falls[i] == 0 || rises[i] == 0) begin
        silent++;
      end
    end

    if (error_total > 0 || silent > 0 || instances != EXPECTED_INSTANCES) begin
      $display("reset_edge: FAIL, %0d instances, %0d falls, %0d rises, %0d errors, %0d without a fall or a rise",
               instances, fall_total, rise_total, error_total, silent);
      $fatal(1, "reset_edge: FAIL, %0d of %0d expected instances, %0d off-edge changes, %0d without a fall or a rise",
             instances, EXPECTED_INSTANCES, error_total, silent);
    end else begin
      $display("reset_edge: PASS, %0d instances, %0d falls, %0d rises, %0d errors",
               instances, fall_total, rise_total, error_total);
    end
    $finish;
  end

  // The synchronizers' flops have no reset of their own, so in four states
  // each synchronized reset stays unknown until the second edge of its clock
  // after power-up, and the design's reset-qualified assertions would fire on
  // that unknown at the first edge. Assertions stay off until both domains'
  // synchronized resets are known, well before the first release.
  initial begin
    $assertoff(0, dut);
    repeat (3) @(posedge ring_clk);
    $asserton(0, dut);
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("reset_edge: FAIL, watchdog at %.1f ns", $realtime);
    $fatal(1, "reset_edge: FAIL, watchdog");
  end

endmodule
