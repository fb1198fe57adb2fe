// ============================================================================
// atu_port_tb.sv : self-checking testbench of the port partition
// ============================================================================

`timescale 1ns / 1ps

module atu_port_tb;

  import atu_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real RING_HALF   = 5.007;
  localparam real RING_PERIOD = 2.0 * RING_HALF;
  localparam real RING_PHASE  = 3.217;

  logic   clk;
  logic   ring_clk;
  logic   rst_n;
  logic   ring_rst_n;
  real    period_ns;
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

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_HALF);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         req_valid;
  logic [127:0] req_hdr;
  wire          req_ready;
  wire          cpl_valid;
  wire  [63:0]  cpl_hdr;
  logic         cpl_ready;
  wire          bisnp_valid;
  wire  [63:0]  bisnp_msg;
  logic         bisnp_ready;
  logic         birsp_valid;
  logic [31:0]  birsp_msg;
  wire          birsp_ready;
  wire          xbar_valid;
  wire  [127:0] xbar_hdr;
  logic         xbar_ready;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [7:0]   scan_out;
  wire          sf_req_valid;
  wire  [63:0]  sf_req_msg;
  logic         sf_req_ready;
  logic [3:0]   sf_gnt_valid;
  logic [15:0]  sf_gnt_tag;
  logic [3:0]   sf_gnt_retry;
  logic         sf_snp_valid;
  logic [69:0]  sf_snp_msg;
  wire          sf_snp_ready;
  wire          sf_rsp_valid;
  wire  [14:0]  sf_rsp_msg;

  atu_port dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_hdr        (req_hdr),
    .req_ready      (req_ready),
    .cpl_valid      (cpl_valid),
    .cpl_hdr        (cpl_hdr),
    .cpl_ready      (cpl_ready),
    .bisnp_valid    (bisnp_valid),
    .bisnp_msg      (bisnp_msg),
    .bisnp_ready    (bisnp_ready),
    .birsp_valid    (birsp_valid),
    .birsp_msg      (birsp_msg),
    .birsp_ready    (birsp_ready),
    .xbar_valid     (xbar_valid),
    .xbar_hdr       (xbar_hdr),
    .xbar_ready     (xbar_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .sf_req_valid   (sf_req_valid),
    .sf_req_msg     (sf_req_msg),
    .sf_req_ready   (sf_req_ready),
    .sf_gnt_valid   (sf_gnt_valid),
    .sf_gnt_tag     (sf_gnt_tag),
    .sf_gnt_retry   (sf_gnt_retry),
    .sf_snp_valid   (sf_snp_valid),
    .sf_snp_msg     (sf_snp_msg),
    .sf_snp_ready   (sf_snp_ready),
    .sf_rsp_valid   (sf_rsp_valid),
    .sf_rsp_msg     (sf_rsp_msg)
  );

  // ---------------------------------------------------------------------------
  // Ring master and checker
  // ---------------------------------------------------------------------------

  atu_tb_ring #(
    .FIRST_HOP (0)
  ) u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  atu_tb_port_check #(
    .PORT (0)
  ) u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_hdr     (req_hdr),
    .xbar_valid  (xbar_valid),
    .xbar_ready  (xbar_ready),
    .xbar_hdr    (xbar_hdr),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_hdr     (cpl_hdr),
    .bisnp_valid (bisnp_valid),
    .birsp_ready (birsp_ready)
  );

  // ---------------------------------------------------------------------------
  // Host, crossbar and filter model
  // ---------------------------------------------------------------------------

  localparam int MODE_OFF       = 0;
  localparam int MODE_MIXED     = 1;
  localparam int MODE_TRANSLATE = 2;

  typedef struct {
    logic [127:0] header;
    logic [54:0]  line;
    bit           shared;
    longint       sent;
  } request_t;

  typedef struct {
    longint     due;
    int         tag;
    bit         retry;
    bit         held;
  } answer_t;

  typedef struct {
    longint      due;
    logic [31:0] message;
  } response_t;

  // Host side
  request_t    outstanding   [logic [15:0]];
  request_t    directed      [$];
  request_t    offer;
  bit          offered;
  bit          offer_random;
  bit          held;
  logic [15:0] next_tag;
  bit          line_busy     [logic [54:0]];
  response_t   responses     [$];
  logic [63:0] expect_bisnp  [$];

  // Filter side
  logic [15:0] buffer_owner  [BUFFER_SIZE];
  bit          buffer_used   [BUFFER_SIZE];
  bit          buffer_asked  [BUFFER_SIZE];
  bit          buffer_retry  [BUFFER_SIZE];
  longint      grant_cycle   [logic [15:0]];
  int          grant_ahead   [logic [15:0]];
  int          grant_waited  [logic [15:0]];
  answer_t     answers       [$];
  logic [69:0] snoops        [$];
  logic [14:0] expect_host   [$];
  logic [14:0] expect_local  [$];
  bit          entry_live    [32];

  // Request order
  bit          sure_parked   [logic [15:0]];
  bit          asked_once    [logic [15:0]];
  longint      retried_at    [logic [15:0]];
  bit          presenting;
  longint      shown_at;

  // Settings
  int  mode;
  int  shared_percent;
  int  error_percent;
  int  xbar_percent;
  int  cpl_percent;
  int  bisnp_percent;
  int  request_percent;
  int  snoop_percent;
  int  retry_percent;
  int  writeback_retry_percent;
  int  retry_once_tag;
  int  answer_min;
  int  answer_max;
  int  response_max;
  bit  answers_held;
  bit  xbar_hold;
  bit  cpl_hold;
  bit  sf_req_hold;
  logic [51:0] hot_address;
  int  hot_percent;

  // Statistics
  longint xbar_total;
  longint writeback_asked;
  int     requests_seen;
  int     grants_sent;
  int     retries_sent;
  int     snoops_sent;
  int     local_answers;
  int     host_answers;

  initial begin
    cycle           = 0;
    since_release   = 0;
    offered         = 0;
    offer_random    = 0;
    held            = 0;
    next_tag        = 16'h5000;
    mode            = MODE_OFF;
    shared_percent  = 50;
    error_percent   = 0;
    xbar_percent    = 100;
    cpl_percent     = 100;
    bisnp_percent   = 100;
    request_percent = 100;
    snoop_percent   = 0;
    retry_percent   = 15;
    writeback_retry_percent = 0;
    retry_once_tag  = -1;
    answer_min      = 3;
    answer_max      = 20;
    response_max    = 16;
    answers_held    = 0;
    xbar_hold       = 0;
    cpl_hold        = 0;
    sf_req_hold     = 0;
    presenting      = 0;
    shown_at        = 0;
    hot_address     = '0;
    hot_percent     = 0;
    xbar_total      = 0;
    requests_seen   = 0;
    grants_sent     = 0;
    retries_sent    = 0;
    snoops_sent     = 0;
    local_answers   = 0;
    host_answers    = 0;
    req_valid       = 1'b0;
    req_hdr         = '0;
    cpl_ready       = 1'b0;
    bisnp_ready     = 1'b0;
    birsp_valid     = 1'b0;
    birsp_msg       = '0;
    xbar_ready      = 1'b0;
    sf_req_ready    = 1'b0;
    sf_gnt_valid    = '0;
    sf_gnt_tag      = '0;
    sf_gnt_retry    = '0;
    sf_snp_valid    = 1'b0;
    sf_snp_msg      = '0;
    clear_model();
  end

  function automatic void clear_model();
    outstanding.delete();
    directed.delete();
    line_busy.delete();
    responses.delete();
    expect_bisnp.delete();
    answers.delete();
    snoops.delete();
    expect_host.delete();
    expect_local.delete();
    offered = 0;
    for (int t = 0; t < BUFFER_SIZE; t++) begin
      buffer_used[t]    = 0;
      buffer_asked[t]   = 0;
      buffer_retry[t]   = 0;
      buffer_owner[t]   = '0;
    end
    for (int e = 0; e < 32; e++) begin
      entry_live[e] = 0;
    end
    grant_cycle.delete();
    grant_ahead.delete();
    grant_waited.delete();
    sure_parked.delete();
    asked_once.delete();
    retried_at.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  // Decoder 0 is private (two targets), decoder 1 holds four shared
  // segments on four devices, and window w maps the segment of target w.
  localparam logic [23:0] PRIVATE_BASE = 24'h000030;
  localparam logic [23:0] SHARED_BASE  = 24'h000200;
  localparam int          TABLE_BASE   = 120;

  function automatic logic [8:0] shared_dev(input int target);
    return 9'(9'h0A0 + 7 * target);
  endfunction

  function automatic logic [39:0] shared_dev_base(input int target);
    return 40'h00_0040_0000 + 40'(target) * 40'h0001_0000;
  endfunction

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------

  function automatic request_t make_request(input logic [127:0] header);
    request_t request;
    result_t  result;
    request.header = header;
    request.sent   = 0;
    result         = translate(0, version_head[0], version_head[0], header);
    request.shared = result.kind == RESULT_SHARED;
    request.line   = result.kind == RESULT_SHARED ? {result.word[51:6], result.word[80:72]} : '0;
    return request;
  endfunction

  function automatic logic [127:0] random_header(input logic [51:0] hpa, input int op);
    return request_header(hpa, op, 16'h0, 43'(random64()), 13'(random64()));
  endfunction

  // Shared headers go to lines with no other header outstanding, so that
  // every shared request names one header.
  function automatic bit make_header(output request_t request);
    logic [51:0]  hpa;
    int           op;
    decoder_t     decoder;
    result_t      now;
    result_t      next;
    logic [127:0] header;
    for (int attempt = 0; attempt < 8; attempt++) begin
      op = int'(random_below(4));
      if (mode == MODE_TRANSLATE) begin
        decoder = decoder_at(0, version_done[0], int'(random_below(4)));
        if (!decoder.committed) begin
          continue;
        end
        hpa = {decoder.base, 28'h0} + 52'(random64() % (64'(decoder.size) << 28));
      end else if (chance(shared_percent)) begin
        hpa = {SHARED_BASE, 28'h0} + 52'(random64() % (64'd4 << 28));
        hpa[5:0] = 6'(random64());
      end else begin
        hpa = {PRIVATE_BASE, 28'h0} + 52'(random64() % (64'd2 << 28));
      end
      if (hot_percent > 0 && chance(hot_percent)) begin
        hpa = hot_address;
      end
      if (chance(error_percent)) begin
        case (random_below(2))
          0: op = 4 + int'(random_below(12));
          default: hpa = 52'h0_0000_0002_0000 + 52'(random_below(1 << 20));
        endcase
      end
      header = random_header(hpa, op);
      now    = translate(0, version_done[0], version_done[0], header);
      next   = now;
      if (version_head[0] != version_done[0]) begin
        next = translate(0, version_head[0], version_head[0], header);
      end
      if (now.kind == RESULT_UNKNOWN || next.kind == RESULT_UNKNOWN || now.kind != next.kind) begin
        continue;
      end
      request = make_request(header);
      if (request.shared && line_busy.exists(request.line)) begin
        continue;
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic void next_offer();
    request_t request;
    bit       found;
    found = 0;
    if (directed.size() > 0) begin
      request      = directed.pop_front();
      found        = 1;
      offer_random = 0;
    end else if (mode != MODE_OFF && !u_ring.commit_waiting(0) && chance(request_percent)) begin
      found        = make_header(request);
      offer_random = 1;
    end
    if (found) begin
      for (int attempt = 0; attempt < 65536; attempt++) begin
        next_tag++;
        if (!outstanding.exists(next_tag)) begin
          break;
        end
      end
      request.header[71:56] = next_tag;
      if (request.shared) begin
        line_busy[request.line] = 1;
      end
      offer   = request;
      offered = 1;
    end
  endfunction

  function automatic void release_line(input logic [15:0] tag);
    if (outstanding.exists(tag)) begin
      if (outstanding[tag].shared) begin
        line_busy.delete(outstanding[tag].line);
      end
      outstanding.delete(tag);
      sure_parked.delete(tag);
      asked_once.delete(tag);
      retried_at.delete(tag);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Filter
  // ---------------------------------------------------------------------------

  function automatic int buffer_of(input logic [15:0] host_tag);
    for (int t = 0; t < BUFFER_SIZE; t++) begin
      if (buffer_used[t] && buffer_owner[t] == host_tag) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic void take_request(input logic [63:0] message);
    int          tag;
    logic [54:0] line;
    logic [15:0] owner;
    bit          found;
    answer_t     answer;
    requests_seen++;
    if (message[1:0] == 2'(OP_WRITEBACK)) begin
      writeback_asked = cycle;
    end
    tag  = int'(message[5:2]);
    line = {message[60:15], message[14:6]};
    if (message[63:61] != 3'b000 || tag >= BUFFER_SIZE) begin
      fail($sformatf("shared request %h: reserved bits or tag out of range", message));
      return;
    end
    found = 0;
    foreach (outstanding[host_tag]) begin
      if (outstanding[host_tag].shared && outstanding[host_tag].line == line) begin
        owner = host_tag;
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("shared request %h names no shared header outstanding", message));
      return;
    end
    if (int'(message[1:0]) != int'(outstanding[owner].header[53:52])) begin
      fail($sformatf("shared request %h has class %0d for op %0d", message, message[1:0],
                     outstanding[owner].header[55:52]));
    end
    if (buffer_used[tag] && buffer_owner[tag] != owner) begin
      fail($sformatf("buffer tag %0d reused while header %h still holds it", tag,
                     outstanding.exists(buffer_owner[tag]) ? outstanding[buffer_owner[tag]].header : '0));
    end else if (buffer_used[tag] && !buffer_retry[tag]) begin
      fail($sformatf("shared request %h sent again without a retry", message));
    end else if (!buffer_used[tag] && buffer_of(owner) >= 0) begin
      fail($sformatf("shared request %h moved from tag %0d to tag %0d", message, buffer_of(owner), tag));
    end
    check_request_order(owner);
    buffer_used[tag]    = 1;
    buffer_owner[tag]   = owner;
    buffer_asked[tag]   = 1;
    buffer_retry[tag]   = 0;
    answer.due   = cycle + longint'(answer_min) + longint'(random_below(answer_max - answer_min + 1));
    answer.tag   = tag;
    answer.retry = chance(message[1:0] == 2'(OP_WRITEBACK) ? writeback_retry_percent : retry_percent);
    answer.held  = 0;
    if (tag == retry_once_tag) begin
      answer.retry   = 1;
      retry_once_tag = -1;
    end
    answers.push_back(answer);
  endfunction

  // Shared requests go out oldest first, except that a waiting writeback
  // goes ahead of every read. A header that never had a request is waiting
  // from its parking, which follows acceptance order, and is checked only
  // when it surely found an entry. A retried header is waiting a few cycles
  // after its retry, and keeps its age.
  function automatic bit is_writeback(input logic [15:0] host_tag);
    return outstanding[host_tag].header[55:52] == 4'(OP_WRITEBACK);
  endfunction

  function automatic void check_request_order(input logic [15:0] owner);
    foreach (outstanding[other]) begin
      if (other == owner || !outstanding[other].shared || outstanding[other].sent >= outstanding[owner].sent) begin
        continue;
      end
      if (is_writeback(owner) && !is_writeback(other)) begin
        continue;
      end
      if (!asked_once.exists(owner) && sure_parked.exists(other) && !asked_once.exists(other)) begin
        fail($sformatf("shared request for %h before the older %h", outstanding[owner].header,
                       outstanding[other].header));
      end
      if (retried_at.exists(other) && shown_at >= retried_at[other] + 8) begin
        fail($sformatf("shared request for %h before the older %h, retried at cycle %0d", outstanding[owner].header,
                       outstanding[other].header, retried_at[other]));
      end
    end
    asked_once[owner] = 1;
    retried_at.delete(owner);
  endfunction

  // One answer per lane per cycle, on the lane of the request's line
  function automatic void drive_answers();
    logic [3:0]  valid;
    logic [15:0] tags;
    logic [3:0]  retry;
    int          lane;
    int          tag;
    int          ahead;
    valid = '0;
    tags  = 16'(random64());
    retry = 4'(random64());
    for (int a = 0; a < answers.size(); ) begin
      tag  = answers[a].tag;
      lane = line_lane(outstanding[buffer_owner[tag]].line[8:0], outstanding[buffer_owner[tag]].line[54:9]);
      if (answers_held || answers[a].held || answers[a].due > cycle || valid[lane]) begin
        a++;
        continue;
      end
      valid[lane]          = 1'b1;
      tags[4 * lane +: 4]  = 4'(tag);
      retry[lane]          = answers[a].retry;
      if (answers[a].retry) begin
        buffer_retry[tag] = 1;
        retried_at[buffer_owner[tag]] = cycle;
        retries_sent++;
      end else begin
        grant_cycle[buffer_owner[tag]]  = cycle;
        grant_ahead[buffer_owner[tag]]  = grant_cycle.size();
        grant_waited[buffer_owner[tag]] = 0;
        buffer_used[tag]                = 0;
        grants_sent++;
      end
      buffer_asked[tag] = 0;
      answers.delete(a);
    end
    sf_gnt_valid <= valid;
    sf_gnt_tag   <= tags;
    sf_gnt_retry <= retry;
  endfunction

  // A grant moves the header out of the buffer, which frees its tag.
  // Granted headers leave oldest grant first, and a granted header is not
  // held for long behind private headers.
  function automatic void shared_left(input logic [15:0] host_tag);
    if (!grant_cycle.exists(host_tag)) begin
      fail($sformatf("shared header %h left before its grant", outstanding[host_tag].header));
      return;
    end
    foreach (grant_cycle[other]) begin
      if (grant_cycle[other] < grant_cycle[host_tag]) begin
        fail($sformatf("shared header %h left before %h, granted earlier", outstanding[host_tag].header,
                       outstanding.exists(other) ? outstanding[other].header : '0));
      end
    end
    grant_cycle.delete(host_tag);
    grant_ahead.delete(host_tag);
    grant_waited.delete(host_tag);
  endfunction

  function automatic void age_grants();
    if (xbar_ready !== 1'b1) begin
      return;
    end
    foreach (grant_waited[host_tag]) begin
      grant_waited[host_tag]++;
      if (grant_waited[host_tag] == AGE_LIMIT + 8 + grant_ahead[host_tag]) begin
        fail($sformatf("granted shared header %h waits %0d ready cycles behind private headers",
                       outstanding[host_tag].header, grant_waited[host_tag]));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Snoops
  // ---------------------------------------------------------------------------

  // Snoops take a free tracker entry number, so that every answer on sf_rsp
  // names one snoop.
  function automatic bit queue_snoop(input logic [69:0] message);
    logic [51:0] hpa;
    int          entry;
    entry = -1;
    for (int e = 0; e < 32 && entry < 0; e++) begin
      if (!entry_live[(int'(message[6:2]) + e) % 32]) begin
        entry = (int'(message[6:2]) + e) % 32;
      end
    end
    if (entry < 0) begin
      return 0;
    end
    message[6:2]      = 5'(entry);
    entry_live[entry] = 1;
    snoops.push_back(message);
    return 1;
  endfunction

  function automatic logic [69:0] random_snoop();
    int          target;
    logic [45:0] dla;
    logic [8:0]  dev;
    target = int'(random_below(4));
    dev    = shared_dev(target);
    dla    = {shared_dev_base(target), 6'h00} + 46'(random_below(1 << 22));
    case (random_below(6))
      0: dev = dev ^ 9'h100;
      1: dla = dla + 46'(1 << 22);
      2: dla = {shared_dev_base(target), 6'h00} - 46'd1;
      default: ;
    endcase
    return snoop_message(int'(random_below(2)), 5'(random64()), line_check(dev, dla), dev, dla);
  endfunction

  function automatic void snoop_taken(input logic [69:0] message);
    logic [51:0] hpa;
    snoops_sent++;
    if (reverse_map(0, message[23:15], message[69:24], hpa)) begin
      expect_bisnp.push_back(bisnp_message(message[1:0], message[6:2], message[14:7], hpa));
    end else begin
      expect_local.push_back(snoop_response(2'd0, message[6:2], message[14:7]));
    end
  endfunction

  function automatic void bisnp_taken(input logic [63:0] message);
    response_t response;
    if (expect_bisnp.size() == 0) begin
      fail($sformatf("BISnp %h with no snoop relayed", message));
      return;
    end
    if (message != expect_bisnp[0]) begin
      fail($sformatf("BISnp %h, expected %h", message, expect_bisnp[0]));
    end
    void'(expect_bisnp.pop_front());
    response.due     = cycle + 1 + longint'(random_below(response_max));
    response.message = {17'(random64()), message[14:7], message[6:2], 2'(random64())};
    responses.push_back(response);
  endfunction

  function automatic void response_seen(input logic [14:0] message);
    if (expect_host.size() > 0 && message == expect_host[0]) begin
      void'(expect_host.pop_front());
      host_answers++;
      entry_live[message[6:2]] = 0;
      return;
    end
    for (int l = 0; l < expect_local.size(); l++) begin
      if (message == expect_local[l]) begin
        expect_local.delete(l);
        local_answers++;
        entry_live[message[6:2]] = 0;
        return;
      end
    end
    fail($sformatf("sf_rsp %h answers no snoop (host queue %0d, local queue %0d)", message, expect_host.size(),
                   expect_local.size()));
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------

  function automatic int shared_count();
    int count;
    count = 0;
    foreach (outstanding[tag]) begin
      count += outstanding[tag].shared ? 1 : 0;
    end
    return count;
  endfunction

  function automatic void check_filter_quiet(input string when);
    if (sf_req_valid !== 1'b0 || sf_rsp_valid !== 1'b0 || sf_snp_ready !== 1'b0) begin
      fail($sformatf("filter channel active %s (sf_req %b sf_rsp %b sf_snp_ready %b)", when, sf_req_valid,
                     sf_rsp_valid, sf_snp_ready));
    end
  endfunction

  function automatic void sample();
    logic [15:0] tag;
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      if (offer.shared && (offer.header[55:52] == 4'(OP_WRITEBACK) || shared_count() <= 8)) begin
        sure_parked[offer.header[71:56]] = 1;
      end
      offer.sent = cycle;
      outstanding[offer.header[71:56]] = offer;
      offered = 0;
    end
    if (xbar_valid === 1'b1 && xbar_ready === 1'b1) begin
      xbar_total++;
      tag = xbar_hdr[71:56];
      if (outstanding.exists(tag)) begin
        if (outstanding[tag].shared) begin
          shared_left(tag);
        end
        release_line(tag);
      end
    end
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      release_line(cpl_hdr[15:0]);
    end
    if (sf_req_valid === 1'b1 && !presenting) begin
      presenting = 1;
      shown_at   = cycle;
    end
    if (sf_req_valid !== 1'b1 || sf_req_ready === 1'b1) begin
      presenting = 0;
    end
    if (sf_req_valid === 1'b1 && sf_req_ready === 1'b1) begin
      take_request(sf_req_msg);
    end
    if (sf_snp_valid === 1'b1 && sf_snp_ready === 1'b1) begin
      snoop_taken(snoops.pop_front());
    end
    if (bisnp_valid === 1'b1 && bisnp_ready === 1'b1) begin
      bisnp_taken(bisnp_msg);
    end
    if (birsp_valid === 1'b1 && birsp_ready === 1'b1) begin
      expect_host.push_back(responses[0].message[14:0]);
      void'(responses.pop_front());
    end
    if (sf_rsp_valid === 1'b1) begin
      response_seen(sf_rsp_msg);
    end
    if ($isunknown({sf_req_valid, sf_rsp_valid, sf_snp_ready})) begin
      fail($sformatf("unknown filter channel control (sf_req %b sf_rsp %b sf_snp_ready %b)", sf_req_valid,
                     sf_rsp_valid, sf_snp_ready));
    end
  endfunction

  // A random header is checked against the decoders current at its making,
  // so a decoder commit waits until it has been taken, and no new one is made
  // while a commit waits. The hold lasts one clock edge past the handshake,
  // so that the checker takes the header before the commit begins a new
  // version.
  always @(posedge clk) begin
    cycle++;
    held = offered && offer_random;
    if (rst_n === 1'b1) begin
      since_release++;
      if (since_release <= 2) begin
        check_filter_quiet("before the reset synchronizer releases");
      end else begin
        sample();
        age_grants();
      end
    end else begin
      if (since_release > 0) begin
        since_release = 0;
      end else if (cycle > 4) begin
        check_filter_quiet("in reset");
      end
    end
    if (!offered) begin
      next_offer();
    end
    store_hold[0] = held || (offered && offer_random);
    if (snoops.size() == 0 && snoop_percent > 0 && chance(snoop_percent)) begin
      void'(queue_snoop(random_snoop()));
    end
    req_valid    <= offered && rst_n === 1'b1 && since_release >= 2;
    req_hdr      <= offered ? offer.header : {random64(), random64()};
    xbar_ready   <= !xbar_hold && chance(xbar_percent);
    cpl_ready    <= !cpl_hold && chance(cpl_percent);
    bisnp_ready  <= chance(bisnp_percent);
    birsp_valid  <= responses.size() > 0 && responses[0].due <= cycle;
    birsp_msg    <= responses.size() > 0 ? responses[0].message : 32'(random64());
    sf_req_ready <= !sf_req_hold && chance(request_percent);
    sf_snp_valid <= snoops.size() > 0;
    sf_snp_msg   <= snoops.size() > 0 ? snoops[0] : 70'(random64());
    if (rst_n === 1'b1 && since_release > 2) begin
      drive_answers();
    end else begin
      sf_gnt_valid <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Test helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit quiet();
    return mode == MODE_OFF && !offered && directed.size() == 0 && outstanding.size() == 0 &&
           u_check.outstanding() == 0 && snoops.size() == 0 && responses.size() == 0 && expect_bisnp.size() == 0 &&
           expect_host.size() == 0 && expect_local.size() == 0 && answers.size() == 0;
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    snoop_percent = 0;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("%s: still busy after %0d cycles (%0d requests, %0d answers, %0d BISnp, %0d local)", what, limit,
                     outstanding.size(), answers.size(), expect_bisnp.size(), expect_local.size()));
      foreach (outstanding[tag]) begin
        note($sformatf("outstanding request %h sent at cycle %0d", outstanding[tag].header, outstanding[tag].sent));
      end
    end
    wait_cycles(16);
  endtask

  task automatic ready_all();
    xbar_percent    = 100;
    cpl_percent     = 100;
    bisnp_percent   = 100;
    request_percent = 100;
    xbar_hold       = 0;
    cpl_hold        = 0;
  endtask

  task automatic core_reset(input real length_ns);
    #(real'(random_below(1000)) / 100.0);
    rst_n = 1'b0;
    clear_model();
    store_core_reset(0);
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    #(real'(random_below(1000)) / 100.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on();
    repeat (6) @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  task automatic set_decoder(input int n, input logic [23:0] base, input logic [23:0] size, input logic [2:0] ways,
                             input logic [2:0] gran, input int table_base);
    u_ring.write_expect(0, 16'(16 * n + 2), 64'({gran, ways}));
    u_ring.write_expect(0, 16'(16 * n + 0), 64'(base));
    u_ring.write_expect(0, 16'(16 * n + 1), 64'(size));
    u_ring.write_expect(0, 16'(16 * n + 3), 64'(table_base));
    u_ring.write_expect(0, 16'(16 * n + 4), 64'd1);
  endtask

  function automatic descriptor_t descriptor(input bit shared, input logic [8:0] dev, input logic [39:0] dev_base);
    descriptor_t value;
    value            = descriptor_t'(57'(random64()));
    value.valid      = 1'b1;
    value.shared     = shared;
    value.perm_read  = 1'b1;
    value.perm_write = 1'b1;
    value.dev        = dev;
    value.dev_base   = dev_base;
    return value;
  endfunction

  // Snoops stop while the windows change, because the bench cannot see
  // the cycle in which a window write takes effect.
  task automatic configure_base();
    snoop_percent = 0;
    while (snoops.size() != 0 || expect_bisnp.size() != 0 || expect_local.size() != 0) begin
      @(posedge clk);
    end
    for (int t = 0; t < 2; t++) begin
      u_ring.write_expect(0, REG_ENTRY + 16'(TABLE_BASE + t), 64'(descriptor(0, 9'h1F0, 40'(random64()))));
    end
    for (int t = 0; t < 4; t++) begin
      u_ring.write_expect(0, REG_ENTRY + 16'(TABLE_BASE + 32 + t),
                          64'(descriptor(1, shared_dev(t), shared_dev_base(t))));
    end
    set_decoder(0, PRIVATE_BASE, 24'd2, 3'd1, 3'd0, TABLE_BASE);
    set_decoder(1, SHARED_BASE, 24'd4, 3'd2, 3'd1, TABLE_BASE + 32);
    for (int w = 0; w < 4; w++) begin
      u_ring.write_expect(0, REG_WINDOW + 16'(4 * w + 0), 64'({1'b1, shared_dev(w)}));
      u_ring.write_expect(0, REG_WINDOW + 16'(4 * w + 1), 64'(shared_dev_base(w)));
      u_ring.write_expect(0, REG_WINDOW + 16'(4 * w + 2), 64'({6'd0, 4'(w), 4'd1}));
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
    int           status;
    int           expected;
    logic [63:0]  data;
    head = vectors[4 * record];
    if (head[127:120] == 8'(KIND_WRITE) && !late) begin
      u_ring.write(0, head[111:96], head[63:0], status, expected);
      if (status != int'(head[95:88]) || expected != int'(head[95:88])) begin
        fail($sformatf("write %h: status %0d, bench %0d, model %0d", head[111:96], status, expected, head[95:88]));
      end
    end else if ((head[127:120] == 8'(KIND_READ) && !late) || (head[127:120] == 8'(KIND_CHECK) && late)) begin
      u_ring.read(0, head[111:96], status, data);
      if (status != int'(head[95:88])) begin
        fail($sformatf("read %h: status %0d, model %0d", head[111:96], status, head[95:88]));
      end else if (status == RING_OK && (data & vectors[4 * record + 2][63:0]) !== vectors[4 * record + 1][63:0]) begin
        fail($sformatf("read %h: %h, model %h", head[111:96], data & vectors[4 * record + 2][63:0],
                       vectors[4 * record + 1][63:0]));
      end
    end
  endtask

  function automatic void vector_header(input int record);
    result_t result;
    int      kind;
    kind   = int'(vectors[4 * record][115:112]);
    result = translate_now(0, vectors[4 * record + 1]);
    if (result.kind != kind || result.word != vectors[4 * record + 2] ||
        (kind == RESULT_SHARED && result.request != vectors[4 * record + 3][63:0])) begin
      fail($sformatf("reference and model differ on header %h: bench %0d %h, model %0d %h", vectors[4 * record + 1],
                     result.kind, result.word, kind, vectors[4 * record + 2]));
    end
    directed.push_back(make_request(vectors[4 * record + 1]));
  endfunction

  function automatic void vector_snoop(input int record);
    logic [69:0] message;
    logic [63:0] expected;
    logic [51:0] hpa;
    message  = vectors[4 * record + 1][69:0];
    expected = vectors[4 * record + 2][63:0];
    if (reverse_map(0, message[23:15], message[69:24], hpa) != (vectors[4 * record][115:112] == 4'd0) ||
        (vectors[4 * record][115:112] == 4'd0 &&
         expected != bisnp_message(message[1:0], message[6:2], message[14:7], hpa))) begin
      fail($sformatf("reference and model differ on snoop %h", message));
    end
    if (!queue_snoop(message)) begin
      fail("bench: no free tracker entry number for a snoop");
    end
  endfunction

  // Each port's block of a vector file runs after a core reset of its own,
  // so that its counters start from zero.
  task automatic run_vectors(input string path);
    int records;
    load_vectors(path);
    records = vector_records();
    for (int port = 0; port < PORTS; port++) begin
      core_reset(4.0 * RING_PERIOD + 0.1);
      wait_cycles(200);
      for (int r = 0; r < records; r++) begin
        if (int'(vectors[4 * r][119:116]) == port) begin
          vector_ring(r, 0);
        end
      end
      for (int r = 0; r < records; r++) begin
        if (int'(vectors[4 * r][119:116]) != port) begin
          continue;
        end
        if (vectors[4 * r][127:120] == 8'(KIND_HEADER)) begin
          vector_header(r);
        end else if (vectors[4 * r][127:120] == 8'(KIND_SNOOP)) begin
          while (snoops.size() > 8) begin
            @(posedge clk);
          end
          vector_snoop(r);
        end
      end
      wait_quiet(20000, path);
      for (int r = 0; r < records; r++) begin
        if (int'(vectors[4 * r][119:116]) == port) begin
          vector_ring(r, 1);
        end
      end
    end
    note($sformatf("%s: %0d records", path, records));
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
          u_ring.write_expect(port, REG_ENTRY + 16'(index), 64'(descriptor(0, 9'h1F2, 40'(random64()))));
        end
      end
    end
  endtask

  task automatic run_interleave();
    logic [23:0] base;
    int          ways;

    // Every interleave mode at 256 B and 16 KB, one port's set after another
    run_vectors("tests/cases/interleave.hex");

    // Random headers at full rate and under backpressure
    mode          = MODE_TRANSLATE;
    error_percent = 10;
    wait_cycles(1500);
    xbar_percent = 70;
    cpl_percent  = 60;
    wait_cycles(1000);
    ready_all();

    // Decoder commits during full traffic, granularities 256 B to 16 KB
    for (int round = 0; round < 7; round++) begin
      base = decoder_at(0, version_done[0], 2).base;
      ways = int'(random_below(8));
      cover_entries(0, target_count(3'(ways)), 2);
      set_decoder(2, base, 24'(2 * target_count(3'(ways))), 3'(ways), 3'(round), 0);
    end

    // DR-9: two ways at 1 KB to three ways at 256 B, ways staged first
    base = decoder_at(0, version_done[0], 2).base;
    cover_entries(0, 3, 1);
    set_decoder(2, base, 24'd2, 3'd1, 3'd2, 0);
    hot_address = {base, 28'h0} + 52'h400;
    hot_percent = 50;
    wait_cycles(200);
    u_ring.write_expect(0, 16'h0022, 64'({3'd2, 3'd5}));
    u_ring.write_expect(0, 16'h0022, 64'({3'd0, 3'd5}));
    u_ring.write_expect(0, 16'h0021, 64'd3);
    wait_cycles(200);
    u_ring.write_expect(0, 16'h0024, 64'd1);
    wait_cycles(300);
    hot_percent = 0;
    mode        = MODE_OFF;
    wait_quiet(5000, "interleave");

    // Every decoder, rounds with the low offset bits all kept and all dropped
    for (int round = 0; round < 3; round++) begin
      use_every_decoder(round);
      wait_quiet(5000, "every decoder");
    end
  endtask

  // Round 1 takes the complement of the table bases of round 0, and round 2
  // gives three-way decoders shares of 64 segments, so that their offsets
  // reach every residue of the low bits.
  logic [9:0] round_table_base [DECODER_SLOTS];

  task automatic use_every_decoder(input int round);
    decoder_t     decoder;
    logic [51:0]  hpa;
    logic [51:0]  dpa;
    logic [127:0] headers [$];
    bit           written [ENTRIES];
    int           target;
    int           index;
    int           count;

    for (int i = 0; i < ENTRIES; i++) begin
      written[i] = 0;
    end
    for (int n = 0; n < DECODER_SLOTS; n++) begin
      case (round)
        0: begin
          decoder.ways       = 3'(n % 4 == 0 ? 0 : n % 4 == 1 ? 5 : n % 4 == 2 ? 1 : 6);
          decoder.gran       = 3'd0;
          decoder.table_base = 10'(random64());
        end
        1: begin
          decoder.ways       = 3'(n % 3 == 0 ? 4 : n % 3 == 1 ? 7 : 3);
          decoder.gran       = 3'd6;
          decoder.table_base = ~round_table_base[n];
        end
        default: begin
          decoder.ways       = 3'(n % 2 == 0 ? 5 + random_below(3) : random_below(5));
          decoder.gran       = 3'(random_below(7));
          decoder.table_base = 10'(random64());
        end
      endcase
      round_table_base[n] = decoder.table_base;
      count               = target_count(decoder.ways);
      decoder.size        = 24'(count * (round == 2 && decoder.ways >= 5 ? 64 : 1 + int'(random_below(3))));
      decoder.base        = 24'(n << 20) | 24'(random_below(1 << 19));
      decoder.committed   = 1'b1;
      set_decoder(n, decoder.base, decoder.size, decoder.ways, decoder.gran, int'(decoder.table_base));
      for (int h = 0; h < (round == 2 && decoder.ways >= 5 ? 24 : 6); h++) begin
        hpa = {decoder.base, 28'h0} + 52'(random64() % (64'(decoder.size) << 28));
        interleave(decoder, hpa, target, dpa);
        index = (int'(decoder.table_base) + 16 * int'(dpa[33:28]) + target) % ENTRIES;
        if (!written[index]) begin
          u_ring.write_expect(0, REG_ENTRY + 16'(index), 64'(descriptor(0, 9'(random64()), 40'(random64()))));
          written[index] = 1;
        end
        headers.push_back(random_header(hpa, int'(random_below(4))));
      end
    end

    for (int n = 0; n < DECODER_SLOTS; n++) begin
      for (int f = 0; f < 5; f++) begin
        u_ring.read_expect(0, 16'(16 * n + f));
      end
    end

    foreach (headers[h]) begin
      directed.push_back(make_request(headers[h]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: errors
  // ---------------------------------------------------------------------------

  task automatic run_errors();
    run_vectors("tests/cases/errors.hex");
    correct_every_bit();

    // Completions under backpressure
    configure_base();
    mode           = MODE_MIXED;
    shared_percent = 20;
    error_percent  = 50;
    cpl_percent    = 30;
    wait_cycles(2500);
    mode = MODE_OFF;
    ready_all();
    wait_quiet(5000, "errors");
  endtask

  // Codeword bit b flipped in entry 256 + b
  task automatic correct_every_bit();
    decoder_t    decoder;
    logic [63:0] corrected_start;
    logic [63:0] corrected_end;
    logic [63:0] word;
    logic [51:0] hpa;

    decoder.base       = 24'h000680;
    decoder.size       = 24'd64;
    decoder.ways       = 3'd4;
    decoder.gran       = 3'(random_below(7));
    decoder.table_base = 10'd256;
    decoder.committed  = 1'b1;
    set_decoder(5, decoder.base, decoder.size, decoder.ways, decoder.gran, int'(decoder.table_base));
    for (int b = 0; b < 64; b++) begin
      word = secded_encode(57'(descriptor(0, 9'(random64()), 40'(random64())))) ^ (64'd1 << b);
      u_ring.write_expect(0, REG_RAW + 16'(256 + b), word);
    end
    u_ring.read_value(0, REG_COUNTER + 0, corrected_start);

    for (int b = 0; b < 64; b++) begin
      hpa = invert(decoder, b % 16, (52'(b / 16) << 28) | 52'(random_below(1 << 28)));
      directed.push_back(make_request(random_header(hpa, int'(random_below(4)))));
    end
    wait_quiet(5000, "single-bit errors");
    u_ring.read_value(0, REG_COUNTER + 0, corrected_end);
    if (corrected_end[31:0] - corrected_start[31:0] != 32'd64) begin
      fail($sformatf("%0d corrected entries counted for 64 single-bit errors",
                     corrected_end[31:0] - corrected_start[31:0]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: ring
  // ---------------------------------------------------------------------------

  task automatic run_ring();
    packet_t     packet;
    packet_t     back;
    bit          received;
    logic [63:0] value;
    int          index;

    configure_base();
    mode           = MODE_MIXED;
    shared_percent = 30;
    error_percent  = 20;
    snoop_percent  = 5;
    wait_cycles(200);

    // Packets for other nodes pass with the hop decremented, responses unchanged
    for (int hop = 1; hop < 16; hop += 3) begin
      packet = u_ring.make_packet(hop, int'(random_below(2)), 16'(random64()), random64());
      u_ring.send_packet(packet);
      u_ring.receive_packet(back, received, 100);
      packet[0][15:12] = 4'(hop - 1);
      if (!received || back != packet) begin
        fail($sformatf("request with hop %0d came back as %h", hop, back));
      end
    end
    for (int k = 0; k < 3; k++) begin
      packet         = u_ring.make_packet(int'(random_below(16)), 2, 16'(random64()), random64());
      packet[0][9:8] = 2'(random_below(4));
      u_ring.send_packet(packet);
      u_ring.receive_packet(back, received, 100);
      if (!received || back != packet) begin
        fail($sformatf("response %h came back as %h", packet, back));
      end
    end

    // Reads and writes during full traffic
    for (int c = 0; c < 5; c++) begin
      u_ring.read_value(0, REG_COUNTER + 16'(c), value);
    end
    for (int n = 0; n < 2; n++) begin
      for (int f = 0; f < 5; f++) begin
        u_ring.read_expect(0, 16'(16 * n + f));
      end
    end
    for (int w = 0; w < 4; w++) begin
      for (int f = 0; f < 3; f++) begin
        u_ring.read_expect(0, REG_WINDOW + 16'(4 * w + f));
      end
    end
    for (int k = 0; k < 6; k++) begin
      index = 700 + k;
      u_ring.write_expect(0, REG_ENTRY + 16'(index), random64());
      u_ring.read_expect(0, REG_ENTRY + 16'(index));
      u_ring.write_expect(0, REG_RAW + 16'(index), random64());
      u_ring.read_expect(0, REG_ENTRY + 16'(index));
    end
    for (int address = 16'h0005; address < 16'h1000; address = address * 3 + 1) begin
      u_ring.read_expect(0, 16'(address));
    end
    u_ring.read_expect(0, 16'h0C00);
    u_ring.read_expect(0, 16'hFFFF);

    // DR-8: table writes to other rows of a bank while headers are held by
    // crossbar backpressure, then with completion backpressure
    for (int round = 0; round < 4; round++) begin
      xbar_hold = round % 2 == 0;
      cpl_hold  = round % 2 == 1;
      error_percent = round % 2 == 1 ? 60 : 20;
      wait_cycles(40);
      for (int k = 1; k < 4; k++) begin
        u_ring.write_expect(0, REG_ENTRY + 16'(TABLE_BASE + 4 * k + round % 2),
                            64'(descriptor(0, 9'h1F1, 40'(random64()))));
      end
      u_ring.write_expect(0, REG_ENTRY + 16'(TABLE_BASE + round % 2), 64'(descriptor(0, 9'h1F0, 40'(random64()))));
      ready_all();
      wait_cycles(100);
    end
    mode = MODE_OFF;
    wait_quiet(5000, "ring");
    u_ring.read_value(0, REG_COUNTER + 0, value);
    if (value[31:0] != 0) begin
      fail($sformatf("%0d corrected entries, none had errors", value[31:0]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: shared
  // ---------------------------------------------------------------------------

  function automatic int buffer_count();
    int count;
    count = 0;
    for (int t = 0; t < BUFFER_SIZE; t++) begin
      count += buffer_used[t] ? 1 : 0;
    end
    return count;
  endfunction

  // READ_LIMIT reads and two writebacks fill the buffer, and the second writeback
  // waits on sf_req. The first writeback is retried and two of the reads
  // granted, and two more writebacks take their entries. The retried
  // writeback is the oldest waiting header, so it goes to the filter next.
  // The second writeback, which holds the last entry, is retried once when
  // sf_req is released.
  task automatic retried_writeback(input int first);
    logic [51:0]  hpa;
    logic [127:0] first_read;
    logic [127:0] second_read;
    logic [127:0] retried;
    logic [15:0]  owner;

    answers_held = 1;
    for (int k = 0; k < READ_LIMIT + 2; k++) begin
      hpa = {SHARED_BASE, 28'h0} + 52'(k) * 52'h240 + 52'h20000;
      directed.push_back(make_request(random_header(hpa, k < READ_LIMIT ? OP_RD_SHARED : OP_WRITEBACK)));
      if (k == READ_LIMIT) begin
        wait_cycles(60);
        sf_req_hold = 1;
      end
    end
    wait_cycles(60);
    if (buffer_count() != BUFFER_SIZE - 1 || answers.size() != BUFFER_SIZE - 1) begin
      fail($sformatf("age order: %0d requests answered, expected %0d", answers.size(), BUFFER_SIZE - 1));
    end

    first_read  = oldest_shared(first);
    second_read = oldest_shared(first + 1);
    retried     = oldest_shared(READ_LIMIT);
    foreach (answers[a]) begin
      owner            = buffer_owner[answers[a].tag];
      answers[a].held  = 1;
      answers[a].retry = 0;
      if (owner == retried[71:56]) begin
        answers[a].held  = 0;
        answers[a].retry = 1;
      end else if (owner == first_read[71:56] || owner == second_read[71:56]) begin
        answers[a].held = 0;
      end
    end
    answers_held = 0;
    wait_cycles(40);
    for (int k = 0; k < 2; k++) begin
      hpa = {SHARED_BASE, 28'h0} + 52'(k) * 52'h240 + 52'h60000;
      directed.push_back(make_request(random_header(hpa, OP_WRITEBACK)));
    end
    wait_cycles(40);
    retry_once_tag = BUFFER_SIZE - 1;
    sf_req_hold    = 0;
    wait_cycles(40);
    if (retry_once_tag >= 0) begin
      fail($sformatf("age order: writeback in entry %0d not sent to the filter", retry_once_tag));
    end
    foreach (answers[a]) begin
      answers[a].held = 0;
    end
    wait_quiet(4000, "age order");
  endtask

  // The k-th oldest shared header outstanding
  function automatic logic [127:0] oldest_shared(input int k);
    logic [15:0] order [$];
    foreach (outstanding[tag]) begin
      if (outstanding[tag].shared) begin
        order.push_back(tag);
      end
    end
    order.sort() with (outstanding[item].sent);
    return k < order.size() ? outstanding[order[k]].header : '0;
  endfunction

  task automatic run_shared();
    logic [63:0] value;
    int          retries;
    int          locals;
    int          sent;
    logic [51:0] hpa;

    // Reverse map: every interleave mode, window edges, lowest window wins,
    // and snoops answered locally
    run_vectors("tests/cases/revmap.hex");

    core_reset(4.0 * RING_PERIOD + 0.1);
    wait_cycles(8);
    configure_base();
    retries = u_check.retry_count;
    locals  = local_answers;

    // Buffer reservation: with no answers, READ_LIMIT reads enter the buffer
    // and four more get RETRY; two writebacks take the reserved entries and a
    // third waits for an entry.
    answers_held = 1;
    sent         = u_check.retry_count;
    for (int k = 0; k < READ_LIMIT + 4; k++) begin
      hpa = {SHARED_BASE, 28'h0} + 52'(k) * 52'h200 + 52'h1000;
      directed.push_back(make_request(random_header(hpa, k % 2 == 0 ? OP_RD_SHARED : k % 4 == 1 ? OP_RD_OWN :
                                                          OP_EVICT)));
    end
    wait_cycles(80);
    if (buffer_count() != READ_LIMIT || u_check.retry_count - sent != 4) begin
      fail($sformatf("reservation: %0d reads in the buffer and %0d RETRY, expected %0d and 4", buffer_count(),
                     u_check.retry_count - sent, READ_LIMIT));
    end
    for (int k = 0; k < 3; k++) begin
      hpa = {SHARED_BASE, 28'h0} + 52'(k) * 52'h200 + 52'h8000;
      directed.push_back(make_request(random_header(hpa, OP_WRITEBACK)));
    end
    wait_cycles(80);
    if (buffer_count() != BUFFER_SIZE || requests_seen == 0) begin
      fail($sformatf("reservation: %0d entries used after three writebacks, expected %0d", buffer_count(),
                     BUFFER_SIZE));
    end
    sent = requests_seen;
    directed.push_back(make_request(random_header({PRIVATE_BASE, 28'h0} + 52'h40, OP_RD_SHARED)));
    wait_cycles(40);
    if (requests_seen != sent) begin
      fail("a writeback was sent to the filter with no free buffer entry");
    end
    answers_held = 0;
    wait_quiet(4000, "reservation");
    for (int first = 0; first < READ_LIMIT; first += 2) begin
      retried_writeback(first);
    end

    // Reads behind held RETRY completions
    answers_held = 1;
    for (int k = 0; k < READ_LIMIT + 6; k++) begin
      hpa = {SHARED_BASE, 28'h0} + 52'(k) * 52'h240 + 52'hA0000;
      directed.push_back(make_request(random_header(hpa, OP_RD_SHARED)));
      if (k == READ_LIMIT - 1) begin
        wait_cycles(40);
        cpl_hold = 1;
      end
    end
    wait_cycles(60);
    cpl_hold     = 0;
    answers_held = 0;
    wait_quiet(4000, "held RETRY completions");

    // A writeback behind reads that the filter retries again and again goes
    // to the filter within a few cycles, since the snoop that the reads wait
    // for may wait on that writeback.
    retry_percent   = 100;
    answer_min      = 1;
    answer_max      = 1;
    writeback_asked = 0;
    for (int k = 0; k < READ_LIMIT; k++) begin
      hpa = {SHARED_BASE, 28'h0} + 52'(k) * 52'h240 + 52'hC0000;
      directed.push_back(make_request(random_header(hpa, OP_RD_SHARED)));
    end
    wait_cycles(60);
    directed.push_back(make_request(random_header({SHARED_BASE, 28'h0} + 52'hE0000, OP_WRITEBACK)));
    sent = int'(cycle);
    wait_cycles(40);
    if (writeback_asked <= longint'(sent)) begin
      fail($sformatf("writeback not sent to the filter within 40 cycles behind %0d retried reads", READ_LIMIT));
    end
    retry_percent = 15;
    answer_min    = 3;
    answer_max    = 20;
    wait_quiet(4000, "writeback behind retried reads");

    // Out-of-order grants, retries and aging under private traffic at full rate
    mode           = MODE_MIXED;
    shared_percent = 30;
    retry_percent  = 25;
    answer_max     = 40;
    snoop_percent  = 20;
    writeback_retry_percent = 10;
    wait_cycles(3000);
    shared_percent = 70;
    answer_min     = 1;
    answer_max     = 6;
    wait_cycles(2000);
    mode = MODE_OFF;
    wait_quiet(5000, "shared");
    u_ring.read_value(0, REG_COUNTER + 4, value);
    if (value[31:0] != 32'(u_check.retry_count - retries)) begin
      fail($sformatf("RETRY counter %0d, completions seen %0d", value[31:0], u_check.retry_count - retries));
    end
    u_ring.read_value(0, REG_COUNTER + 3, value);
    if (value[31:0] != 32'(local_answers - locals)) begin
      fail($sformatf("local snoop counter %0d, local answers seen %0d", value[31:0], local_answers - locals));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: slow_core
  // ---------------------------------------------------------------------------

  // Register accesses with the core clock four times slower than the ring
  // clock. The ring side then takes the answer within the first core cycle
  // of the acknowledge, so the node must hold the answer from the edge that
  // raises it. Neighbouring accesses differ in status or data.
  task automatic run_slow_core();
    int  index;
    real stated;

    configure_base();
    wait_quiet(1000, "slow core set-up");
    stated    = period_ns;
    period_ns = 4.0 * RING_PERIOD;
    wait_cycles(4);

    // Decoder and window registers, each followed by a missing address
    for (int n = 0; n < 2; n++) begin
      for (int f = 0; f < 5; f++) begin
        u_ring.read_expect(0, 16'(16 * n + f));
        u_ring.read_expect(0, REG_WINDOW + 16'(4 * f + 3));
      end
    end
    for (int w = 0; w < 4; w++) begin
      for (int f = 0; f < 3; f++) begin
        u_ring.read_expect(0, REG_WINDOW + 16'(4 * w + f));
      end
    end

    // Staging writes, a refused commit and table entries
    u_ring.write_expect(0, 16'(16 * 3 + 2), 64'({3'd7, 3'd0}));
    u_ring.write_expect(0, 16'(16 * 3 + 4), 64'd1);
    u_ring.read_expect(0, 16'(16 * 3 + 4));
    u_ring.read_expect(0, 16'(16 * 3 + 2));
    for (int k = 0; k < 4; k++) begin
      index = 720 + k;
      u_ring.write_expect(0, REG_ENTRY + 16'(index), random64());
      u_ring.read_expect(0, REG_ENTRY + 16'(index));
      u_ring.read_expect(0, 16'h0C00 + 16'(k));
      u_ring.write_expect(0, REG_RAW + 16'(index), random64());
      u_ring.read_expect(0, REG_ENTRY + 16'(index));
    end

    // Translation at the slow clock, then at the stated one
    mode = MODE_MIXED;
    wait_cycles(300);
    mode = MODE_OFF;
    wait_quiet(2000, "slow core");
    period_ns = stated;
    mode      = MODE_MIXED;
    wait_cycles(500);
    mode = MODE_OFF;
    wait_quiet(2000, "slow core");
  endtask

  // ---------------------------------------------------------------------------
  // Run: backpressure
  // ---------------------------------------------------------------------------

  task automatic run_backpressure();
    configure_base();
    mode           = MODE_MIXED;
    error_percent  = 10;
    snoop_percent  = 30;
    for (int round = 0; round < 8; round++) begin
      xbar_percent    = 30 + 10 * round;
      cpl_percent     = 90 - 10 * round;
      bisnp_percent   = 20 + 10 * (round % 4);
      request_percent = 40 + 10 * (round % 3);
      response_max    = 4 + 8 * (round % 3);
      wait_cycles(500);
      xbar_hold = 1;
      wait_cycles(20 + 10 * round);
      xbar_hold = 0;
      cpl_hold  = 1;
      wait_cycles(20 + 10 * round);
      cpl_hold = 0;
    end
    mode = MODE_OFF;
    ready_all();
    wait_quiet(8000, "backpressure");
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset
  // ---------------------------------------------------------------------------

  task automatic first_access_after_ring_reset(input real length_ns);
    ring_reset(length_ns);
    @(posedge ring_clk);
    #(1.0);
    u_ring.read_expect(0, 16'h0001);
  endtask

  task automatic run_reset();
    int          status;
    logic [63:0] value;
    int          expected;
    int          taken;
    int          completions;
    int          locals;

    configure_base();
    mode          = MODE_MIXED;
    snoop_percent = 20;
    wait_cycles(800);

    // Core reset alone in mid-traffic, with shared requests and snoops in
    // flight, and a header in the first cycle after it
    taken = u_check.accepted_count;
    core_reset(4.0 * RING_PERIOD + 0.1);
    mode        = MODE_OFF;
    completions = u_check.cpl_count;
    locals      = local_answers;
    directed.push_back(make_request(random_header({PRIVATE_BASE, 28'h0}, OP_RD_SHARED)));
    wait_cycles(16);
    if (u_check.accepted_count == taken || offered) begin
      fail("no header taken in the first cycles after the core reset");
    end
    wait_quiet(2000, "after core reset");
    u_ring.read_expect(0, 16'h0004);
    for (int c = 0; c < 5; c++) begin
      u_ring.read_value(0, REG_COUNTER + 16'(c), value);
      expected = c == 2 ? u_check.cpl_count - completions : c == 3 ? local_answers - locals : 0;
      if (value[31:0] != 32'(expected)) begin
        fail($sformatf("counter %0d reads %0d after the core reset, expected %0d", c, value[31:0], expected));
      end
    end
    configure_base();
    mode          = MODE_MIXED;
    snoop_percent = 20;

    // Ring reset alone in mid-traffic, and an access in its first cycle
    first_access_after_ring_reset(4.0 * RING_PERIOD + 0.1);
    first_access_after_ring_reset(9.0 * RING_PERIOD);

    // Ring reset in each cycle of a register access
    for (int k = 0; k < 24; k++) begin
      fork
        u_ring.read(0, 16'h0011, status, value, 50);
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
      u_ring.read_expect(0, 16'h0011);
    end
    u_ring.read_expect(0, 16'h0004);
    u_ring.read_expect(0, 16'h0014);

    // Both at their minimum length, together
    mode          = MODE_OFF;
    snoop_percent = 0;
    fork
      core_reset(4.0 * RING_PERIOD + 0.01);
      ring_reset(4.0 * RING_PERIOD + 0.01);
    join
    @(posedge ring_clk);
    #(1.0);
    u_ring.read_expect(0, 16'h0014);

    // An access that starts well inside a long core reset
    fork
      core_reset(30.0 * RING_PERIOD);
      begin
        repeat (8) @(posedge ring_clk);
        u_ring.read(0, 16'h0014, status, value);
      end
    join
    if (status != RING_CORE_RESET) begin
      fail($sformatf("access during a core reset: status %0d", status));
    end

    // Core reset in each cycle of a register access
    for (int k = 0; k < 24; k++) begin
      fork
        begin
          if (k % 2 == 0) begin
            u_ring.read(0, 16'h0004, status, value);
          end else begin
            u_ring.write(0, 16'h0031, 64'(k), status, expected);
          end
        end
        begin
          repeat (k) @(posedge ring_clk);
          #(real'(k % 10) * period_ns / 10.0);
          rst_n = 1'b0;
          clear_model();
          store_core_reset(0);
          #(4.0 * RING_PERIOD + 0.01);
          rst_n = 1'b1;
        end
      join
      if (status != RING_OK && status != RING_CORE_RESET) begin
        fail($sformatf("access cut by a core reset at ring cycle %0d: status %0d", k, status));
      end
      wait_cycles(8);
      u_ring.read_expect(0, 16'h0004);
    end

    // Traffic again
    configure_base();
    mode          = MODE_MIXED;
    snoop_percent = 20;
    wait_cycles(1500);
    mode = MODE_OFF;
    wait_quiet(5000, "reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    longint start;
    longint sent;

    configure_base();
    mode           = MODE_MIXED;
    shared_percent = 50;
    retry_percent  = 2;
    answer_min     = 6;
    answer_max     = 12;
    snoop_percent  = 10;
    wait_cycles(1000);
    start = cycle;
    sent  = xbar_total;
    wait_cycles(4000);
    $display("FIGURE port_translations_per_cycle %0.3f", real'(xbar_total - sent) / real'(cycle - start));
    mode = MODE_OFF;
    wait_quiet(5000, "workload");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  string test;
  int    seed;

  initial begin
    error_count    = 0;
    printed_errors = 0;
    store_clear();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(longint'(seed) + longint'(test.len()) * 977 + longint'(test[0]));
    fork
      begin
        #(300000.0);
        fail($sformatf("watchdog: run %s did not end", test));
        finish_run();
      end
    join_none
    power_on();
    case (test)
      "interleave":   run_interleave();
      "errors":       run_errors();
      "ring":         run_ring();
      "shared":       run_shared();
      "backpressure": run_backpressure();
      "reset":        run_reset();
      "workload":     run_workload();
      "slow_core":    run_slow_core();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    u_check.report_outstanding();
    if (u_ring.inbox.size() != 0) begin
      fail($sformatf("%0d ring packets arrived with no request", u_ring.inbox.size()));
    end
    note($sformatf("private latency checked on %0d headers, worst %0d cycles", u_check.latency_checked,
                   u_check.latency_worst));
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("run %s: %0d cycles, %0d crossbar headers, %0d shared requests, %0d grants, %0d retries, %0d snoops, %0d ring accesses",
                   test, cycle, xbar_total, requests_seen, grants_sent, retries_sent, snoops_sent, u_ring.accesses));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

endmodule
