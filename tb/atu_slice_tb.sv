// ============================================================================
// atu_slice_tb.sv : self-checking testbench of the slice
// ============================================================================

`timescale 1ns / 1ps

module atu_slice_tb;

  import atu_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real RING_HALF   = 5.007;
  localparam real RING_PERIOD = 2.0 * RING_HALF;
  localparam real RING_PHASE  = 3.217;
  localparam real FAST_HALF   = 1.0037;

  logic   clk;
  logic   ring_clk;
  logic   rst_n;
  logic   ring_rst_n;
  real    period_ns;
  real    ring_half;
  longint cycle;
  int     since_release;

  // Both resets start high and fall 100 ps later, before the first clock
  // edge: the reset synchronizers clear on that falling edge, whatever state
  // their registers start in, as the level-sensitive clear does in silicon.
  initial begin
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    clk        = 1'b0;
    ring_clk   = 1'b0;
    period_ns  = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring runs at its own 100 MHz except while a run loads its
  // configuration, when it runs five times faster to save simulation time,
  // and while the check-bit sweep arms its injections, twenty times faster.
  initial begin
    ring_half = RING_HALF;
    #(RING_PHASE);
    forever begin
      #(ring_half);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         req_valid   [PORTS];
  logic [127:0] req_hdr     [PORTS];
  wire          req_ready   [PORTS];
  wire          cpl_valid   [PORTS];
  wire  [63:0]  cpl_hdr     [PORTS];
  logic         cpl_ready   [PORTS];
  wire          bisnp_valid [PORTS];
  wire  [63:0]  bisnp_msg   [PORTS];
  logic         bisnp_ready [PORTS];
  logic         birsp_valid [PORTS];
  logic [31:0]  birsp_msg   [PORTS];
  wire          birsp_ready [PORTS];
  wire          xbar_valid  [PORTS];
  wire  [127:0] xbar_hdr    [PORTS];
  logic         xbar_ready  [PORTS];
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [7:0]   scan_out;

  atu_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req0_valid     (req_valid[0]),
    .req0_hdr       (req_hdr[0]),
    .req0_ready     (req_ready[0]),
    .cpl0_valid     (cpl_valid[0]),
    .cpl0_hdr       (cpl_hdr[0]),
    .cpl0_ready     (cpl_ready[0]),
    .bisnp0_valid   (bisnp_valid[0]),
    .bisnp0_msg     (bisnp_msg[0]),
    .bisnp0_ready   (bisnp_ready[0]),
    .birsp0_valid   (birsp_valid[0]),
    .birsp0_msg     (birsp_msg[0]),
    .birsp0_ready   (birsp_ready[0]),
    .xbar0_valid    (xbar_valid[0]),
    .xbar0_hdr      (xbar_hdr[0]),
    .xbar0_ready    (xbar_ready[0]),
    .req1_valid     (req_valid[1]),
    .req1_hdr       (req_hdr[1]),
    .req1_ready     (req_ready[1]),
    .cpl1_valid     (cpl_valid[1]),
    .cpl1_hdr       (cpl_hdr[1]),
    .cpl1_ready     (cpl_ready[1]),
    .bisnp1_valid   (bisnp_valid[1]),
    .bisnp1_msg     (bisnp_msg[1]),
    .bisnp1_ready   (bisnp_ready[1]),
    .birsp1_valid   (birsp_valid[1]),
    .birsp1_msg     (birsp_msg[1]),
    .birsp1_ready   (birsp_ready[1]),
    .xbar1_valid    (xbar_valid[1]),
    .xbar1_hdr      (xbar_hdr[1]),
    .xbar1_ready    (xbar_ready[1]),
    .req2_valid     (req_valid[2]),
    .req2_hdr       (req_hdr[2]),
    .req2_ready     (req_ready[2]),
    .cpl2_valid     (cpl_valid[2]),
    .cpl2_hdr       (cpl_hdr[2]),
    .cpl2_ready     (cpl_ready[2]),
    .bisnp2_valid   (bisnp_valid[2]),
    .bisnp2_msg     (bisnp_msg[2]),
    .bisnp2_ready   (bisnp_ready[2]),
    .birsp2_valid   (birsp_valid[2]),
    .birsp2_msg     (birsp_msg[2]),
    .birsp2_ready   (birsp_ready[2]),
    .xbar2_valid    (xbar_valid[2]),
    .xbar2_hdr      (xbar_hdr[2]),
    .xbar2_ready    (xbar_ready[2]),
    .req3_valid     (req_valid[3]),
    .req3_hdr       (req_hdr[3]),
    .req3_ready     (req_ready[3]),
    .cpl3_valid     (cpl_valid[3]),
    .cpl3_hdr       (cpl_hdr[3]),
    .cpl3_ready     (cpl_ready[3]),
    .bisnp3_valid   (bisnp_valid[3]),
    .bisnp3_msg     (bisnp_msg[3]),
    .bisnp3_ready   (bisnp_ready[3]),
    .birsp3_valid   (birsp_valid[3]),
    .birsp3_msg     (birsp_msg[3]),
    .birsp3_ready   (birsp_ready[3]),
    .xbar3_valid    (xbar_valid[3]),
    .xbar3_hdr      (xbar_hdr[3]),
    .xbar3_ready    (xbar_ready[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Ring master and port checkers
  // ---------------------------------------------------------------------------

  atu_tb_ring #(
    .FIRST_HOP (1)
  ) u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    atu_tb_port_check #(
      .PORT (p)
    ) u_check (
      .clk         (clk),
      .rst_n       (rst_n),
      .req_valid   (req_valid[p]),
      .req_ready   (req_ready[p]),
      .req_hdr     (req_hdr[p]),
      .xbar_valid  (xbar_valid[p]),
      .xbar_ready  (xbar_ready[p]),
      .xbar_hdr    (xbar_hdr[p]),
      .cpl_valid   (cpl_valid[p]),
      .cpl_ready   (cpl_ready[p]),
      .cpl_hdr     (cpl_hdr[p]),
      .bisnp_valid (bisnp_valid[p]),
      .birsp_ready (birsp_ready[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Host and device model
  // ---------------------------------------------------------------------------

  localparam int HOST_I = 0;
  localparam int HOST_S = 1;
  localparam int HOST_E = 2;
  localparam int HOST_M = 3;
  localparam int IDLE   = -1;

  localparam int MODE_OFF       = 0;
  localparam int MODE_COHERENT  = 1;
  localparam int MODE_TRANSLATE = 2;

  localparam int EVENT_DATA = 0;
  localparam int EVENT_DONE = 1;

  typedef struct {
    int          state;
    int          busy;
    int          value;
    bit          snooped;
    int          snoop_kind;
    logic [4:0]  snoop_entry;
    logic [7:0]  snoop_check;
    longint      snoop_due;
    logic [51:0] hpa;
    logic [54:0] line;
  } line_t;

  typedef struct {
    logic [127:0] header;
    int           op;
    bit           coherent;
    logic [47:0]  key;
    int           value;
    longint       due;
    longint       sent;
    bit           persistent;
  } request_t;

  typedef struct {
    longint      due;
    int          kind;
    logic [17:0] id;
    int          value;
  } event_t;

  typedef struct {
    int          port;
    int          kind;
    logic [47:0] key;
    longint      seen;
  } snoop_record_t;

  // ---------------------------------------------------------------------------
  // Address map of the coherent runs
  // ---------------------------------------------------------------------------

  // Each host reaches the shared segment through a decoder of its own, so
  // that every host sees the segment at different addresses.
  localparam logic [23:0] SHARED_BASE    [PORTS] = '{24'h000100, 24'h000140, 24'h000180, 24'h0001C0};
  localparam logic [2:0]  SHARED_WAYS    [PORTS] = '{3'd1, 3'd1, 3'd5, 3'd7};
  localparam logic [2:0]  SHARED_GRAN    [PORTS] = '{3'd0, 3'd2, 3'd6, 3'd3};
  localparam logic [23:0] SHARED_SIZE    [PORTS] = '{24'd2, 24'd2, 24'd6, 24'd12};
  localparam int          SHARED_TABLE   [PORTS] = '{200, 300, 400, 500};
  localparam int          SHARED_TARGET  [PORTS] = '{0, 1, 2, 7};
  localparam int          SHARED_SEG     [PORTS] = '{0, 0, 1, 0};
  localparam int          PRIVATE_TARGET [PORTS] = '{1, 0, 0, 3};
  localparam logic [23:0] INVALID_BASE   [PORTS] = '{24'h000010, 24'h000018, 24'h000020, 24'h000028};

  initial begin
    cycle               = 0;
    since_release       = 0;
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p]   = 1'b0;
      req_hdr[p]     = '0;
      cpl_ready[p]   = 1'b0;
      bisnp_ready[p] = 1'b0;
      birsp_valid[p] = 1'b0;
      birsp_msg[p]   = '0;
      xbar_ready[p]  = 1'b0;
    end
  end

  class host_model;

    longint      now;
    bit          drive_req_valid   [PORTS];
    logic [127:0] drive_req_hdr    [PORTS];
    bit          drive_xbar_ready  [PORTS];
    bit          drive_cpl_ready   [PORTS];
    bit          drive_bisnp_ready [PORTS];
    bit          drive_birsp_valid [PORTS];
    logic [31:0] drive_birsp_msg   [PORTS];

    // Caches are keyed by {port, hpa[51:6]}, the host's own line address.
    line_t         cache          [logic [47:0]];
    request_t      outstanding    [logic [17:0]];
    request_t      urgent         [PORTS][$];
    request_t      directed       [PORTS][$];
    request_t      resend         [PORTS][$];
    logic [47:0]   snooped_keys   [PORTS][$];
    logic [31:0]   answers        [PORTS][$];
    request_t      offer          [PORTS];
    bit            offered        [PORTS];
    logic [15:0]   next_tag       [PORTS];
    event_t        events         [$];
    snoop_record_t snoop_log      [$];
    bit            log_crossbar   [PORTS];
    logic [127:0]  crossbar_log   [PORTS][$];

    // God's view for the checks, keyed by device line {dla, dev}
    int            holder_state   [logic [56:0]];
    int            memory_value   [logic [54:0]];
    int            latest_value   [logic [54:0]];
    bit            lost           [logic [54:0]];
    int            value_counter;

    // Traffic settings
    int  mode            [PORTS];
    int  shared_percent  [PORTS];
    int  error_percent   [PORTS];
    int  snoop_delay     [PORTS];
    int  xbar_percent    [PORTS];
    int  cpl_percent     [PORTS];
    int  bisnp_percent   [PORTS];
    bit  xbar_hold       [PORTS];
    bit  cpl_hold        [PORTS];
    bit  bisnp_hold      [PORTS];
    bit  offer_in_reset  [PORTS];
    bit  answer_in_reset [PORTS];
    logic [51:0] hot_address [PORTS];
    int  hot_percent     [PORTS];
    int  read_shared_percent;
    int  write_percent;
    int  line_first;
    int  line_count;
    int  read_delay_min;
    int  read_delay_max;
    int  writeback_delay;
    int  evict_delay;
    bit  answer_codes;

    // Statistics
    longint xbar_total;
    int     class_count   [4];
    int     snoops_seen;
    int     answers_sent;
    int     retries_seen;
    int     done_count;

    function new();
      now = 0;
      value_counter       = 0;
      xbar_total          = 0;
      snoops_seen         = 0;
      answers_sent        = 0;
      retries_seen        = 0;
      done_count          = 0;
      read_shared_percent = 85;
      write_percent       = 50;
      line_first          = 0;
      line_count          = 1024;
      read_delay_min      = 4;
      read_delay_max      = 12;
      writeback_delay     = 8;
      evict_delay         = 4;
      answer_codes        = 0;
      for (int c = 0; c < 4; c++) begin
        class_count[c] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        next_tag[p]        = 16'(p * 16'h1111);
        mode[p]            = MODE_OFF;
        shared_percent[p]  = 50;
        error_percent[p]   = 0;
        snoop_delay[p]     = 16;
        xbar_percent[p]    = 100;
        cpl_percent[p]     = 100;
        bisnp_percent[p]   = 100;
        xbar_hold[p]       = 0;
        cpl_hold[p]        = 0;
        bisnp_hold[p]      = 0;
        offer_in_reset[p]  = 0;
        answer_in_reset[p] = 0;
        hot_address[p]     = '0;
        hot_percent[p]     = 0;
        offered[p]         = 0;
        log_crossbar[p]    = 0;
      end
      model_clear();
    endfunction

    function void model_clear();
      cache.delete();
      outstanding.delete();
      events.delete();
      snoop_log.delete();
      holder_state.delete();
      memory_value.delete();
      latest_value.delete();
      lost.delete();
      for (int p = 0; p < PORTS; p++) begin
        urgent[p].delete();
        directed[p].delete();
        resend[p].delete();
        snooped_keys[p].delete();
        answers[p].delete();
        offered[p] = 0;
      end
    endfunction


    function int private_table(input int p);
      return SHARED_TABLE[p] + PRIVATE_TARGET[p];
    endfunction

    function logic [45:0] line_dla(input int index);
      return {SHARED_DEV_BASE, 6'h00} + 46'(index);
    endfunction

    function logic [54:0] line_key(input int index);
      return {line_dla(index), SHARED_DEV};
    endfunction

    // Line index of a given lane, row and tag
    function int line_at(input int lane, input int row, input int tag);
      logic [8:0] set;
      set = {1'(lane >> 1), 7'(row), 1'(lane)};
      return int'(set ^ SHARED_DEV) + 512 * tag;
    endfunction

    function logic [51:0] host_address(input int p, input int index);
      logic [51:0] hpa;
      if (!reverse_map(p, SHARED_DEV, line_dla(index), hpa)) begin
        fail($sformatf("host %0d maps no address for shared line %0d", p, index));
      end
      return hpa;
    endfunction

    function logic [47:0] key_of(input int p, input logic [51:0] hpa);
      return {2'(p), hpa[51:6]};
    endfunction

    function logic [47:0] ensure_line(input int p, input logic [51:0] hpa, input logic [54:0] line);
      logic [47:0] key;
      line_t       entry;
      key = key_of(p, hpa);
      if (!cache.exists(key)) begin
        entry.state       = HOST_I;
        entry.busy        = IDLE;
        entry.value       = 0;
        entry.snooped     = 0;
        entry.snoop_kind  = 0;
        entry.snoop_entry = '0;
        entry.snoop_check = '0;
        entry.snoop_due   = 0;
        entry.hpa         = {hpa[51:6], 6'h00};
        entry.line        = line;
        cache[key]        = entry;
      end
      return key;
    endfunction

    function logic [47:0] line_of(input int p, input int index);
      return ensure_line(p, host_address(p, index), line_key(index));
    endfunction

    // -------------------------------------------------------------------------
    // Coherence checks
    // -------------------------------------------------------------------------

    function string line_name(input logic [54:0] line);
      return $sformatf("line %0d", int'(line[54:9] - line_dla(0)));
    endfunction

    function int holder(input int p, input logic [54:0] line);
      return holder_state.exists({2'(p), line}) ? holder_state[{2'(p), line}] : HOST_I;
    endfunction

    function void check_owners(input logic [54:0] line);
      int owners;
      int sharers;
      owners  = 0;
      sharers = 0;
      for (int p = 0; p < PORTS; p++) begin
        owners  += holder(p, line) >= HOST_E ? 1 : 0;
        sharers += holder(p, line) == HOST_S ? 1 : 0;
      end
      if (!lost.exists(line) && (owners > 1 || (owners == 1 && sharers > 0))) begin
        fail($sformatf("%s held by %0d owners and %0d sharers (%0d %0d %0d %0d)", line_name(line), owners, sharers,
                       holder(0, line), holder(1, line), holder(2, line), holder(3, line)));
      end
    endfunction

    function void set_state(input logic [47:0] key, input int state);
      int          p;
      logic [54:0] line;
      p                  = int'(key[47:46]);
      line               = cache[key].line;
      cache[key].state   = state;
      holder_state[{2'(p), line}] = state;
      check_owners(line);
    endfunction

    function void host_write(input logic [47:0] key);
      value_counter++;
      cache[key].value                    = value_counter;
      latest_value[cache[key].line]       = value_counter;
      set_state(key, HOST_M);
    endfunction

    // -------------------------------------------------------------------------
    // Requests
    // -------------------------------------------------------------------------

    function request_t start_request(input int p, input logic [47:0] key, input int op);
      request_t request;
      request.header   = request_header(cache[key].hpa, op, 16'h0, 43'(random64()), 13'(random64()));
      request.op       = op;
      request.coherent = 1;
      request.key      = key;
      request.value    = cache[key].value;
      request.due      = 0;
      request.sent     = 0;
      request.persistent = 0;
      cache[key].busy  = op;
      class_count[op]++;
      if (op == OP_EVICT) begin
        set_state(key, HOST_I);
      end
      return request;
    endfunction

    function request_t plain_request(input logic [127:0] header);
      request_t request;
      request.header   = header;
      request.op       = int'(header[55:52]);
      request.coherent = 0;
      request.key      = '0;
      request.value    = 0;
      request.due      = 0;
      request.sent     = 0;
      request.persistent = 0;
      return request;
    endfunction

    function bit make_shared(input int p, output request_t request);
      logic [47:0] key;
      int          op;
      for (int attempt = 0; attempt < 4; attempt++) begin
        key = line_of(p, line_first + int'(random_below(line_count)));
        if (cache[key].busy != IDLE || cache[key].snooped) begin
          continue;
        end
        case (cache[key].state)
          HOST_I: op = chance(read_shared_percent) ? OP_RD_SHARED : OP_RD_OWN;
          HOST_S: op = OP_EVICT;
          HOST_E: begin
            if (chance(write_percent)) begin
              host_write(key);
              continue;
            end
            op = OP_EVICT;
          end
          default: op = OP_WRITEBACK;
        endcase
        request = start_request(p, key, op);
        return 1;
      end
      return 0;
    endfunction

    function request_t make_private(input int p);
      logic [51:0] hpa;
      int          op;
      hpa = invert(decoder_at(p, version_done[p], 0), PRIVATE_TARGET[p], 52'(random64() % (64'd1 << 28)));
      op  = int'(random_below(4));
      if (chance(error_percent[p])) begin
        case (random_below(3))
          0: op = 4 + int'(random_below(12));
          1: hpa = 52'h0_0000_0001_0000 + 52'(random_below(1 << 20));
          default: hpa = {INVALID_BASE[p], 28'h0} + 52'(random64() % (64'd1 << 28));
        endcase
      end
      return plain_request(request_header(hpa, op, 16'h0, 43'(random64()), 13'(random64())));
    endfunction

    // Random header to a committed decoder, avoiding unwritten and shared entries
    function request_t make_translate(input int p);
      decoder_t    decoder;
      logic [51:0] hpa;
      logic [127:0] header;
      result_t     now;
      result_t     next;
      int          op;
      for (int attempt = 0; attempt < 8; attempt++) begin
        decoder = decoder_at(p, version_done[p], int'(random_below(4)));
        if (!decoder.committed) begin
          continue;
        end
        hpa = {decoder.base, 28'h0} + 52'(random64() % (64'(decoder.size) << 28));
        if (hot_percent[p] > 0 && chance(hot_percent[p])) begin
          hpa = hot_address[p];
        end
        op     = chance(error_percent[p]) ? 4 + int'(random_below(12)) : int'(random_below(4));
        header = request_header(hpa, op, 16'h0, 43'(random64()), 13'(random64()));
        now    = translate(p, version_done[p], version_done[p], header);
        next   = translate(p, version_head[p], version_head[p], header);
        if (now.kind != RESULT_UNKNOWN && next.kind != RESULT_UNKNOWN && now.kind != RESULT_SHARED &&
            next.kind != RESULT_SHARED) begin
          return plain_request(header);
        end
      end
      return plain_request(request_header(52'h0_0000_0000_1000, 0, 16'h0, 43'(random64()), 13'h0));
    endfunction

    function logic [15:0] take_tag(input int p);
      for (int attempt = 0; attempt < 65536; attempt++) begin
        next_tag[p]++;
        if (!outstanding.exists({2'(p), next_tag[p]})) begin
          break;
        end
      end
      return next_tag[p];
    endfunction

    function void next_offer(input int p);
      request_t request;
      bit       found;
      found = 0;
      for (int r = 0; r < resend[p].size(); r++) begin
        if (resend[p][r].due <= now) begin
          urgent[p].push_back(resend[p][r]);
          resend[p].delete(r);
          break;
        end
      end
      if (urgent[p].size() > 0) begin
        request = urgent[p].pop_front();
        found   = 1;
      end else if (directed[p].size() > 0) begin
        request = directed[p].pop_front();
        found   = 1;
      end else if (mode[p] == MODE_COHERENT) begin
        found = chance(shared_percent[p]) && make_shared(p, request);
        if (!found) begin
          request = make_private(p);
          found   = 1;
        end
      end else if (mode[p] == MODE_TRANSLATE) begin
        request = make_translate(p);
        found   = 1;
      end
      if (found) begin
        request.header[71:56] = take_tag(p);
        offer[p]              = request;
        offered[p]            = 1;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Device side of the crossbar
    // -------------------------------------------------------------------------

    function void schedule(input int delay, input int kind, input logic [17:0] id, input int value);
      event_t item;
      item.due   = now + longint'(delay);
      item.kind  = kind;
      item.id    = id;
      item.value = value;
      events.push_back(item);
    endfunction

    function void device_take(input int p, input logic [127:0] header);
      logic [17:0] id;
      request_t    request;
      logic [54:0] line;
      int          value;
      id = {2'(p), header[71:56]};
      xbar_total++;
      if (log_crossbar[p]) begin
        crossbar_log[p].push_back(header);
      end
      if (!outstanding.exists(id)) begin
        return;
      end
      request = outstanding[id];
      if (!request.coherent) begin
        outstanding.delete(id);
        return;
      end
      line = {header[51:6], header[80:72]};
      if (line != cache[request.key].line) begin
        fail($sformatf("host %0d request for %s left for device line %h", p, line_name(cache[request.key].line), line));
        return;
      end
      case (request.op)
        OP_RD_SHARED, OP_RD_OWN: begin
          for (int q = 0; q < PORTS; q++) begin
            if (q != p && !lost.exists(line) &&
                (holder(q, line) >= HOST_E || (request.op == OP_RD_OWN && holder(q, line) == HOST_S))) begin
              fail($sformatf("host %0d %s of %s granted while host %0d holds it in state %0d", p,
                             request.op == OP_RD_OWN ? "RD_OWN" : "RD_SHARED", line_name(line), q, holder(q, line)));
            end
          end
          value = memory_value.exists(line) ? memory_value[line] : 0;
          if (!lost.exists(line) && latest_value.exists(line) && value != latest_value[line]) begin
            fail($sformatf("host %0d reads %s with value %0d, but %0d was written", p, line_name(line), value,
                           latest_value[line]));
          end
          schedule(read_delay_min + int'(random_below(read_delay_max - read_delay_min + 1)), EVENT_DATA, id, value);
        end
        OP_WRITEBACK: begin
          memory_value[line] = request.value;
          schedule(writeback_delay, EVENT_DONE, id, 0);
        end
        default: schedule(evict_delay, EVENT_DONE, id, 0);
      endcase
    endfunction

    function void host_completion(input int p, input logic [63:0] word);
      logic [17:0] id;
      request_t    request;
      id = {2'(p), word[15:0]};
      if (!outstanding.exists(id)) begin
        return;
      end
      request = outstanding[id];
      outstanding.delete(id);
      if (int'(word[23:20]) == STATUS_RETRY || request.persistent) begin
        retries_seen += int'(word[23:20]) == STATUS_RETRY ? 1 : 0;
        request.due = now + 2 + longint'(random_below(8));
        resend[p].push_back(request);
      end else if (request.coherent) begin
        fail($sformatf("host %0d coherent request %h answered with completion %h", p, request.header, word));
        cache[request.key].busy = IDLE;
      end
    endfunction

    function void run_events();
      event_t      item;
      request_t    request;
      logic [47:0] key;
      for (int e = 0; e < events.size(); ) begin
        item = events[e];
        if (item.due > now) begin
          e++;
          continue;
        end
        events.delete(e);
        if (!outstanding.exists(item.id)) begin
          continue;
        end
        request = outstanding[item.id];
        key     = request.key;
        outstanding.delete(item.id);
        done_count++;
        if (item.kind == EVENT_DATA) begin
          cache[key].value = item.value;
          cache[key].busy  = IDLE;
          set_state(key, request.op == OP_RD_OWN ? HOST_E : HOST_S);
        end else begin
          cache[key].busy = IDLE;
          if (request.op == OP_WRITEBACK && cache[key].state == HOST_M) begin
            set_state(key, HOST_E);
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Snoops
    // -------------------------------------------------------------------------

    function void host_snoop(input int p, input logic [63:0] message);
      logic [51:0]   hpa;
      logic [47:0]   key;
      result_t       forward;
      logic [8:0]    dev;
      logic [45:0]   dla;
      snoop_record_t record;
      snoops_seen++;
      hpa = {message[61:16], 6'h00};
      if (message[1] !== 1'b0 || message != bisnp_message(message[1:0], message[6:2], message[14:7], hpa)) begin
        fail($sformatf("host %0d BISnp %h has a wrong type or parity", p, message));
      end
      forward = translate_now(p, request_header(hpa, OP_RD_SHARED, 16'h0, 43'h0, 13'h0));
      if (forward.kind != RESULT_SHARED) begin
        fail($sformatf("host %0d BISnp %h names address %h outside the host's shared segments", p, message, hpa));
        return;
      end
      dev = forward.word[80:72];
      dla = forward.word[51:6];
      if (message[14:7] != line_check(dev, dla)) begin
        fail($sformatf("host %0d BISnp %h: line check %h, the address gives %h", p, message, message[14:7],
                       line_check(dev, dla)));
      end
      if (int'(message[6:5]) != line_lane(dev, dla)) begin
        fail($sformatf("host %0d BISnp %h: tracker lane %0d, the line is in lane %0d", p, message, message[6:5],
                       line_lane(dev, dla)));
      end
      key = ensure_line(p, hpa, {dla, dev});
      if (cache[key].snooped) begin
        fail($sformatf("host %0d got a second BISnp for %s before answering the first", p,
                       line_name(cache[key].line)));
        return;
      end
      cache[key].snooped     = 1;
      cache[key].snoop_kind  = int'(message[1:0]);
      cache[key].snoop_entry = message[6:2];
      cache[key].snoop_check = message[14:7];
      // Due one cycle early, because the answer is driven on the next edge,
      // so that the BIRsp is taken snoop_delay cycles after its BISnp
      cache[key].snoop_due   = now + longint'(snoop_delay[p]) - 1;
      snooped_keys[p].push_back(key);
      record.port = p;
      record.kind = int'(message[1:0]);
      record.key  = key;
      record.seen = now;
      snoop_log.push_back(record);
    endfunction

    // Answers follow the host rules: wait for a read's data, write a modified
    // line back first and answer after the writeback completes.
    function void answer_snoops(input int p);
      logic [47:0] key;
      int          after;
      int          code;
      request_t    request;
      for (int s = 0; s < snooped_keys[p].size(); ) begin
        key = snooped_keys[p][s];
        if (cache[key].snoop_due > now || cache[key].busy == OP_RD_SHARED || cache[key].busy == OP_RD_OWN ||
            cache[key].busy == OP_WRITEBACK) begin
          s++;
          continue;
        end
        if (cache[key].busy == IDLE && cache[key].state == HOST_M) begin
          request = start_request(p, key, OP_WRITEBACK);
          urgent[p].push_back(request);
          s++;
          continue;
        end
        after = HOST_I;
        if (cache[key].snoop_kind == SNOOP_DATA && (cache[key].state == HOST_S || cache[key].state == HOST_E)) begin
          after = HOST_S;
        end
        set_state(key, after);
        code = after == HOST_S ? 1 : (answer_codes && chance(50) ? 2 + int'(random_below(2)) : 0);
        answers[p].push_back({17'(random64()), cache[key].snoop_check, cache[key].snoop_entry, 2'(code)});
        answers_sent++;
        cache[key].snooped = 0;
        snooped_keys[p].delete(s);
      end
    endfunction


    function void traffic_off();
      for (int p = 0; p < PORTS; p++) begin
        mode[p] = MODE_OFF;
      end
    endfunction

    function void ready_all();
      for (int p = 0; p < PORTS; p++) begin
        xbar_percent[p]  = 100;
        cpl_percent[p]   = 100;
        bisnp_percent[p] = 100;
        xbar_hold[p]     = 0;
        cpl_hold[p]      = 0;
        bisnp_hold[p]    = 0;
      end
    endfunction

    // Directed request of a host that follows the host rules
    function void host_request(input int p, input int op, input int index);
      logic [47:0] key;
      request_t    request;
      bit          legal;
      key = line_of(p, index);
      case (op)
        OP_RD_SHARED, OP_RD_OWN: legal = cache[key].state == HOST_I;
        OP_EVICT: legal = cache[key].state == HOST_S || cache[key].state == HOST_E;
        default: legal = cache[key].state == HOST_M;
      endcase
      if (!legal || cache[key].busy != IDLE || cache[key].snooped) begin
        fail($sformatf("bench: host %0d op %0d on line %0d in state %0d busy %0d", p, op, index, cache[key].state,
                       cache[key].busy));
        return;
      end
      request = start_request(p, key, op);
      directed[p].push_back(request);
    endfunction

    function int host_state(input int p, input int index);
      return cache[line_of(p, index)].state;
    endfunction

    function void host_write_line(input int p, input int index);
      logic [47:0] key;
      key = line_of(p, index);
      if (cache[key].state < HOST_E || cache[key].busy != IDLE || cache[key].snooped) begin
        fail($sformatf("bench: host %0d writes line %0d in state %0d", p, index, cache[key].state));
        return;
      end
      host_write(key);
    endfunction

    // Host sequence before a core reset alone: write back dirty lines
    function void write_back_all();
      request_t request;
      foreach (cache[key]) begin
        if (cache[key].state == HOST_M && cache[key].busy == IDLE && !cache[key].snooped) begin
          request = start_request(int'(key[47:46]), key, OP_WRITEBACK);
          directed[int'(key[47:46])].push_back(request);
        end
      end
    endfunction

    // Evicts every clean line held, of one line index or of all (-1)
    function void evict_all(input int index);
      request_t request;
      foreach (cache[key]) begin
        if ((cache[key].state == HOST_S || cache[key].state == HOST_E) && cache[key].busy == IDLE &&
            !cache[key].snooped && (index < 0 || cache[key].line == line_key(index))) begin
          request = start_request(int'(key[47:46]), key, OP_EVICT);
          directed[int'(key[47:46])].push_back(request);
        end
      end
    endfunction

    // Hosts drop their shared lines and abandon BISnp and requests in flight.
    // A host may keep a header or an answer offered through the reset.
    function void abandon_all();
      request_t    kept_offer  [PORTS];
      bit          kept        [PORTS];
      logic [31:0] kept_answers [PORTS][$];
      foreach (cache[key]) begin
        if (cache[key].state == HOST_M) begin
          fail($sformatf("bench: host %0d drops dirty %s at reset", key[47:46], line_name(cache[key].line)));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        kept[p]       = offered[p] && offer_in_reset[p] && !offer[p].coherent;
        kept_offer[p] = offer[p];
        kept_answers[p] = answers[p];
      end
      model_clear();
      for (int p = 0; p < PORTS; p++) begin
        offered[p] = kept[p];
        offer[p]   = kept_offer[p];
        if (answer_in_reset[p]) begin
          answers[p] = kept_answers[p];
        end
      end
    endfunction

    function void sample_port(input int p, input bit request, input bit crossbar, input logic [127:0] header,
                              input bit completion, input logic [63:0] word, input bit snoop,
                              input logic [63:0] message, input bit answer);
      logic [17:0] id;
      if (request) begin
        id = {2'(p), offer[p].header[71:56]};
        offer[p].sent   = now;
        outstanding[id] = offer[p];
        offered[p]      = 0;
      end
      if (crossbar) begin
        device_take(p, header);
      end
      if (completion) begin
        host_completion(p, word);
      end
      if (snoop) begin
        host_snoop(p, message);
      end
      if (answer) begin
        void'(answers[p].pop_front());
      end
    endfunction

    function void drive_port(input int p, input bit live);
      if (!offered[p]) begin
        next_offer(p);
      end
      drive_req_valid[p]   = offered[p] && (live || offer_in_reset[p]);
      drive_req_hdr[p]     = offered[p] ? offer[p].header : {random64(), random64()};
      drive_xbar_ready[p]  = !xbar_hold[p] && chance(xbar_percent[p]);
      drive_cpl_ready[p]   = !cpl_hold[p] && chance(cpl_percent[p]);
      drive_bisnp_ready[p] = !bisnp_hold[p] && chance(bisnp_percent[p]);
      drive_birsp_valid[p] = answers[p].size() > 0 && (live || answer_in_reset[p]);
      drive_birsp_msg[p]   = answers[p].size() > 0 ? answers[p][0] : 32'(random64());
    endfunction

    function bit idle();
      if (outstanding.size() != 0 || events.size() != 0) begin
        return 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (mode[p] != MODE_OFF || offered[p] || urgent[p].size() != 0 || directed[p].size() != 0 ||
            resend[p].size() != 0 || snooped_keys[p].size() != 0 || answers[p].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void report(input string what, input int limit);
      fail($sformatf("%s: traffic still outstanding after %0d cycles (%0d requests, %0d events)", what, limit,
                     outstanding.size(), events.size()));
      foreach (outstanding[id]) begin
        note($sformatf("outstanding port %0d request %h sent at cycle %0d", id[17:16], outstanding[id].header,
                       outstanding[id].sent));
      end
    endfunction

    function bit busy(input int p, input int index);
      return cache[line_of(p, index)].busy != IDLE;
    endfunction

  endclass

  host_model model = new();

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;
    if (rst_n === 1'b1) begin
      since_release++;
      if (since_release > 2) begin
        for (int p = 0; p < PORTS; p++) begin
          model.sample_port(p, req_valid[p] === 1'b1 && req_ready[p] === 1'b1,
                            xbar_valid[p] === 1'b1 && xbar_ready[p] === 1'b1, xbar_hdr[p],
                            cpl_valid[p] === 1'b1 && cpl_ready[p] === 1'b1, cpl_hdr[p],
                            bisnp_valid[p] === 1'b1 && bisnp_ready[p] === 1'b1, bisnp_msg[p],
                            birsp_valid[p] === 1'b1 && birsp_ready[p] === 1'b1);
        end
      end
    end else begin
      since_release = 0;
    end
    model.run_events();
    for (int p = 0; p < PORTS; p++) begin
      model.answer_snoops(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      model.drive_port(p, rst_n === 1'b1 && since_release >= 2);
      req_valid[p]   <= model.drive_req_valid[p];
      req_hdr[p]     <= model.drive_req_hdr[p];
      xbar_ready[p]  <= model.drive_xbar_ready[p];
      cpl_ready[p]   <= model.drive_cpl_ready[p];
      bisnp_ready[p] <= model.drive_bisnp_ready[p];
      birsp_valid[p] <= model.drive_birsp_valid[p];
      birsp_msg[p]   <= model.drive_birsp_msg[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Test helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit quiet();
    return model.idle() && g_port[0].u_check.outstanding() == 0 && g_port[1].u_check.outstanding() == 0 &&
           g_port[2].u_check.outstanding() == 0 && g_port[3].u_check.outstanding() == 0;
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet()) begin
      model.report(what, limit);
    end
    wait_cycles(12);
  endtask

  task automatic host_wait(input int p, input int index, input int limit);
    int waited;
    waited = 0;
    while (model.busy(p, index) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.busy(p, index)) begin
      fail($sformatf("host %0d request on line %0d not done after %0d cycles", p, index, limit));
    end
  endtask

  task automatic host_do(input int p, input int op, input int index);
    model.host_request(p, op, index);
    host_wait(p, index, 4000);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset(input real length_ns);
    #(real'(random_below(1000)) / 100.0);
    rst_n = 1'b0;
    model.abandon_all();
    for (int p = 0; p < PORTS; p++) begin
      store_core_reset(p);
    end
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    #(real'(random_below(1000)) / 100.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_init_done();
    logic [63:0] data;
    for (int poll = 0; poll < 20; poll++) begin
      u_ring.read_value(-1, TOP_STATUS, data);
      if (data[1]) begin
        return;
      end
    end
    fail("filter initialization did not end");
  endtask

  task automatic power_on();
    repeat (6) @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_init_done();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  task automatic set_decoder(input int p, input int n, input logic [23:0] base, input logic [23:0] size,
                             input logic [2:0] ways, input logic [2:0] gran, input int table_base);
    u_ring.write_expect(p, 16'(16 * n + 2), 64'({gran, ways}));
    u_ring.write_expect(p, 16'(16 * n + 0), 64'(base));
    u_ring.write_expect(p, 16'(16 * n + 1), 64'(size));
    u_ring.write_expect(p, 16'(16 * n + 3), 64'(table_base));
    u_ring.write_expect(p, 16'(16 * n + 4), 64'd1);
  endtask

  function automatic descriptor_t private_descriptor(input int p);
    descriptor_t descriptor;
    descriptor            = descriptor_t'(57'(random64()));
    descriptor.valid      = 1'b1;
    descriptor.shared     = 1'b0;
    descriptor.perm_read  = 1'b1;
    descriptor.perm_write = 1'b1;
    descriptor.dev        = 9'(9'h100 + p);
    return descriptor;
  endfunction

  // +ring_at_speed keeps the ring at its own period throughout, as the power
  // run needs: no clock may run faster there than the constraints time it.
  task automatic ring_fast();
    if (!$test$plusargs("ring_at_speed")) begin
      ring_half = FAST_HALF;
    end
  endtask

  task automatic ring_spec();
    ring_half = RING_HALF;
    repeat (2) @(posedge ring_clk);
  endtask

  // Decoder 0 of each port holds the shared segment at one target and
  // private memory at another; window 0 maps the shared segment back.
  task automatic configure_base();
    descriptor_t descriptor;
    logic [63:0] data;
    ring_fast();
    for (int p = 0; p < PORTS; p++) begin
      u_ring.write_expect(p, REG_ENTRY + 16'(model.private_table(p)), 64'(private_descriptor(p)));
      descriptor            = '0;
      descriptor.valid      = 1'b1;
      descriptor.shared     = 1'b1;
      descriptor.perm_read  = 1'b1;
      descriptor.perm_write = 1'b1;
      descriptor.dev        = SHARED_DEV;
      descriptor.ld         = 4'(p);
      descriptor.dev_base   = SHARED_DEV_BASE;
      u_ring.write_expect(p, REG_ENTRY + 16'(SHARED_TABLE[p] + 16 * SHARED_SEG[p] + SHARED_TARGET[p]),
                          64'(descriptor));
      set_decoder(p, 0, SHARED_BASE[p], SHARED_SIZE[p], SHARED_WAYS[p], SHARED_GRAN[p], SHARED_TABLE[p]);
      u_ring.write_expect(p, REG_WINDOW + 0, 64'({1'b1, SHARED_DEV}));
      u_ring.write_expect(p, REG_WINDOW + 1, 64'(SHARED_DEV_BASE));
      u_ring.write_expect(p, REG_WINDOW + 2, 64'({6'(SHARED_SEG[p]), 4'(SHARED_TARGET[p]), 4'd0}));
    end

    // Window read-back, whose device base has high bits set
    for (int p = 0; p < PORTS; p++) begin
      u_ring.read_value(p, REG_WINDOW + 1, data);
      if (data[39:0] != SHARED_DEV_BASE) begin
        fail($sformatf("port %0d window 0 device base reads %h, written %h", p, data[39:0], SHARED_DEV_BASE));
      end
    end
    ring_spec();
    for (int index = 0; index < 16; index++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (translate_now(p, request_header(model.host_address(p, index), OP_RD_SHARED, 16'h0, 43'h0, 13'h0)).word[51:6]
            != model.line_dla(index)) begin
          fail($sformatf("bench: host %0d address of shared line %0d does not map back", p, index));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vector files
  // ---------------------------------------------------------------------------

  logic [127:0] vectors [VECTOR_WORDS];

  task automatic load_vectors(input string path);
    for (int w = 0; w < VECTOR_WORDS; w++) begin
      vectors[w] = '0;
    end
    $readmemh(path, vectors);
  endtask

  function automatic int vector_records();
    for (int r = 0; r < VECTOR_WORDS / 4; r++) begin
      if (vectors[4 * r][127:120] == 8'(KIND_END)) begin
        return r;
      end
      if (vectors[4 * r][127:120] == 8'h00 || $isunknown(vectors[4 * r])) begin
        fail($sformatf("vector record %0d has no kind", r));
        return r;
      end
    end
    fail("vector file has no end record");
    return 0;
  endfunction

  task automatic vector_ring(input int record, input bit late);
    logic [127:0] head;
    int           port;
    int           status;
    int           expected;
    logic [63:0]  data;
    head = vectors[4 * record];
    port = int'(head[119:116]);
    if (head[127:120] == 8'(KIND_WRITE) && !late) begin
      u_ring.write(port, head[111:96], head[63:0], status, expected);
      if (status != int'(head[95:88]) || expected != int'(head[95:88])) begin
        fail($sformatf("write %h at port %0d: status %0d, bench %0d, model %0d", head[111:96], port, status,
                       expected, head[95:88]));
      end
    end else if ((head[127:120] == 8'(KIND_READ) && !late) || (head[127:120] == 8'(KIND_CHECK) && late)) begin
      u_ring.read(port, head[111:96], status, data);
      if (status != int'(head[95:88])) begin
        fail($sformatf("read %h at port %0d: status %0d, model %0d", head[111:96], port, status, head[95:88]));
      end else if (status == RING_OK && (data & vectors[4 * record + 2][63:0]) !== vectors[4 * record + 1][63:0]) begin
        fail($sformatf("read %h at port %0d: %h, model %h", head[111:96], port, data & vectors[4 * record + 2][63:0],
                       vectors[4 * record + 1][63:0]));
      end
    end
  endtask

  // The bench reference must agree with the model on every header
  function automatic void vector_header(input int record);
    logic [127:0] head;
    int           port;
    result_t      result;
    int           kind;
    head   = vectors[4 * record];
    port   = int'(head[119:116]);
    kind   = int'(head[115:112]);
    result = translate_now(port, vectors[4 * record + 1]);
    if (result.kind != kind || result.word != vectors[4 * record + 2] ||
        (kind == RESULT_SHARED && result.request != vectors[4 * record + 3][63:0])) begin
      fail($sformatf("reference and model differ on header %h: bench %0d %h, model %0d %h", vectors[4 * record + 1],
                     result.kind, result.word, kind, vectors[4 * record + 2]));
    end
    model.directed[port].push_back(model.plain_request(vectors[4 * record + 1]));
  endfunction

  // Records of the ports in the mask only
  task automatic run_vectors(input string path, input logic [3:0] ports);
    int records;
    load_vectors(path);
    records = vector_records();
    ring_fast();
    for (int r = 0; r < records; r++) begin
      if (ports[vectors[4 * r][117:116]]) begin
        vector_ring(r, 0);
      end
    end
    ring_spec();
    for (int r = 0; r < records; r++) begin
      if (vectors[4 * r][127:120] == 8'(KIND_HEADER) && ports[vectors[4 * r][117:116]]) begin
        vector_header(r);
      end
    end
    wait_quiet(20000, path);
    ring_fast();
    for (int r = 0; r < records; r++) begin
      if (ports[vectors[4 * r][117:116]]) begin
        vector_ring(r, 1);
      end
    end
    ring_spec();
    note($sformatf("%s: %0d records", path, records));
  endtask

  // Reference functions against the model, without the design
  task automatic cross_check();
    int          records;
    logic [56:0] data;
    int          outcome;
    logic [8:0]  dev;
    logic [45:0] dla;
    logic [51:0] hpa;
    int          port;
    int          status;
    logic [63:0] value;
    logic [63:0] mask;
    bit          known;
    logic [69:0] message;
    load_vectors("tests/cases/secded.hex");
    records = vector_records();
    for (int r = 0; r < records; r++) begin
      if (secded_encode(vectors[4 * r + 1][56:0]) != vectors[4 * r + 2][63:0]) begin
        fail($sformatf("reference encodes %h as %h, model %h", vectors[4 * r + 1][56:0],
                       secded_encode(vectors[4 * r + 1][56:0]), vectors[4 * r + 2][63:0]));
      end
      secded_decode(vectors[4 * r + 3][63:0], data, outcome);
      if (outcome != int'(vectors[4 * r][115:112]) || (outcome != ECC_UNCORRECTABLE && data != vectors[4 * r][56:0])) begin
        fail($sformatf("reference decodes %h as %0d %h, model %0d %h", vectors[4 * r + 3][63:0], outcome, data,
                       vectors[4 * r][115:112], vectors[4 * r][56:0]));
      end
    end
    load_vectors("tests/cases/filter.hex");
    records = vector_records();
    for (int r = 0; r < records; r++) begin
      dev = vectors[4 * r + 1][8:0];
      dla = vectors[4 * r + 1][54:9];
      if (vectors[4 * r + 2][25:0] != {line_set(dev, dla), 2'(line_lane(dev, dla)), line_row(dev, dla),
                                       line_check(dev, dla)} || vectors[4 * r + 3][45:0] != line_tag(dev, dla)) begin
        fail($sformatf("reference and model differ on filter line %h", vectors[4 * r + 1]));
      end
    end
    load_vectors("tests/cases/revmap.hex");
    records = vector_records();
    for (int r = 0; r < records; r++) begin
      port = 4 + int'(vectors[4 * r][119:116]);
      case (int'(vectors[4 * r][127:120]))
        KIND_WRITE: begin
          store_begin(port);
          status = store_write(port, vectors[4 * r][111:96], vectors[4 * r][63:0]);
          store_end(port, status == RING_OK);
          if (status != int'(vectors[4 * r][95:88])) begin
            fail($sformatf("reference and model differ on write status at %h", vectors[4 * r][111:96]));
          end
        end
        KIND_READ: begin
          status = store_read(port, vectors[4 * r][111:96], value, mask, known);
          if (status != int'(vectors[4 * r][95:88]) ||
              (known && (value & vectors[4 * r + 2][63:0]) != vectors[4 * r + 1][63:0])) begin
            fail($sformatf("reference and model differ on read at %h", vectors[4 * r][111:96]));
          end
        end
        KIND_SNOOP: begin
          message = vectors[4 * r + 1][69:0];
          if (reverse_map(port, message[23:15], message[69:24], hpa)) begin
            if (vectors[4 * r][115:112] != 4'd0 ||
                vectors[4 * r + 2][63:0] != bisnp_message(message[1:0], message[6:2], message[14:7], hpa)) begin
              fail($sformatf("reference and model differ on snoop %h", message));
            end
          end else if (vectors[4 * r][115:112] != 4'd1 ||
                       vectors[4 * r + 2][14:0] != snoop_response(2'd0, message[6:2], message[14:7])) begin
            fail($sformatf("reference and model differ on unmatched snoop %h", message));
          end
        end
        default: ;
      endcase
    end
    note("reference functions agree with the model");
  endtask

  // ---------------------------------------------------------------------------
  // Run: interleave
  // ---------------------------------------------------------------------------

  // Entries that decoder 2 reaches in its next configuration get private
  // descriptors, so that a header in flight across the commit is private
  // under both configurations.
  task automatic cover_entries(input int port, input int targets, input int segments);
    logic [63:0] word;
    logic [56:0] data;
    int          outcome;
    int          index;
    for (int segment = 0; segment < segments; segment++) begin
      for (int target = 0; target < targets; target++) begin
        index = 16 * segment + target;
        outcome = ECC_UNCORRECTABLE;
        if (entry_at(port, index, version_done[port], word)) begin
          secded_decode(word, data, outcome);
        end
        if (outcome == ECC_UNCORRECTABLE || data[1]) begin
          u_ring.write_expect(port, REG_ENTRY + 16'(index), 64'(private_descriptor(port)));
        end
      end
    end
  endtask

  task automatic run_interleave();
    logic [23:0] base;
    int          ways;

    // Every interleave mode at 256 B and 16 KB, from the model's vectors
    cross_check();
    run_vectors("tests/cases/interleave.hex", 4'b1111);

    // Random headers at full rate, then under backpressure
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p]          = MODE_TRANSLATE;
      model.error_percent[p] = 10;
    end
    wait_cycles(800);
    for (int p = 0; p < PORTS; p++) begin
      model.xbar_percent[p] = 70;
      model.cpl_percent[p]  = 60;
    end
    wait_cycles(800);
    model.ready_all();

    // Decoder commits during full traffic, at the granularities between the
    // extremes
    ring_fast();
    for (int p = 0; p < PORTS; p++) begin
      base = decoder_at(p, version_done[p], 2).base;
      ways = int'(random_below(8));
      cover_entries(p, target_count(3'(ways)), 2);
      set_decoder(p, 2, base, 24'(2 * target_count(3'(ways))), 3'(ways), 3'(1 + p + p / 2), 0);
    end

    // DR-9: two ways at 1 KB to three ways at 256 B, ways staged first, with
    // headers at base + 0x400 throughout
    for (int p = 0; p < PORTS; p += 2) begin
      cover_entries(p, 3, 1);
      base = decoder_at(p, version_done[p], 2).base;
      set_decoder(p, 2, base, 24'd2, 3'd1, 3'd2, 0);
      model.hot_address[p] = {base, 28'h0} + 52'h400;
      model.hot_percent[p] = 50;
      wait_cycles(100);
      u_ring.write_expect(p, 16'(16 * 2 + 2), 64'({3'd2, 3'd5}));
      u_ring.write_expect(p, 16'(16 * 2 + 2), 64'({3'd0, 3'd5}));
      u_ring.write_expect(p, 16'(16 * 2 + 1), 64'd3);
      wait_cycles(100);
      u_ring.write_expect(p, 16'(16 * 2 + 4), 64'd1);
      wait_cycles(150);
      model.hot_percent[p] = 0;
    end
    ring_spec();
    model.traffic_off();
    wait_quiet(5000, "interleave");
    stage_every_decoder();
  endtask

  // The staging copies of every decoder of every port, written with a value
  // and then its complement, are read back after the writes to all others.
  task automatic stage_every_decoder();
    logic [23:0] value [PORTS][DECODER_SLOTS][2];

    ring_fast();
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int n = 0; n < DECODER_SLOTS; n++) begin
          for (int f = 0; f < 2; f++) begin
            value[p][n][f] = pass == 0 ? 24'(random64()) : ~value[p][n][f];
            u_ring.write_expect(p, 16'(16 * n + f), 64'(value[p][n][f]));
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int n = 0; n < DECODER_SLOTS; n++) begin
          for (int f = 0; f < 2; f++) begin
            u_ring.read_expect(p, 16'(16 * n + f));
          end
        end
      end
    end
    ring_spec();
  endtask

  // ---------------------------------------------------------------------------
  // Run: errors
  // ---------------------------------------------------------------------------

  task automatic run_errors();
    logic [63:0] baseline [PORTS];
    logic [63:0] value;
    int          retries;
    int          completions;
    longint      started;
    longint      written;

    // Every error completion, and single and double check-bit errors in
    // segment entries, from the model's vectors
    run_vectors("tests/cases/errors.hex", 4'b1001);
    configure_base();

    // RETRY: host 1 holds 14 lines modified and answers slowly, so host 0's
    // reads park and fill its shared buffer
    for (int k = 0; k < 14; k++) begin
      model.host_request(1, OP_RD_OWN, 100 + k);
    end
    model.host_request(0, OP_RD_OWN, 200);
    wait_quiet(4000, "exclusive lines");
    for (int k = 0; k < 14; k++) begin
      model.host_write_line(1, 100 + k);
    end
    model.host_write_line(0, 200);
    u_ring.read_value(0, REG_COUNTER + 2, baseline[0]);
    retries        = g_port[0].u_check.retry_count;
    completions    = g_port[0].u_check.cpl_count;
    model.snoop_delay[1] = 900;
    started        = cycle;
    for (int k = 0; k < 14; k++) begin
      model.host_request(0, OP_RD_SHARED, 100 + k);
    end
    wait_cycles(200);
    if (g_port[0].u_check.retry_count == retries) begin
      fail("no RETRY completion while the shared buffer of port 0 was full");
    end

    // A writeback uses the reserved entries and is never held by parked reads
    model.host_request(0, OP_WRITEBACK, 200);
    for (int p = 0; p < 2; p++) begin
      model.directed[0].push_back(model.make_private(0));
    end
    host_wait(0, 200, 600);
    written = cycle;
    if (written - started > 800) begin
      fail("writeback waited behind the parked reads");
    end
    wait_quiet(8000, "parked reads");
    model.snoop_delay[1] = 16;
    u_ring.read_value(0, REG_COUNTER + 4, value);
    if (value[31:0] != 32'(g_port[0].u_check.retry_count)) begin
      fail($sformatf("port 0 RETRY counter %0d, completions seen %0d", value[31:0], g_port[0].u_check.retry_count));
    end
    u_ring.read_value(0, REG_COUNTER + 2, value);
    if (value[31:0] - baseline[0][31:0] != 32'(g_port[0].u_check.cpl_count - completions) &&
        value[31:0] - baseline[0][31:0] != 32'(g_port[0].u_check.cpl_count - completions -
                                               (g_port[0].u_check.retry_count - retries))) begin
      fail($sformatf("port 0 error completion counter moved by %0d", value[31:0] - baseline[0][31:0]));
    end

    // Completions under backpressure
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p]          = MODE_COHERENT;
      model.shared_percent[p] = 30;
      model.error_percent[p] = 40;
      model.cpl_percent[p]   = 30;
    end
    wait_cycles(2500);
    model.traffic_off();
    model.ready_all();
    wait_quiet(5000, "errors");
  endtask

  // ---------------------------------------------------------------------------
  // Run: ring
  // ---------------------------------------------------------------------------

  task automatic check_forwarding();
    packet_t packet;
    packet_t back;
    bit             received;
    for (int hop = 5; hop < 16; hop += 4) begin
      packet = u_ring.make_packet(hop, int'(random_below(2)), 16'(random64()), random64());
      u_ring.send_packet(packet);
      u_ring.receive_packet(back, received, 200);
      packet[0][15:12] = 4'(hop - 5);
      if (!received || back != packet) begin
        fail($sformatf("request with hop %0d came back as %h", hop, back));
      end
    end
    packet       = u_ring.make_packet(int'(random_below(16)), 2, 16'(random64()), random64());
    packet[0][9:8] = 2'(random_below(4));
    u_ring.send_packet(packet);
    u_ring.receive_packet(back, received, 200);
    if (!received || back != packet) begin
      fail($sformatf("response %h came back as %h", packet, back));
    end
  endtask

  task automatic run_ring();
    logic [63:0] value;
    logic [63:0] back;
    descriptor_t descriptor;
    int          status;
    int          index;

    configure_base();
    ring_fast();
    for (int p = 0; p < PORTS; p++) begin
      descriptor       = private_descriptor(p);
      descriptor.valid = 1'b0;
      u_ring.write_expect(p, REG_ENTRY + 16'(model.private_table(p) + 2), 64'(descriptor));
      set_decoder(p, 2, INVALID_BASE[p], 24'd1, 3'd0, 3'd0, model.private_table(p) + 2);
    end
    ring_spec();
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p]           = MODE_COHERENT;
      model.shared_percent[p] = 30;
      model.error_percent[p]  = 20;
    end
    wait_cycles(200);

    // Reads and writes of every node during full traffic, with read-back of
    // raw codewords
    for (int p = 0; p < PORTS; p++) begin
      u_ring.read_value(p, REG_COUNTER + 16'(p + 1), value);
      u_ring.read_expect(p, 16'(p));
      u_ring.read_expect(p, REG_WINDOW + 16'(p % 3));
      index = 600 + 8 * p;
      u_ring.write_expect(p, REG_ENTRY + 16'(index), random64());
      u_ring.read_expect(p, REG_ENTRY + 16'(index));
      u_ring.write_expect(p, REG_RAW + 16'(index), random64());
      u_ring.read_expect(p, REG_ENTRY + 16'(index));
    end
    u_ring.read_value(-1, TOP_STATUS, value);
    if (value[1:0] != 2'b10) begin
      fail($sformatf("top status %b, expected init done and no fatal error", value[1:0]));
    end
    u_ring.read_value(-1, TOP_RETRIES, value);

    // DR-8: table writes to other rows of a bank while headers are held in
    // the pipeline by crossbar backpressure (ports 0 and 2) or completion
    // backpressure (ports 1 and 3), and a write to an entry in use
    for (int p = 0; p < PORTS; p++) begin
      model.shared_percent[p] = 0;
      model.error_percent[p]  = p % 2 == 0 ? 0 : 70;
      model.xbar_hold[p]      = p % 2 == 0;
      model.cpl_hold[p]       = p % 2 == 1;
      wait_cycles(30);
      for (int k = 1; k < 3; k++) begin
        u_ring.write_expect(p, REG_ENTRY + 16'(model.private_table(p) + 32 * k), 64'(private_descriptor(p)));
        u_ring.write_expect(p, REG_ENTRY + 16'(model.private_table(p) + 2 + 32 * k), 64'(private_descriptor(p)));
      end
      u_ring.write_expect(p, REG_ENTRY + 16'(model.private_table(p)), 64'(private_descriptor(p)));
      model.ready_all();
      model.shared_percent[p] = 30;
      model.error_percent[p]  = 20;
      wait_cycles(60);
    end

    // Addresses that do not exist, forwarding and the injection registers
    u_ring.read(-1, 16'h0005, status, value);
    if (status != RING_BAD_ADDRESS) begin
      fail($sformatf("top read of 0x0005: status %0d", status));
    end
    u_ring.write(-1, 16'h0100, random64(), status, index);
    if (status != RING_BAD_ADDRESS) begin
      fail($sformatf("top write of 0x0100: status %0d", status));
    end
    u_ring.read_expect(2, 16'h0C00);
    check_forwarding();
    value = random64();
    u_ring.write_expect(-1, TOP_MASK, value);
    u_ring.read_value(-1, TOP_MASK, back);
    if (back != value) begin
      fail($sformatf("injection mask reads %h, written %h", back, value));
    end
    u_ring.write_expect(-1, TOP_INJECT, 64'h4);
    u_ring.read_value(-1, TOP_INJECT, back);
    if (back[2:0] != 3'b100) begin
      fail($sformatf("injection control reads %b, written 100", back[2:0]));
    end
    u_ring.write_expect(-1, TOP_MASK, 64'h0);
    model.traffic_off();
    wait_quiet(5000, "ring");
    for (int p = 0; p < PORTS; p++) begin
      u_ring.read_value(p, REG_COUNTER + 0, value);
      if (value[31:0] != 0) begin
        fail($sformatf("port %0d corrected %0d entries, none had errors", p, value[31:0]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: collide
  // ---------------------------------------------------------------------------

  // Serial requests against the model's filter: the hosts snooped by each
  task automatic run_sequence();
    int          records;
    int          host;
    int          op;
    int          index;
    logic [3:0]  hosts;
    int          kind;
    load_vectors("tests/cases/filter_seq.hex");
    records = vector_records();
    if (vectors[0][127:120] != 8'(KIND_SEGMENT) || vectors[1][8:0] != SHARED_DEV ||
        vectors[2][39:0] != SHARED_DEV_BASE) begin
      fail("filter sequence was made for another shared segment");
      return;
    end
    for (int r = 1; r < records; r++) begin
      host  = int'(vectors[4 * r][119:116]);
      op    = int'(vectors[4 * r][115:112]);
      index = int'(vectors[4 * r + 1][54:9] - model.line_dla(0));
      model.snoop_log.delete();
      if (op == 4) begin
        model.host_write_line(host, index);
      end else begin
        model.host_request(host, op, index);
        wait_quiet(3000, "filter sequence");
      end
      hosts = '0;
      kind  = 0;
      foreach (model.snoop_log[s]) begin
        hosts[model.snoop_log[s].port] = 1'b1;
        kind                     = model.snoop_log[s].kind;
      end
      if (hosts != vectors[4 * r + 2][3:0] || (hosts != 0 && kind != int'(vectors[4 * r + 2][5:4]))) begin
        fail($sformatf("sequence step %0d (host %0d op %0d line %0d): snooped %b type %0d, model %b type %0d", r,
                       host, op, index, hosts, kind, vectors[4 * r + 2][3:0], vectors[4 * r + 2][5:4]));
      end
    end
    note($sformatf("filter sequence: %0d steps", records - 1));
  endtask

  // Requests of two hosts to one line, the second offset cycles later
  task automatic pair(input int first, input int first_op, input int second, input int second_op, input int index,
                      input int offset);
    model.host_request(first, first_op, index);
    wait_cycles(offset);
    model.host_request(second, second_op, index);
    wait_quiet(4000, "pair");
  endtask

  // Hosts write back and evict a line, or every line (-1)
  task automatic drop_line(input int index);
    model.write_back_all();
    wait_quiet(4000, "write back");
    model.evict_all(index);
    wait_quiet(4000, "evict");
  endtask

  task automatic drop_all();
    drop_line(-1);
  endtask

  task automatic run_collide();
    int index;
    int lines [4];
    int victim;

    configure_base();
    model.answer_codes = 1;
    run_sequence();
    drop_all();

    // Same-line RdS, RdX and evict from two hosts, 0 to 3 cycles apart,
    // then an exclusive read of a third host to expose a second entry
    index = 2000;
    for (int offset = 0; offset < 4; offset++) begin
      for (int combination = 0; combination < 4; combination++) begin
        pair(offset % 4, combination[0] ? OP_RD_OWN : OP_RD_SHARED, (offset + 1) % 4,
             combination[1] ? OP_RD_OWN : OP_RD_SHARED, index, offset);
        host_do((offset + 2) % 4, OP_RD_OWN, index);
        drop_line(index);
        index++;
      end
      host_do(0, OP_RD_SHARED, index);
      host_do(1, OP_RD_SHARED, index);
      model.host_request(0, OP_EVICT, index);
      wait_cycles(offset);
      model.host_request(2, OP_RD_OWN, index);
      wait_cycles(1);
      model.host_request(1, OP_EVICT, index);
      wait_quiet(4000, "evict and read");
      drop_line(index);
      index++;
    end

    // Same-set lookups 0 to 3 cycles apart, each offset in another lane
    for (int offset = 0; offset < 4; offset++) begin
      for (int k = 0; k < 3; k++) begin
        lines[k] = model.line_at(offset, 9 + offset, 10 + k);
      end
      model.host_request(0, OP_RD_OWN, lines[0]);
      wait_cycles(offset);
      model.host_request(1, OP_RD_OWN, lines[1]);
      wait_cycles(offset);
      model.host_request(2, OP_RD_SHARED, lines[2]);
      wait_quiet(4000, "same set");
      host_do(3, OP_RD_SHARED, lines[0]);
      host_do(3, OP_RD_OWN, lines[1]);
      host_do(0, OP_RD_OWN, lines[2]);
      drop_all();
    end

    // DR-2: a victim line requested one cycle after its eviction. Hosts 2
    // and 3 ask for two of the four lines, so the victim is among them in
    // some of the rounds.
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++) begin
        lines[k] = model.line_at(round % 4, 20 + round, 20 + k);
        model.host_request(0, OP_RD_SHARED, lines[k]);
      end
      wait_quiet(4000, "victim set");
      victim = model.line_at(round % 4, 20 + round, 30);
      model.host_request(1, OP_RD_OWN, victim);
      wait_cycles(1 + round % 3);
      model.host_request(2, OP_RD_OWN, lines[round % 4]);
      model.host_request(3, OP_RD_OWN, lines[(round + 1) % 4]);
      wait_quiet(4000, "victim");
      drop_all();
    end

    // DR-3: BISnpData and BISnpInv to a modified holder whose writeback
    // completes late
    model.writeback_delay = 150;
    for (int kind = 0; kind < 2; kind++) begin
      index = 3000 + kind;
      host_do(1, OP_RD_OWN, index);
      model.host_write_line(1, index);
      host_do(0, kind == 0 ? OP_RD_SHARED : OP_RD_OWN, index);
      drop_line(index);
    end

    // DR-3: a voluntary writeback and evict racing another host's read
    for (int offset = 0; offset < 4; offset++) begin
      index = 3010 + offset;
      host_do(1, OP_RD_OWN, index);
      model.host_write_line(1, index);
      model.host_request(1, OP_WRITEBACK, index);
      wait_cycles(offset);
      model.host_request(0, OP_RD_SHARED, index);
      host_wait(1, index, 1000);
      model.host_request(1, OP_EVICT, index);
      wait_quiet(4000, "writeback race");
      drop_line(index);
    end
    model.writeback_delay = 8;

    // Host rule: a host holding S evicts and waits before RD_OWN, while
    // another host reads the line
    for (int offset = 0; offset < 4; offset++) begin
      index = 3020 + offset;
      host_do(0, OP_RD_SHARED, index);
      host_do(1, OP_RD_SHARED, index);
      host_do(0, OP_EVICT, index);
      model.host_request(0, OP_RD_OWN, index);
      wait_cycles(offset);
      model.host_request(2, OP_RD_SHARED, index);
      wait_quiet(4000, "evict then own");
      drop_line(index);
    end

    // Host rule: a snoop that meets a read outstanding for a line not yet
    // held is answered after the read's data arrives
    model.read_delay_min = 120;
    model.read_delay_max = 120;
    for (int offset = 0; offset < 4; offset++) begin
      index = 3030 + offset;
      model.host_request(0, OP_RD_OWN, index);
      wait_cycles(30 + 4 * offset);
      model.host_request(1, OP_RD_SHARED, index);
      wait_cycles(10);
      model.host_request(2, OP_RD_OWN, index);
      wait_quiet(4000, "snoop during read");
      drop_line(index);
    end
    model.read_delay_min = 4;
    model.read_delay_max = 12;

    // Random collisions on a few lines of one set from every host
    model.line_first = model.line_at(1, 40, 0);
    model.line_count = 1;
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p]           = MODE_COHERENT;
      model.shared_percent[p] = 90;
    end
    for (int step = 0; step < 6; step++) begin
      model.line_first = model.line_at(step % 4, 40 + step, 0);
      model.line_count = 512 * 3;
      wait_cycles(500);
    end
    model.traffic_off();
    wait_quiet(8000, "collisions");
    model.answer_codes = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Run: evict_set
  // ---------------------------------------------------------------------------

  task automatic run_evict_set();
    int     lines [8];
    int     second;
    longint started;
    logic [63:0] baseline;
    logic [63:0] later;

    configure_base();
    u_ring.read_value(-1, TOP_RETRIES, baseline);

    // Set eviction with busy ways, in every lane: two ways of a full set
    // wait for a slow host, so the victim must be one of the other two
    for (int lane = 0; lane < 4; lane++) begin
      second = lane % 2 == 0 ? 1 : 2;
      for (int k = 0; k < 8; k++) begin
        lines[k] = model.line_at((lane + 2) % 4, 50, k);
      end
      for (int k = 0; k < 4; k++) begin
        model.host_request(0, OP_RD_SHARED, lines[k]);
      end
      wait_quiet(4000, "full set");
      model.snoop_delay[0] = 400;
      model.host_request(1, OP_RD_OWN, lines[0]);
      model.host_request(1, OP_RD_OWN, lines[second]);
      wait_cycles(60);
      started = cycle;
      model.host_request(2, OP_RD_SHARED, lines[4]);
      host_wait(2, lines[4], 300);
      if (cycle - started > 200) begin
        fail("miss into a full set with free ways was not granted at once");
      end

      // DR-4 into the same set: every way busy, so the next miss is retried
      model.snoop_delay[2] = 400;
      model.host_request(3, OP_RD_OWN, lines[4]);
      for (int k = 1; k < 4; k++) begin
        if (k != second) begin
          model.host_request(3, OP_RD_OWN, lines[k]);
        end
      end
      wait_cycles(60);
      model.host_request(2, OP_RD_SHARED, lines[5]);
      wait_quiet(8000, "busy set");
      model.snoop_delay[0] = 16;
      model.snoop_delay[2] = 16;
      for (int k = 0; k < 8; k++) begin
        drop_line(lines[k]);
      end
    end

    // DR-4: twelve exclusive reads that each snoop a slow host fill the
    // tracker of lane 0; misses in that lane must still be granted
    for (int k = 0; k < 12; k++) begin
      model.host_request(0, OP_RD_SHARED, model.line_at(0, 60 + k, 0));
    end
    wait_quiet(4000, "lane 0 lines");
    model.snoop_delay[0] = 800;
    for (int k = 0; k < 12; k++) begin
      model.host_request(1, OP_RD_OWN, model.line_at(0, 60 + k, 0));
    end
    wait_cycles(100);
    started = cycle;
    for (int k = 0; k < 4; k++) begin
      model.host_request(2, OP_RD_SHARED, model.line_at(0, 90 + k, 0));
      model.host_request(3, OP_RD_OWN, model.line_at(k, 100 + k, 0));
    end
    for (int k = 0; k < 4; k++) begin
      host_wait(2, model.line_at(0, 90 + k, 0), 400);
      host_wait(3, model.line_at(k, 100 + k, 0), 400);
    end
    if (cycle - started > 300) begin
      fail("lane 0 stopped granting misses while its tracker was full");
    end
    wait_quiet(12000, "full tracker");
    model.snoop_delay[0] = 16;
    u_ring.read_value(-1, TOP_RETRIES, later);
    if (later[31:0] == baseline[31:0]) begin
      fail("the filter answered no retry while a tracker was full");
    end

    // Random misses into full sets from every host
    model.line_first = model.line_at(3, 70, 0);
    model.line_count = 512 * 6;
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p]           = MODE_COHERENT;
      model.shared_percent[p] = 80;
    end
    wait_cycles(3000);
    model.traffic_off();
    wait_quiet(8000, "evictions");
  endtask

  // ---------------------------------------------------------------------------
  // Run: backpressure
  // ---------------------------------------------------------------------------

  // Granted headers leave oldest grant first. Host p parks READ_LIMIT reads
  // on lines that host q holds exclusive and answers late, which fills the
  // shared buffer up to its reserved entries. With its crossbar port held,
  // it then sends two writebacks, which take those entries, and three
  // private headers, which fill the output queue ahead of the writebacks'
  // grants. The reads are granted later, so the writebacks must leave first.
  task automatic grant_order(input int p);
    int           q;
    int           reads   [READ_LIMIT];
    int           written [2];
    int           waited;
    logic [127:0] shared  [$];

    q = (p + 1) % PORTS;
    model.error_percent[p] = 0;
    for (int k = 0; k < READ_LIMIT; k++) begin
      reads[k] = model.line_at(k % 4, 110 + k / 4, p);
      model.host_request(q, OP_RD_OWN, reads[k]);
    end
    for (int k = 0; k < 2; k++) begin
      written[k] = model.line_at(k, 116, p);
      model.host_request(p, OP_RD_OWN, written[k]);
    end
    wait_quiet(4000, "grant order lines");
    for (int k = 0; k < 2; k++) begin
      model.host_write_line(p, written[k]);
    end

    model.snoop_delay[q] = 300;
    for (int k = 0; k < READ_LIMIT; k++) begin
      model.host_request(p, OP_RD_SHARED, reads[k]);
    end
    wait_cycles(60);
    model.xbar_hold[p] = 1;
    for (int k = 0; k < 2; k++) begin
      model.host_request(p, OP_WRITEBACK, written[k]);
    end
    for (int k = 0; k < 3; k++) begin
      model.directed[p].push_back(model.make_private(p));
    end
    waited = 0;
    while ((model.snooped_keys[q].size() != 0 || model.answers[q].size() != 0) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(60);

    model.crossbar_log[p].delete();
    model.log_crossbar[p] = 1;
    model.xbar_hold[p]    = 0;
    wait_quiet(4000, "grant order");
    model.log_crossbar[p] = 0;
    model.snoop_delay[q]  = 16;
    foreach (model.crossbar_log[p][k]) begin
      if (model.crossbar_log[p][k][80:72] == SHARED_DEV) begin
        shared.push_back(model.crossbar_log[p][k]);
      end
    end
    if (shared.size() != READ_LIMIT + 2) begin
      fail($sformatf("grant order: port %0d sent %0d shared headers after the hold, expected %0d", p, shared.size(),
                     READ_LIMIT + 2));
    end else begin
      foreach (shared[k]) begin
        if ((shared[k][55:52] == 4'(OP_WRITEBACK)) != (k < 2)) begin
          fail($sformatf("grant order: port %0d shared header %0d after the hold is %h, the writebacks were granted first",
                         p, k, shared[k]));
        end
      end
    end
    drop_all();
  endtask

  // BISnp through the skid register of a sender. Host t holds six lines in
  // each of two lanes, half of them exclusive, and host u reads them, so
  // that tracker entries 0 to 5 of both lanes snoop host t with both types.
  // Host t takes a BISnp in about one cycle of ten, which keeps its
  // partition's relay full and moves the snoops through the skid register.
  // A snoop that names another entry is dropped and its read never ends.
  task automatic snoop_skid(input int t);
    int          u;
    int          lines [12];
    logic [63:0] dropped;

    u = (t + 1) % PORTS;
    u_ring.read_value(-1, TOP_DROPPED, dropped);
    for (int k = 0; k < 12; k++) begin
      lines[k] = model.line_at(k < 6 ? t : 3 - t, 120 + k % 6, 4 + t);
      model.host_request(t, k % 2 == 0 ? OP_RD_OWN : OP_RD_SHARED, lines[k]);
    end
    wait_quiet(4000, "skid lines");
    model.bisnp_percent[t] = 10;
    for (int k = 0; k < 12; k++) begin
      model.host_request(u, k % 2 == 0 ? OP_RD_SHARED : OP_RD_OWN, lines[k]);
    end
    wait_quiet(4000, "snoops through the skid register");
    model.bisnp_percent[t] = 100;
    check_top_counter(TOP_DROPPED, int'(dropped[31:0]), "dropped BIRsp");
    drop_all();
  endtask

  task automatic run_backpressure();
    int lines [4];

    configure_base();

    // Crossbar, completion and BISnp backpressure, in random cycles and in
    // long holds
    model.line_count = 256;
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p]          = MODE_COHERENT;
      model.error_percent[p] = 10;
      model.xbar_percent[p]  = 60;
      model.cpl_percent[p]   = 50;
      model.bisnp_percent[p] = 40;
    end
    for (int burst = 0; burst < 8; burst++) begin
      wait_cycles(200);
      model.xbar_hold[burst % 4]        = 1;
      model.cpl_hold[(burst + 1) % 4]   = 1;
      model.bisnp_hold[(burst + 2) % 4] = 1;
      wait_cycles(30 + 10 * burst);
      model.ready_all();
      for (int p = 0; p < PORTS; p++) begin
        model.xbar_percent[p]  = 60;
        model.cpl_percent[p]   = 50;
        model.bisnp_percent[p] = 40;
      end
    end
    model.traffic_off();
    model.ready_all();
    wait_quiet(8000, "backpressure");
    drop_all();

    // DR-6: snoops from three lanes and a victim eviction in the fourth, all
    // to host 1 within a few cycles while its bisnp_ready is low
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 3; k++) begin
        lines[k] = model.line_at(k, 80 + round, 0);
        model.host_request(1, OP_RD_SHARED, lines[k]);
      end
      for (int k = 0; k < 4; k++) begin
        model.host_request(1, OP_RD_SHARED, model.line_at(3, 80 + round, k));
      end
      wait_quiet(4000, "host 1 lines");
      model.bisnp_hold[1] = 1;
      model.host_request(0, OP_RD_OWN, lines[0]);
      model.host_request(2, OP_RD_OWN, lines[1]);
      model.host_request(3, OP_RD_OWN, lines[2]);
      wait_cycles(round);
      model.host_request(0, OP_RD_SHARED, model.line_at(3, 80 + round, 4));
      wait_cycles(80);
      model.bisnp_hold[1] = 0;
      wait_quiet(4000, "held snoops");
      drop_all();
    end

    for (int p = 0; p < PORTS; p++) begin
      grant_order(p);
      snoop_skid(p);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: filter_ecc
  // ---------------------------------------------------------------------------

  task automatic check_top_counter(input logic [15:0] address, input int expected, input string what);
    logic [63:0] value;
    u_ring.read_value(-1, address, value);
    if (value[31:0] != 32'(expected)) begin
      fail($sformatf("%s counter %0d, expected %0d", what, value[31:0], expected));
    end
  endtask

  // A single-bit error at every codeword bit of every way of every lane.
  // Hosts 0 and 1 share a full set of four lines in each lane. A read of
  // host 2, with injection armed, writes the error into its line's way, and
  // host 2's evict finds and corrects it before it writes the way again. A
  // correction that kept a wrong bit would move the line out of the set or
  // change its holders, which the victim snoops and the exclusive reads at
  // the end expose.
  task automatic correct_every_bit(inout int corrected);
    int lines [4][4];
    int read_min;
    int read_max;
    int evict;

    for (int h = 0; h < 2; h++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 4; k++) begin
          lines[lane][k] = model.line_at(lane, 70, k);
          model.host_request(h, OP_RD_SHARED, lines[lane][k]);
        end
      end
      wait_quiet(4000, "shared sets");
    end

    // The arming writes set the pace, so the ring runs faster still
    if (!$test$plusargs("ring_at_speed")) begin
      ring_half = FAST_HALF / 4.0;
    end
    read_min             = model.read_delay_min;
    read_max             = model.read_delay_max;
    evict                = model.evict_delay;
    model.read_delay_min = 1;
    model.read_delay_max = 1;
    model.evict_delay    = 1;
    model.snoop_log.delete();
    for (int b = 0; b < 64; b++) begin
      u_ring.write_expect(-1, TOP_MASK, 64'd1 << b);
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < 4; lane++) begin
          host_wait(2, lines[lane][k], 400);
          u_ring.write_expect(-1, TOP_INJECT, 64'({2'(lane), 1'b1}));
          model.host_request(2, OP_RD_SHARED, lines[lane][k]);
          host_wait(2, lines[lane][k], 400);
          model.host_request(2, OP_EVICT, lines[lane][k]);
        end
      end
    end
    wait_quiet(4000, "errors at every bit");
    ring_fast();
    model.read_delay_min = read_min;
    model.read_delay_max = read_max;
    model.evict_delay    = evict;
    u_ring.write_expect(-1, TOP_MASK, 64'h0);
    corrected += 64 * 16;
    check_top_counter(TOP_CORRECTED, corrected, "corrected filter entry");
    if (model.snoop_log.size() != 0) begin
      fail($sformatf("%0d BISnp while single-bit errors were corrected in full sets", model.snoop_log.size()));
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 4; k++) begin
        model.snoop_log.delete();
        host_do(3, OP_RD_OWN, lines[lane][k]);
        if (model.snoop_log.size() != 2) begin
          fail($sformatf("line %0d of the set in lane %0d kept %0d of its 2 holders after the corrections", k, lane,
                         model.snoop_log.size()));
        end
      end
    end
    drop_all();
  endtask

  task automatic run_filter_ecc();
    logic [63:0] mask;
    logic [63:0] value;
    int          index;
    int          corrected;
    int          uncorrectable;
    int          bits [2];
    logic [51:0] early;
    request_t    request;
    int          lane;
    int          shape;

    configure_base();
    ring_fast();
    corrected     = 0;
    uncorrectable = 0;

    // Single and double errors injected into the entry that a miss writes:
    // one data, check or parity bit, two data bits, two check bits, and a
    // data and a check or parity bit, with every lane taking both kinds
    for (int step = 0; step < 8; step++) begin
      lane  = step % 4;
      shape = step < 6 ? step : step == 6 ? 3 : 1;
      index = model.line_at(lane, 30 + step, 3);
      case (shape)
        0: bits = '{int'(random_below(57)), -1};
        1: bits = '{57 + int'(random_below(6)), -1};
        2: bits = '{63, -1};
        3: bits = '{int'(random_below(28)), 28 + int'(random_below(29))};
        4: bits = '{57 + int'(random_below(3)), 60 + int'(random_below(3))};
        default: bits = '{int'(random_below(57)), 57 + int'(random_below(7))};
      endcase
      mask = 64'd1 << bits[0];
      if (bits[1] >= 0) begin
        mask |= 64'd1 << bits[1];
      end
      u_ring.write_expect(-1, TOP_MASK, mask);
      u_ring.write_expect(-1, TOP_INJECT, 64'({2'(lane), 1'b1}));
      host_do(0, OP_RD_SHARED, index);
      u_ring.read_value(-1, TOP_INJECT, value);
      if (value[0] !== 1'b0) begin
        fail($sformatf("injection still armed after a write in lane %0d", lane));
      end
      model.snoop_log.delete();
      host_do(1, OP_RD_SHARED, index);
      if (bits[1] < 0) begin
        corrected++;
        check_top_counter(TOP_CORRECTED, corrected, "corrected filter entry");
        host_do(2, OP_RD_OWN, index);
        if (model.snoop_log.size() != 2) begin
          fail($sformatf("corrected entry in lane %0d lost its holders: %0d snoops", lane, model.snoop_log.size()));
        end
      end else begin
        uncorrectable++;
        check_top_counter(TOP_UNCORRECTABLE, uncorrectable, "uncorrectable filter entry");
        u_ring.read_value(-1, TOP_STATUS, value);
        if (value[0] !== 1'b1) begin
          fail($sformatf("fatal flag not set by a double error in lane %0d", lane));
        end
        u_ring.write_expect(-1, TOP_STATUS, 64'd1);
        u_ring.read_value(-1, TOP_STATUS, value);
        if (value[0] !== 1'b0) begin
          fail("fatal flag not cleared");
        end

        // The filter forgot host 0's copy: host 0 drops it by the recovery
        // sequence and the line leaves the checks
        model.lost[model.line_key(index)] = 1;
        model.set_state(model.line_of(0, index), HOST_I);
      end
      drop_line(index);
    end
    check_top_counter(TOP_CORRECTED, corrected, "corrected filter entry");
    correct_every_bit(corrected);

    // Recovery by core reset. DR-7: the sweep rewrites every row, and a
    // shared request is offered from the first cycle after the reset and
    // reaches the filter as soon as the decoders are committed again.
    model.write_back_all();
    wait_quiet(4000, "write back");
    early = model.host_address(0, 5);
    core_reset(4.0 * RING_PERIOD + 0.1);
    request            = model.start_request(0, model.ensure_line(0, early, model.line_key(5)), OP_RD_SHARED);
    request.persistent = 1;
    model.directed[0].push_back(request);
    configure_base();
    host_wait(0, 5, 4000);
    u_ring.read_value(-1, TOP_STATUS, value);
    if (value[1:0] != 2'b10) begin
      fail($sformatf("top status %b after the sweep", value[1:0]));
    end
    model.line_count = 512;
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p] = MODE_COHERENT;
    end
    wait_cycles(1000);
    model.traffic_off();
    wait_quiet(5000, "after sweep");
    check_top_counter(TOP_CORRECTED, 0, "corrected filter entry");
    check_top_counter(TOP_UNCORRECTABLE, 0, "uncorrectable filter entry");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_core
  // ---------------------------------------------------------------------------

  task automatic run_reset_core();
    int          taken [PORTS];
    int          ticket;
    int          reference;
    logic [31:0] stale;
    int          index;
    logic [63:0] value;
    int          status;

    configure_base();
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p] = MODE_COHERENT;
    end
    wait_cycles(2000);

    // Host sequence: stop shared requests, write back, keep one BISnp
    // unanswered (DR-10)
    for (int p = 0; p < PORTS; p++) begin
      model.shared_percent[p] = 0;
    end
    wait_cycles(200);
    model.snoop_delay[1] = 100000;
    index = model.line_at(0, 5, 100);
    host_do(1, OP_RD_SHARED, index);
    model.host_request(0, OP_RD_OWN, index);
    wait_cycles(60);
    if (model.snooped_keys[1].size() != 1) begin
      fail("host 1 holds no BISnp before the core reset");
    end
    stale = {17'h0, model.cache[model.snooped_keys[1][0]].snoop_check, model.cache[model.snooped_keys[1][0]].snoop_entry, 2'd0};
    model.set_state(model.snooped_keys[1][0], HOST_I);
    model.cache[model.snooped_keys[1][0]].snooped = 0;
    model.snooped_keys[1].delete();
    model.write_back_all();
    wait_cycles(300);

    // Core reset in mid-traffic with private headers flowing; a ring access
    // during the reset is answered with status 1
    for (int p = 0; p < PORTS; p++) begin
      model.offer_in_reset[p] = p % 2 == 0;
    end
    model.answer_in_reset[1] = 1;
    ticket = u_ring.post(2, 0, 16'h0004, '0, 400, 0);
    fork
      core_reset(16.0 * RING_PERIOD);
      begin
        @(negedge rst_n);
        model.answers[1].push_back(stale);
      end
    join
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p] = MODE_COHERENT;
    end

    // An access in the first cycle after the reset ends
    taken[0] = g_port[0].u_check.accepted_count;
    taken[1] = g_port[1].u_check.accepted_count;
    taken[2] = g_port[2].u_check.accepted_count;
    taken[3] = g_port[3].u_check.accepted_count;
    wait_cycles(16);
    if (g_port[0].u_check.accepted_count == taken[0] || g_port[1].u_check.accepted_count == taken[1] ||
        g_port[2].u_check.accepted_count == taken[2] || g_port[3].u_check.accepted_count == taken[3]) begin
      fail("a port took no header in the 16 cycles after the core reset");
    end
    u_ring.wait_for(ticket);
    u_ring.take(ticket, status, value, reference);
    if (status != RING_CORE_RESET) begin
      fail($sformatf("ring read during core reset: status %0d", status));
    end
    if (model.answers[1].size() != 0) begin
      fail("stale BIRsp not taken after the reset");
    end
    model.answer_in_reset[1] = 0;
    for (int p = 0; p < PORTS; p++) begin
      model.offer_in_reset[p] = 0;
      model.mode[p]           = MODE_OFF;
    end
    wait_quiet(4000, "after reset");
    model.snoop_delay[1] = 16;
    configure_base();
    check_top_counter(TOP_DROPPED, 1, "dropped BIRsp");

    // DR-10: a stale BIRsp naming a live entry while that entry waits for
    // the same host on another line
    index = model.line_at(0, 5, 101);
    host_do(1, OP_RD_SHARED, index);
    host_do(3, OP_RD_SHARED, index);
    model.snoop_delay[1] = 300;
    model.snoop_delay[3] = 300;
    model.host_request(2, OP_RD_OWN, index);
    wait_cycles(60);
    model.answers[1].push_back(stale);
    wait_quiet(4000, "stale BIRsp");
    model.snoop_delay[1] = 16;
    model.snoop_delay[3] = 16;
    check_top_counter(TOP_DROPPED, 2, "dropped BIRsp");
    drop_line(index);

    for (int p = 0; p < PORTS; p++) begin
      model.mode[p]           = MODE_COHERENT;
      model.shared_percent[p] = 50;
    end
    wait_cycles(1500);
    model.traffic_off();
    wait_quiet(5000, "reset_core");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_ring
  // ---------------------------------------------------------------------------

  // Access with the request's first flit sampled on the third ring edge
  // after the reset pin rises, the first edge out of reset
  task automatic first_access_after_ring_reset(input real length_ns);
    ring_reset(length_ns);
    @(posedge ring_clk);
    #(1.0);
    u_ring.read_expect(int'(random_below(4)), 16'h0001);
  endtask

  task automatic run_reset_ring();
    int          status;
    logic [63:0] value;
    int          port;

    configure_base();
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p] = MODE_COHERENT;
    end
    wait_cycles(500);

    // Ring reset alone in mid-traffic, then an access in its first cycle
    first_access_after_ring_reset(4.0 * RING_PERIOD + 0.1);
    first_access_after_ring_reset(7.5 * RING_PERIOD);

    // Ring reset in each cycle of a register access: the access may be
    // lost, the core keeps its registers and the next access works
    for (int k = 1; k < 24; k += 3) begin
      port = k % 5 - 1;
      fork
        u_ring.read(port, port < 0 ? TOP_STATUS : 16'h0001, status, value, 60);
        begin
          repeat (k) @(posedge ring_clk);
          ring_reset(4.0 * RING_PERIOD + 0.1);
        end
      join
      if (status != RING_OK && status != RING_LOST) begin
        fail($sformatf("access cut by a ring reset: status %0d", status));
      end
      @(posedge ring_clk);
      #(1.0);
      u_ring.read_expect(k % 4, 16'h0001);
    end

    // A staging write cut by a ring reset either took effect or did not
    for (int k = 9; k < 24; k += 6) begin
      u_ring.write_expect(1, 16'h0020, 64'h0000_0000_0000_0111);
      fork
        u_ring.write(1, 16'h0020, 64'h0000_0000_0012_3456, status, port, 60);
        begin
          repeat (k) @(posedge ring_clk);
          ring_reset(4.0 * RING_PERIOD + 0.1);
        end
      join
      repeat (4) @(posedge ring_clk);
      u_ring.read_value(1, 16'h0020, value);
      if (value[23:0] != 24'h123456 && value[23:0] != 24'h000111) begin
        fail($sformatf("staging register after a cut write: %h", value[23:0]));
      end
    end
    u_ring.write_expect(1, 16'h0020, 64'h0000_0000_0012_3456);
    u_ring.read_expect(1, 16'h0020);

    // The decoders stayed committed through the ring resets
    for (int p = 0; p < PORTS; p++) begin
      u_ring.read_expect(p, 16'h0004);
    end
    model.traffic_off();
    wait_quiet(5000, "reset_ring");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_both
  // ---------------------------------------------------------------------------

  task automatic run_reset_both();
    int          status;
    logic [63:0] value;
    int          port;
    real         offset;

    configure_base();
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p]           = MODE_COHERENT;
      model.shared_percent[p] = 0;
    end
    wait_cycles(400);

    // Core reset alone at its minimum length, from traffic
    core_reset(4.0 * RING_PERIOD + 0.01);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      u_ring.read_expect(p, 16'h0004);
    end

    // Ring reset alone at its minimum length
    first_access_after_ring_reset(4.0 * RING_PERIOD + 0.01);

    // Both at their minimum length, together and overlapping
    fork
      core_reset(4.0 * RING_PERIOD + 0.01);
      ring_reset(4.0 * RING_PERIOD + 0.01);
    join
    @(posedge ring_clk);
    @(posedge ring_clk);
    u_ring.read_expect(0, 16'h0004);
    fork
      core_reset(4.0 * RING_PERIOD + 0.01);
      begin
        #(2.0 * RING_PERIOD);
        ring_reset(4.0 * RING_PERIOD + 0.01);
      end
    join
    @(posedge ring_clk);
    @(posedge ring_clk);
    u_ring.read_expect(3, 16'h0004);

    // Core reset in each cycle of a register access, which must end with
    // status 0 or 1 and leave the ring working
    for (int k = 2; k < 18; k++) begin
      port   = k % 2 - 1;
      offset = real'(k % 10) * period_ns / 10.0;
      fork
        u_ring.read(port, port < 0 ? TOP_STATUS : 16'h0004, status, value);
        begin
          repeat (k) @(posedge ring_clk);
          #(offset);
          rst_n = 1'b0;
          model.abandon_all();
          for (int p = 0; p < PORTS; p++) begin
            store_core_reset(p);
          end
          #(4.0 * RING_PERIOD + 0.01);
          rst_n = 1'b1;
        end
      join
      if (status != RING_OK && status != RING_CORE_RESET) begin
        fail($sformatf("access cut by a core reset at ring cycle %0d: status %0d", k, status));
      end else if (status == RING_OK && port >= 0 && value[0] !== 1'b0) begin
        fail($sformatf("decoder 0 of port %0d reads committed after a core reset", port));
      end
      wait_cycles(8);
    end
    for (int p = 0; p < PORTS; p++) begin
      u_ring.read_expect(p, 16'h0004);
    end

    // Traffic again
    wait_cycles(200);
    configure_base();
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p]           = MODE_COHERENT;
      model.shared_percent[p] = 50;
    end
    wait_cycles(1500);
    model.traffic_off();
    wait_quiet(5000, "reset_both");
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload and overflow
  // ---------------------------------------------------------------------------

  // Every port offers a header every cycle, half of them shared. Shared
  // lines are drawn from the footprint; a host reads a line that it does not
  // hold (RD_SHARED 7 in 8, RD_OWN 1 in 8), evicts one held clean, writes
  // back one held modified, and writes an exclusive line before evicting it
  // with probability one half. BISnp are answered after 16 cycles.
  task automatic run_workload(input int footprint, input string figure);
    longint start;
    longint sent;
    real    rate;

    configure_base();
    model.line_first          = 0;
    model.line_count          = footprint;
    model.read_shared_percent = 87;
    model.write_percent       = 50;
    void'($value$plusargs("read_shared_percent=%d", model.read_shared_percent));
    void'($value$plusargs("write_percent=%d", model.write_percent));
    for (int p = 0; p < PORTS; p++) begin
      model.mode[p]           = MODE_COHERENT;
      model.shared_percent[p] = 50;
      model.snoop_delay[p]    = 16;
    end
    wait_cycles(2000);
    start = cycle;
    sent  = model.xbar_total;
    for (int c = 0; c < 4; c++) begin
      model.class_count[c] = 0;
    end
    wait_cycles(4500);
    rate = real'(model.xbar_total - sent) / real'(cycle - start);
    $display("FIGURE %s %0.3f", figure, rate);
    note($sformatf("classes: %0d RD_SHARED, %0d RD_OWN, %0d EVICT, %0d WRITEBACK; %0d RETRY, %0d BISnp",
                   model.class_count[0], model.class_count[1], model.class_count[2], model.class_count[3], model.retries_seen, model.snoops_seen));
    model.traffic_off();
    wait_quiet(10000, figure);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  string  test;
  int     seed;
  real    limit_ns;

  initial begin
    error_count    = 0;
    printed_errors = 0;
    store_clear();
    model.model_clear();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(longint'(seed) + longint'(test.len()) * 977 + longint'(test[0]));
    limit_ns = 200000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s did not end in %0.0f ns", test, limit_ns));
        finish_run();
      end
    join_none
    power_on();
    case (test)
      "interleave":   run_interleave();
      "errors":       run_errors();
      "ring":         run_ring();
      "collide":      run_collide();
      "evict_set":    run_evict_set();
      "backpressure": run_backpressure();
      "filter_ecc":   run_filter_ecc();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "reset_both":   run_reset_both();
      "workload":     run_workload(1024, "translations_per_cycle");
      "overflow":     run_workload(8192, "translations_per_cycle_overflow");
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    for (int p = 0; p < PORTS; p++) begin
      case (p)
        0: g_port[0].u_check.report_outstanding();
        1: g_port[1].u_check.report_outstanding();
        2: g_port[2].u_check.report_outstanding();
        default: g_port[3].u_check.report_outstanding();
      endcase
    end
    if (u_ring.inbox.size() != 0) begin
      fail($sformatf("%0d ring packets arrived with no request", u_ring.inbox.size()));
    end
    note($sformatf("private latency checked on %0d %0d %0d %0d headers, worst %0d %0d %0d %0d cycles",
                   g_port[0].u_check.latency_checked, g_port[1].u_check.latency_checked,
                   g_port[2].u_check.latency_checked, g_port[3].u_check.latency_checked,
                   g_port[0].u_check.latency_worst, g_port[1].u_check.latency_worst,
                   g_port[2].u_check.latency_worst, g_port[3].u_check.latency_worst));
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("run %s: %0d cycles, %0d crossbar headers, %0d BISnp, %0d BIRsp, %0d RETRY, %0d ring accesses",
                   test, cycle, model.xbar_total, model.snoops_seen, model.answers_sent, model.retries_seen, u_ring.accesses));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

endmodule
