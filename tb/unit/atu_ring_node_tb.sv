// ============================================================================
// atu_ring_node_tb.sv : ring node bench with resets across the handshake
// ============================================================================

module atu_ring_node_tb;
  import atu_pkg::*;

  localparam realtime     CORE_PERIOD  = 1.0;
  localparam realtime     RING_PERIOD  = 10.006;
  localparam realtime     RESET_LENGTH = 4 * RING_PERIOD;
  localparam realtime     SWEEP_START  = 0.05;
  localparam realtime     SWEEP_STEP   = 0.737;
  localparam int          SWEEP_STEPS  = 480;
  localparam int          TIMEOUT      = 400;
  localparam int          REGISTERS    = 16;
  localparam logic [15:0] REFUSED_ADDR = 16'h00ff;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk;
  logic ring_clk;
  logic core_reset_pin_n;
  logic ring_reset_pin_n;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.31;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  atu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (core_reset_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  atu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_reset_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Node
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic [15:0] in_data;
  logic        out_valid;
  logic [15:0] out_data;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [63:0] reg_wdata;
  logic        reg_ack;
  logic [63:0] reg_rdata;
  logic [1:0]  reg_status;

  atu_ring_node u_dut (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_status (reg_status)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int          errors;
  int          ring_cycle;
  bit          started;
  logic [63:0] random_state;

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

  // ---------------------------------------------------------------------------
  // Register block model
  // ---------------------------------------------------------------------------

  // The model checks every access against the request last sent to the
  // node, so a stale or repeated access after a reset is caught. A write
  // returns the inverted write data, which the node must not pass on.
  logic [63:0] registers          [REGISTERS];
  logic [63:0] registers_expected [REGISTERS];
  int          ack_delay;
  int          countdown;
  logic        pending;
  logic        pending_write;
  logic [15:0] pending_addr;
  logic [63:0] pending_wdata;
  logic        expect_write;
  logic [15:0] expect_addr;
  logic [63:0] expect_wdata;
  int          accesses;
  int          acks;
  logic        rst_n_before;
  logic        reg_req_before;

  always @(posedge clk) begin
    reg_ack <= 1'b0;
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (reg_req) begin
      if (pending) begin
        fail("reg_req while an access is outstanding");
      end
      if (reg_write !== expect_write || reg_addr !== expect_addr ||
          (reg_write && reg_wdata !== expect_wdata)) begin
        fail($sformatf("access write %b addr %h data %h, expected %b %h %h",
                       reg_write, reg_addr, reg_wdata, expect_write, expect_addr, expect_wdata));
      end
      accesses++;
      if (accesses > 1) begin
        fail("second access for one request");
      end
      pending       <= 1'b1;
      pending_write <= reg_write;
      pending_addr  <= reg_addr;
      pending_wdata <= reg_wdata;
      countdown     <= ack_delay - 1;
    end else if (pending) begin
      if (countdown > 0) begin
        countdown <= countdown - 1;
      end else begin
        pending <= 1'b0;
        reg_ack <= 1'b1;
        acks++;
        if (pending_addr < 16'(REGISTERS)) begin
          reg_status <= RING_OK;
          reg_rdata  <= pending_write ? ~pending_wdata : registers[pending_addr[3:0]];
          if (pending_write) begin
            registers[pending_addr[3:0]] <= pending_wdata;
          end
        end else begin
          reg_status <= (pending_addr == REFUSED_ADDR) ? RING_REFUSED : RING_BAD_ADDRESS;
          reg_rdata  <= 64'd0;
        end
      end
    end
  end

  // Core-domain outputs, from the end of the first reset on
  always @(posedge clk) begin
    rst_n_before   <= rst_n;
    reg_req_before <= reg_req;
    if (started) begin
      if (rst_n === 1'b1 && $isunknown(reg_req)) begin
        fail("reg_req unknown out of reset");
      end
      if (rst_n_before === 1'b0 && rst_n === 1'b0 && reg_req !== 1'b0) begin
        fail("reg_req during core reset");
      end
      if (reg_req === 1'b1 && reg_req_before === 1'b1) begin
        fail("reg_req longer than one cycle");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring monitors
  // ---------------------------------------------------------------------------

  logic [95:0] sent_packets  [$];
  int          sent_cycles   [$];
  logic [95:0] out_packets   [$];
  int          out_cycles    [$];
  logic [95:0] in_assembly;
  logic [95:0] out_assembly;
  int          in_count;
  int          out_count;
  int          in_first;
  int          out_first;

  always @(posedge ring_clk) begin
    ring_cycle++;

    if (started && ring_rst_n === 1'b1 && $isunknown(out_valid)) begin
      fail("out_valid unknown out of reset");
    end

    if (!started || !ring_rst_n) begin
      in_count  = 0;
      out_count = 0;
    end else begin
      if (in_valid) begin
        if (in_count == 0) begin
          in_first = ring_cycle;
        end
        in_assembly[16*in_count +: 16] = in_data;
        in_count++;
        if (in_count == RING_FLITS) begin
          sent_packets.push_back(in_assembly);
          sent_cycles.push_back(in_first);
          in_count = 0;
        end
      end else begin
        in_count = 0;
      end

      if (out_valid) begin
        if (out_count == 0) begin
          out_first = ring_cycle;
        end
        out_assembly[16*out_count +: 16] = out_data;
        out_count++;
        if (out_count == RING_FLITS) begin
          out_packets.push_back(out_assembly);
          out_cycles.push_back(out_first);
          out_count = 0;
        end
      end else if (out_count != 0) begin
        fail($sformatf("gap after %0d flits of an output packet", out_count));
        out_count = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring driver
  // ---------------------------------------------------------------------------

  function automatic logic [95:0] make_packet(input logic [3:0] hop, input logic [1:0] cmd,
                                              input logic [1:0] status, input logic [15:0] addr,
                                              input logic [63:0] data);
    return {data, addr, hop, cmd, status, 8'd0};
  endfunction

  // Inputs change on the falling edge, clear of the node's sampling
  task automatic send_flits(input logic [95:0] packet);
    for (int flit = 0; flit < RING_FLITS; flit++) begin
      @(negedge ring_clk);
      in_valid = 1'b1;
      in_data  = packet[16*flit +: 16];
    end
  endtask

  task automatic end_flits();
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_data  = 'x;
  endtask

  task automatic send_request(input logic write, input logic [15:0] addr, input logic [63:0] data);
    expect_write = write;
    expect_addr  = addr;
    expect_wdata = data;
    accesses     = 0;
    send_flits(make_packet(4'd0, write ? RING_WRITE : RING_READ, 2'd0, addr, data));
    end_flits();
  endtask

  task automatic wait_response(output logic [95:0] packet, output bit timed_out);
    int waited;
    waited    = 0;
    timed_out = 1'b0;
    while (out_packets.size() == 0 && waited < TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (out_packets.size() == 0) begin
      timed_out = 1'b1;
      packet    = '0;
    end else begin
      packet = out_packets.pop_front();
      void'(out_cycles.pop_front());
    end
  endtask

  task automatic clear_monitors();
    out_packets.delete();
    out_cycles.delete();
    sent_packets.delete();
    sent_cycles.delete();
  endtask

  // One request and its response. An answer other than core in reset must
  // come from exactly one access.
  task automatic access(input logic write, input logic [15:0] addr, input logic [63:0] data,
                        input logic [1:0] want_status, input logic [63:0] want_rdata,
                        input string what);
    logic [95:0] response;
    bit          timed_out;
    send_request(write, addr, data);
    wait_response(response, timed_out);
    if (timed_out) begin
      fail($sformatf("%s: no response", what));
    end else if (response !== make_packet(4'd0, RING_RESPONSE, want_status, addr, want_rdata)) begin
      fail($sformatf("%s: response %h, expected status %0d data %h", what, response,
                     want_status, want_rdata));
    end else if (want_status != RING_CORE_RESET && accesses != 1) begin
      fail($sformatf("%s: answered after %0d accesses", what, accesses));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic pulse_core_reset(input realtime delay);
    #(delay);
    core_reset_pin_n = 1'b0;
    #(RESET_LENGTH);
    core_reset_pin_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input realtime delay);
    #(delay);
    ring_reset_pin_n = 1'b0;
    #(RESET_LENGTH);
    ring_reset_pin_n = 1'b1;
  endtask

  // Returns when the node is out of both resets, so that the next flit is
  // sampled on the first ring_clk edge after the resets end
  task automatic wait_resets_done();
    wait (core_reset_pin_n && ring_reset_pin_n && rst_n && ring_rst_n);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Back-to-back packets that pass the node
  task automatic test_forwarding();
    logic [95:0] packets  [4];
    logic [95:0] expected [4];
    logic [95:0] got;
    int          got_cycle;
    int          in_cycle;

    packets[0]  = make_packet(4'd3, RING_READ, 2'd0, 16'h1234, 64'h0123_4567_89ab_cdef);
    expected[0] = make_packet(4'd2, RING_READ, 2'd0, 16'h1234, 64'h0123_4567_89ab_cdef);
    packets[1]  = make_packet(4'd1, RING_WRITE, 2'd0, 16'h0400, 64'hfedc_ba98_7654_3210);
    expected[1] = make_packet(4'd0, RING_WRITE, 2'd0, 16'h0400, 64'hfedc_ba98_7654_3210);
    packets[2]  = make_packet(4'd0, RING_RESPONSE, RING_BAD_ADDRESS, 16'h0009, 64'h5555_aaaa_5555_aaaa);
    expected[2] = packets[2];
    packets[3]  = make_packet(4'd0, RING_IGNORED, 2'd0, 16'hffff, 64'hffff_0000_ffff_0000);
    expected[3] = packets[3];

    clear_monitors();
    accesses = 0;
    for (int index = 0; index < 4; index++) begin
      send_flits(packets[index]);
    end
    end_flits();
    repeat (4) @(posedge ring_clk);

    if (out_packets.size() != 4 || sent_packets.size() != 4) begin
      fail($sformatf("forwarding: %0d packets out for %0d in", out_packets.size(),
                     sent_packets.size()));
    end else begin
      for (int index = 0; index < 4; index++) begin
        got       = out_packets.pop_front();
        got_cycle = out_cycles.pop_front();
        void'(sent_packets.pop_front());
        in_cycle  = sent_cycles.pop_front();
        if (got !== expected[index]) begin
          fail($sformatf("forwarding %0d: %h, expected %h", index, got, expected[index]));
        end
        if (got_cycle != in_cycle + 1) begin
          fail($sformatf("forwarding %0d: latency %0d cycles", index, got_cycle - in_cycle));
        end
      end
    end
    if (accesses != 0) begin
      fail("forwarding: a forwarded packet reached the core");
    end
  endtask

  task automatic test_accesses();
    logic [63:0] value;
    int          delays [5];

    delays = '{1, 2, 3, 17, 150};
    for (int index = 0; index < REGISTERS; index++) begin
      ack_delay = delays[index % 5];
      value     = next_random();
      access(1'b1, 16'(index), value, RING_OK, 64'd0, "write");
      registers_expected[index] = value;
    end
    for (int index = REGISTERS - 1; index >= 0; index--) begin
      ack_delay = delays[index % 5];
      access(1'b0, 16'(index), 64'hdead_beef_dead_beef, RING_OK, registers_expected[index], "read");
    end

    ack_delay = 2;
    access(1'b0, 16'h0123, 64'd0, RING_BAD_ADDRESS, 64'd0, "bad address");
    access(1'b1, REFUSED_ADDR, 64'd7, RING_REFUSED, 64'd0, "refused");
  endtask

  task automatic test_core_in_reset();
    core_reset_pin_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    access(1'b0, 16'd3, 64'd0, RING_CORE_RESET, 64'd0, "read in core reset");
    access(1'b1, 16'd4, 64'd99, RING_CORE_RESET, 64'd0, "write in core reset");
    if (accesses != 0) begin
      fail("core in reset: access reached the register block");
    end
    core_reset_pin_n = 1'b1;
    wait_resets_done();
    access(1'b0, 16'd4, 64'd0, RING_OK, registers_expected[4], "read after core reset");
  endtask

  // A reset of the given kind starts at every step of SWEEP_STEP across one
  // access. A core reset alone must leave an answer, a ring reset may drop
  // it, and a read sent in the first cycle after the resets end must work.
  typedef enum int {CORE_ONLY, RING_ONLY, BOTH} reset_kind_t;

  task automatic sweep(input reset_kind_t kind, input int delay_choice);
    logic [95:0] response;
    bit          timed_out;
    logic        write;
    logic [15:0] addr;
    logic [63:0] value;
    logic [63:0] old_value;
    logic [63:0] read_value;
    bit          certain;
    int          answered_ok;
    int          answered_reset;
    int          lost;

    answered_ok    = 0;
    answered_reset = 0;
    lost           = 0;

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      write     = step[0];
      addr      = 16'(step % REGISTERS);
      value     = next_random();
      old_value = registers_expected[addr[3:0]];
      certain   = !write;
      ack_delay = (delay_choice == 0) ? 1 + step % 4 : 250 + step % 7;

      // Access under reset
      clear_monitors();
      @(posedge ring_clk);
      fork
        send_request(write, addr, value);
        begin
          if (kind != RING_ONLY) begin
            pulse_core_reset(SWEEP_START + step * SWEEP_STEP);
          end
        end
        begin
          if (kind != CORE_ONLY) begin
            pulse_ring_reset(SWEEP_START + step * SWEEP_STEP);
          end
        end
      join

      if (kind == CORE_ONLY) begin
        wait_response(response, timed_out);
      end else begin
        timed_out = (out_packets.size() == 0);
        if (!timed_out) begin
          response = out_packets.pop_front();
        end
      end

      if (timed_out && kind == CORE_ONLY) begin
        fail($sformatf("sweep step %0d: no response", step));
      end else if (timed_out) begin
        lost++;
      end else if (response === make_packet(4'd0, RING_RESPONSE, RING_OK, addr,
                                            write ? 64'd0 : old_value)) begin
        answered_ok++;
        certain = 1'b1;
      end else if (response === make_packet(4'd0, RING_RESPONSE, RING_CORE_RESET, addr, 64'd0)) begin
        answered_reset++;
      end else begin
        fail($sformatf("sweep step %0d: response %h", step, response));
      end

      // First access after the resets
      // A write that was cut short may or may not have landed, because the
      // register block keeps its contents through a core reset.
      clear_monitors();
      wait_resets_done();
      send_request(1'b0, addr, 64'd0);
      wait_response(response, timed_out);
      read_value = response[95:32];
      if (timed_out) begin
        fail($sformatf("sweep step %0d: no response after the reset", step));
      end else if (response[31:0] !== {addr, 4'd0, RING_RESPONSE, RING_OK, 8'd0} || accesses != 1) begin
        fail($sformatf("sweep step %0d: response %h after %0d accesses", step, response, accesses));
      end else if (!(read_value === (write ? value : old_value) ||
                     (!certain && read_value === old_value))) begin
        fail($sformatf("sweep step %0d: register %0d reads %h", step, addr, read_value));
      end else begin
        registers_expected[addr[3:0]] = read_value;
      end

      repeat (3) @(posedge clk);
      if (pending || u_dut.u_access.busy !== 1'b0 || u_dut.u_access.ack !== 1'b0) begin
        fail($sformatf("sweep step %0d: core side not idle", step));
      end
    end

    $display("sweep %s delay %0d: %0d ok, %0d core reset, %0d lost to ring reset", kind.name(),
             delay_choice, answered_ok, answered_reset, lost);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors           = 0;
    ring_cycle       = 0;
    started          = 1'b0;
    accesses         = 0;
    acks             = 0;
    random_state     = 64'h2545_f491_4f6c_dd1d;
    ack_delay        = 1;
    in_valid         = 1'b0;
    in_data          = 'x;
    expect_write     = 1'b0;
    expect_addr      = '0;
    expect_wdata     = '0;
    core_reset_pin_n = 1'b0;
    ring_reset_pin_n = 1'b0;
    for (int index = 0; index < REGISTERS; index++) begin
      registers[index]          = 64'd0;
      registers_expected[index] = 64'd0;
    end

    #(RESET_LENGTH);
    core_reset_pin_n = 1'b1;
    ring_reset_pin_n = 1'b1;
    wait_resets_done();
    started = 1'b1;

    test_forwarding();
    test_accesses();
    test_core_in_reset();
    sweep(CORE_ONLY, 0);
    sweep(CORE_ONLY, 1);
    sweep(RING_ONLY, 0);
    sweep(RING_ONLY, 1);
    sweep(BOTH, 0);
    sweep(BOTH, 1);
    test_forwarding();

    $display("ring node: %0d accesses acknowledged, %0d errors", acks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ring node: bench timed out");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
