// ============================================================================
// atu_sram_tb.sv : SRAM wrapper and model bench
// ============================================================================

module atu_sram_tb;

  localparam realtime PERIOD = 1.0;
  localparam int      CYCLES = 4000;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  logic        seg_ce;
  logic        seg_we;
  logic [7:0]  seg_addr;
  logic [63:0] seg_wdata;
  logic [63:0] seg_rdata;

  atu_seg_ram u_seg (
    .clk   (clk),
    .ce    (seg_ce),
    .we    (seg_we),
    .addr  (seg_addr),
    .wdata (seg_wdata),
    .rdata (seg_rdata)
  );

  logic        sf_ren;
  logic [6:0]  sf_raddr;
  logic [63:0] sf_rdata;
  logic        sf_wen;
  logic [6:0]  sf_waddr;
  logic [63:0] sf_wdata;

  atu_sf_ram u_sf (
    .clk   (clk),
    .ren   (sf_ren),
    .raddr (sf_raddr),
    .rdata (sf_rdata),
    .wen   (sf_wen),
    .waddr (sf_waddr),
    .wdata (sf_wdata)
  );

  // The wrapper ties the mask high, so the mask is tested on the model itself
  logic        mask_wen;
  logic [6:0]  mask_waddr;
  logic [63:0] mask_wdata;
  logic [63:0] mask_wmask;
  logic        mask_ren;
  logic [6:0]  mask_raddr;
  logic [63:0] mask_rdata;

  fakeregfile_128x64 u_mask (
    .rclk      (clk),
    .ren_in    (mask_ren),
    .raddr_in  (mask_raddr),
    .rdata_out (mask_rdata),
    .wclk      (clk),
    .wen_in    (mask_wen),
    .waddr_in  (mask_waddr),
    .wdata_in  (mask_wdata),
    .wmask_in  (mask_wmask)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int          errors;
  logic [63:0] random_state;
  logic        unknown_probe;
  bit          four_state;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0t: %s", $time, message);
    end
  endtask

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // Inputs change on the falling edge and are checked on the one after the
  // rising edge that acts on them.
  task automatic cycle();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic expect_word(input logic [63:0] got, input logic [63:0] want, input string what);
    if (got !== want) begin
      fail($sformatf("%s: %h, expected %h", what, got, want));
    end
  endtask

  task automatic expect_unknown(input logic [63:0] got, input string what);
    if (four_state && got !== 'x) begin
      fail($sformatf("%s: %h, expected unknown", what, got));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Segment SRAM
  // ---------------------------------------------------------------------------

  logic [63:0] seg_model [256];
  bit          seg_known [256];

  task automatic seg_access(input logic ce, input logic we, input logic [7:0] addr,
                            input logic [63:0] data);
    seg_ce    = ce;
    seg_we    = we;
    seg_addr  = addr;
    seg_wdata = data;
    cycle();
    if (!ce) begin
      expect_unknown(seg_rdata, "seg idle");
    end else if (seg_known[addr]) begin
      expect_word(seg_rdata, seg_model[addr], we ? "seg write old word" : "seg read");
    end
    if (ce && we) begin
      seg_model[addr] = data;
      seg_known[addr] = 1'b1;
    end
  endtask

  task automatic test_seg();
    seg_access(1'b1, 1'b1, 8'd5, 64'hffff_ffff_ffff_ffff);
    seg_access(1'b1, 1'b1, 8'd5, 64'h0123_4567_89ab_cdef);
    seg_access(1'b1, 1'b0, 8'd5, 64'd0);
    seg_access(1'b0, 1'b0, 8'd5, 64'd0);
    seg_access(1'b1, 1'b0, 8'd5, 64'd0);

    for (int step = 0; step < CYCLES; step++) begin
      logic [63:0] choice;
      choice = next_random();
      seg_access(choice[3:0] != 4'd0, choice[5:4] == 2'd0, choice[13:6], next_random());
    end
    seg_ce = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Filter SRAM
  // ---------------------------------------------------------------------------

  logic [63:0] sf_model [128];
  bit          sf_known [128];

  task automatic sf_access(input logic ren, input logic [6:0] raddr, input logic wen,
                           input logic [6:0] waddr, input logic [63:0] data);
    sf_ren   = ren;
    sf_raddr = raddr;
    sf_wen   = wen;
    sf_waddr = waddr;
    sf_wdata = data;
    cycle();
    if (!ren) begin
      expect_unknown(sf_rdata, "sf idle");
    end else if (sf_known[raddr]) begin
      expect_word(sf_rdata, sf_model[raddr], "sf read");
    end
    if (wen) begin
      sf_model[waddr] = data;
      sf_known[waddr] = 1'b1;
    end
  endtask

  task automatic test_sf();
    sf_access(1'b0, 7'd0, 1'b1, 7'd9, 64'haaaa_5555_aaaa_5555);
    sf_access(1'b1, 7'd9, 1'b1, 7'd9, 64'h1111_2222_3333_4444);
    sf_access(1'b1, 7'd9, 1'b0, 7'd0, 64'd0);
    sf_access(1'b0, 7'd9, 1'b0, 7'd0, 64'd0);

    for (int step = 0; step < CYCLES; step++) begin
      logic [63:0] choice;
      choice = next_random();
      sf_access(choice[1:0] != 2'd0, choice[8:2], choice[9], choice[10] ? choice[8:2] : choice[17:11],
                next_random());
    end
    sf_ren = 1'b0;
    sf_wen = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Write mask
  // ---------------------------------------------------------------------------

  task automatic test_mask();
    mask_ren   = 1'b0;
    mask_raddr = 7'd3;
    mask_wen   = 1'b1;
    mask_waddr = 7'd3;
    mask_wdata = 64'hffff_ffff_ffff_ffff;
    mask_wmask = 64'hffff_ffff_ffff_ffff;
    cycle();
    mask_wdata = 64'h0000_0000_0000_0000;
    mask_wmask = 64'h00ff_00ff_0f0f_3c3c;
    cycle();
    mask_wen   = 1'b0;
    mask_ren   = 1'b1;
    cycle();
    expect_word(mask_rdata, ~64'h00ff_00ff_0f0f_3c3c, "masked write");
    mask_ren = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors        = 0;
    random_state  = 64'h6a09_e667_f3bc_c908;
    unknown_probe = 1'bx;
    four_state    = $isunknown(unknown_probe);
    seg_ce        = 1'b0;
    seg_we        = 1'b0;
    seg_addr      = '0;
    seg_wdata     = '0;
    sf_ren        = 1'b0;
    sf_raddr      = '0;
    sf_wen        = 1'b0;
    sf_waddr      = '0;
    sf_wdata      = '0;
    mask_ren      = 1'b0;
    mask_raddr    = '0;
    mask_wen      = 1'b0;
    mask_waddr    = '0;
    mask_wdata    = '0;
    mask_wmask    = '0;
    for (int index = 0; index < 256; index++) begin
      seg_known[index] = 1'b0;
    end
    for (int index = 0; index < 128; index++) begin
      sf_known[index] = 1'b0;
    end
    @(negedge clk);

    test_seg();
    test_sf();
    test_mask();

    $display("sram: %0s simulation, %0d errors", four_state ? "four-state" : "two-state", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
