// ============================================================================
// atu_tb_port_check.sv : crossbar and completion monitor of one port
// ============================================================================

module atu_tb_port_check
  import atu_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         req_valid,
  input logic         req_ready,
  input logic [127:0] req_hdr,
  input logic         xbar_valid,
  input logic         xbar_ready,
  input logic [127:0] xbar_hdr,
  input logic         cpl_valid,
  input logic         cpl_ready,
  input logic [63:0]  cpl_hdr,
  input logic         bisnp_valid,
  input logic         birsp_ready
);

  localparam int LATENCY_LIMIT = 10;
  localparam int LOOK_BACK     = 12;
  localparam int RECORDS       = 64;

  typedef struct {
    int           seq;
    longint       accepted;
    logic [127:0] header;
    int           low;
    int           occupancy;
    bit           shared;
    result_t      expected;
  } entry_t;

  typedef struct {
    int seq;
    int decoder_low;
    int decoder_high;
    int table_low;
    int table_high;
  } record_t;

  class port_checker;

    logic         in_rst_n;
    logic         in_req_valid;
    logic         in_req_ready;
    logic [127:0] in_req_hdr;
    logic         in_xbar_valid;
    logic         in_xbar_ready;
    logic [127:0] in_xbar_hdr;
    logic         in_cpl_valid;
    logic         in_cpl_ready;
    logic [63:0]  in_cpl_hdr;
    logic         in_bisnp_valid;
    logic         in_birsp_ready;

    entry_t  pending [logic [15:0]];
    int      order_tag [$];
    int      order_seq [$];
    record_t records [$];

    longint cycle;
    longint last_block;
    longint writeback_hold;
    bit     writeback_waiting;
    logic [15:0] writeback_tag;
    int     next_seq;
    int     last_private_seq;
    int     last_cpl_seq;
    int     shared_pending;
    int     reset_edges;
    int     since_reset;
    bit     powered;

    // Counts read by the benches
    int     accepted_count;
    int     xbar_count;
    int     shared_count;
    int     cpl_count;
    int     retry_count;
    int     latency_checked;
    int     latency_worst;
    int     last_checked;

    function new();
      cycle            = 0;
      last_block       = 0;
      writeback_hold   = 0;
      writeback_waiting = 0;
      writeback_tag    = '0;
      next_seq         = 0;
      last_private_seq = -1;
      last_cpl_seq     = -1;
      shared_pending   = 0;
      reset_edges      = 0;
      since_reset      = 0;
      powered          = 0;
      accepted_count   = 0;
      xbar_count       = 0;
      shared_count     = 0;
      cpl_count        = 0;
      retry_count      = 0;
      latency_checked  = 0;
      latency_worst    = 0;
      last_checked     = -1;
    endfunction

    function string name();
      return $sformatf("port %0d", PORT);
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------

    function void flush();
      pending.delete();
      order_tag.delete();
      order_seq.delete();
      records.delete();
      last_private_seq = next_seq - 1;
      last_cpl_seq     = next_seq - 1;
      shared_pending   = 0;
      writeback_waiting = 0;
    endfunction

    // The first edge after the reset pin falls is allowed, because the
    // synchronizer output only reaches the registers through that edge.
    function void check_quiet(input string when);
      if (in_req_ready !== 1'b0 || in_birsp_ready !== 1'b0) begin
        fail($sformatf("%s: ready high %s (req %b birsp %b)", name(), when, in_req_ready, in_birsp_ready));
      end
      if (in_xbar_valid !== 1'b0 || in_cpl_valid !== 1'b0 || in_bisnp_valid !== 1'b0) begin
        fail($sformatf("%s: valid high %s (xbar %b cpl %b bisnp %b)", name(), when, in_xbar_valid, in_cpl_valid,
                       in_bisnp_valid));
      end
    endfunction

    function void check_known();
      if ($isunknown({in_req_ready, in_birsp_ready, in_xbar_valid, in_cpl_valid, in_bisnp_valid})) begin
        fail($sformatf("%s: unknown control output (req_ready %b birsp_ready %b xbar %b cpl %b bisnp %b)", name(),
                       in_req_ready, in_birsp_ready, in_xbar_valid, in_cpl_valid, in_bisnp_valid));
      end
      if (in_xbar_valid === 1'b1 && $isunknown(in_xbar_hdr)) begin
        fail($sformatf("%s: unknown crossbar header %h", name(), in_xbar_hdr));
      end
      if (in_cpl_valid === 1'b1 && $isunknown(in_cpl_hdr)) begin
        fail($sformatf("%s: unknown completion %h", name(), in_cpl_hdr));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Headers in
    // -------------------------------------------------------------------------

    function void accept();
      entry_t      entry;
      result_t     now;
      result_t     next;
      logic [15:0] tag;
      tag = in_req_hdr[71:56];
      if (pending.exists(tag)) begin
        fail($sformatf("%s: host tag %h accepted twice", name(), tag));
        return;
      end
      entry.seq       = next_seq;
      entry.accepted  = cycle;
      entry.header    = in_req_hdr;
      entry.low       = version_done[PORT];
      entry.occupancy = shared_pending;
      now             = translate(PORT, version_done[PORT], version_done[PORT], in_req_hdr);
      next            = now;
      if (version_head[PORT] != version_done[PORT]) begin
        next = translate(PORT, version_head[PORT], version_head[PORT], in_req_hdr);
      end
      entry.expected  = now;
      if (now.kind == RESULT_UNKNOWN || next.kind == RESULT_UNKNOWN) begin
        fail($sformatf("%s: bench sent header %h to an unwritten entry %0d", name(), in_req_hdr, now.index));
      end
      entry.shared = now.kind == RESULT_SHARED || next.kind == RESULT_SHARED;
      next_seq++;
      accepted_count++;
      if (entry.shared) begin
        shared_pending++;
      end

      // A writeback with every buffer entry taken by older shared headers may
      // wait at stage 8 and hold the headers behind it (contention) until it
      // is parked, so the exemption lasts until it leaves.
      if (entry.shared && in_req_hdr[55:52] == 4'(OP_WRITEBACK) && entry.occupancy >= BUFFER_SIZE) begin
        writeback_waiting = 1;
        writeback_tag     = tag;
      end
      pending[tag] = entry;
      if (now.kind == RESULT_XBAR && next.kind == RESULT_XBAR) begin
        order_tag.push_back(int'(tag));
        order_seq.push_back(entry.seq);
      end
    endfunction

    function void remove(input logic [15:0] tag);
      if (pending[tag].shared) begin
        shared_pending--;
      end
      pending.delete(tag);
    endfunction

    // -------------------------------------------------------------------------
    // Versions
    // -------------------------------------------------------------------------

    // Headers must see the versions in acceptance order. Only headers with
    // more than one candidate version are kept for the check.
    function void record_versions(input int seq, input int decoder_low, input int decoder_high,
                                            input int table_low, input int table_high);
      record_t record;
      foreach (records[r]) begin
        if (records[r].seq < seq &&
            (records[r].decoder_low > decoder_high || records[r].table_low > table_high)) begin
          fail($sformatf("%s: header %0d saw an older configuration than header %0d", name(), seq, records[r].seq));
        end
        if (records[r].seq > seq &&
            (decoder_low > records[r].decoder_high || table_low > records[r].table_high)) begin
          fail($sformatf("%s: header %0d saw a newer configuration than header %0d", name(), seq, records[r].seq));
        end
      end
      record.seq          = seq;
      record.decoder_low  = decoder_low;
      record.decoder_high = decoder_high;
      record.table_low    = table_low;
      record.table_high   = table_high;
      records.push_back(record);
      if (records.size() > RECORDS) begin
        void'(records.pop_front());
      end
    endfunction

    // Finds the versions under which the header gives the word seen
    function bit match(input entry_t entry, input int kind, input logic [127:0] word, output bit private,
                                 output result_t expected);
      result_t result;
      int      decoder_low;
      int      decoder_high;
      int      table_low;
      int      table_high;
      bit      found;
      int      head;
      head         = version_head[PORT];
      expected     = entry.expected;
      if (head == entry.low) begin
        private = expected.kind != RESULT_SHARED;
        return (kind == RESULT_CPL) == (expected.kind == RESULT_CPL) && expected.word == word;
      end
      found        = 0;
      private      = 1;
      decoder_low  = head;
      decoder_high = entry.low;
      table_low    = head;
      table_high   = entry.low;
      if (head - entry.low >= VERSIONS - 1) begin
        fail($sformatf("%s: header %h outstanding over %0d ring writes", name(), entry.header, head - entry.low));
      end
      for (int dv = entry.low; dv <= head; dv++) begin
        for (int tv = entry.low; tv <= head; tv++) begin
          result = translate(PORT, dv, tv, entry.header);
          if ((kind == RESULT_CPL) == (result.kind == RESULT_CPL) && result.word == word) begin
            found        = 1;
            private      = private && result.kind != RESULT_SHARED;
            decoder_low  = dv < decoder_low ? dv : decoder_low;
            decoder_high = dv > decoder_high ? dv : decoder_high;
            table_low    = tv < table_low ? tv : table_low;
            table_high   = tv > table_high ? tv : table_high;
          end
        end
      end
      if (found && head > entry.low) begin
        record_versions(entry.seq, decoder_low, decoder_high, table_low, table_high);
      end
      return found;
    endfunction

    // -------------------------------------------------------------------------
    // Headers out
    // -------------------------------------------------------------------------

    function void leave_xbar();
      logic [15:0] tag;
      entry_t      entry;
      bit          private;
      result_t     expected;
      tag = in_xbar_hdr[71:56];
      if (!pending.exists(tag)) begin
        fail($sformatf("%s: crossbar header %h with no request outstanding", name(), in_xbar_hdr));
        return;
      end
      entry = pending[tag];
      xbar_count++;
      if (writeback_waiting && tag == writeback_tag) begin
        writeback_waiting = 0;
        writeback_hold    = cycle;
      end
      if (!match(entry, RESULT_XBAR, in_xbar_hdr, private, expected)) begin
        fail($sformatf("%s: request %h gave crossbar header %h, expected %s %h", name(), entry.header, in_xbar_hdr,
                       expected.kind == RESULT_CPL ? "completion" : "header", expected.word));
      end else if (private) begin
        if (entry.seq < last_private_seq) begin
          fail($sformatf("%s: private header %h left after a younger one", name(), in_xbar_hdr));
        end
        last_private_seq = entry.seq;
      end else begin
        shared_count++;
        last_block = cycle;
      end
      remove(tag);
    endfunction

    function void leave_cpl();
      logic [15:0] tag;
      entry_t      entry;
      bit          private;
      result_t     expected;
      result_t     result;
      bit          allowed;
      tag = in_cpl_hdr[15:0];
      if (!pending.exists(tag)) begin
        fail($sformatf("%s: completion %h with no request outstanding", name(), in_cpl_hdr));
        return;
      end
      entry = pending[tag];
      cpl_count++;
      if (in_cpl_hdr[23:20] == 4'(STATUS_RETRY)) begin
        retry_count++;
        allowed = 0;
        for (int v = entry.low; v <= version_head[PORT]; v++) begin
          result  = v == entry.low ? entry.expected : translate(PORT, v, v, entry.header);
          allowed = allowed || (result.kind == RESULT_SHARED && entry.header[55:52] != 4'(OP_WRITEBACK));
        end
        if (!allowed) begin
          fail($sformatf("%s: RETRY for request %h, which is not a shared read or evict", name(), entry.header));
        end else if (in_cpl_hdr != completion(entry.header, STATUS_RETRY)) begin
          fail($sformatf("%s: RETRY completion %h for request %h", name(), in_cpl_hdr, entry.header));
        end else if (entry.occupancy < READ_LIMIT) begin
          fail($sformatf("%s: RETRY for request %h with only %0d older shared headers outstanding", name(),
                         entry.header, entry.occupancy));
        end
      end else if (!match(entry, RESULT_CPL, 128'(in_cpl_hdr), private, expected)) begin
        fail($sformatf("%s: request %h gave completion %h, expected %s %h", name(), entry.header, in_cpl_hdr,
                       expected.kind == RESULT_CPL ? "completion" : "header", expected.word));
      end
      if (entry.seq < last_cpl_seq) begin
        fail($sformatf("%s: completion %h left after a younger one", name(), in_cpl_hdr));
      end
      last_cpl_seq = entry.seq;
      remove(tag);
    endfunction

    // -------------------------------------------------------------------------
    // Private latency
    // -------------------------------------------------------------------------

    // A private header is checked when neither output backpressure, a
    // granted shared header nor a ring table access held the port from
    // shortly before its acceptance until it left.
    function void check_latency();
      logic [15:0] tag;
      longint      waited;
      while (order_tag.size() > 0) begin
        tag = 16'(order_tag[0]);
        if (pending.exists(tag) && pending[tag].seq == order_seq[0]) begin
          break;
        end
        void'(order_tag.pop_front());
        void'(order_seq.pop_front());
      end
      if (order_tag.size() == 0) begin
        return;
      end
      tag    = 16'(order_tag[0]);
      waited = cycle - pending[tag].accepted;
      if (last_block < pending[tag].accepted - LOOK_BACK && writeback_hold < pending[tag].accepted - LOOK_BACK && !writeback_waiting) begin
        if (pending[tag].seq != last_checked) begin
          last_checked = pending[tag].seq;
          latency_checked++;
        end
        if (waited > latency_worst) begin
          latency_worst = int'(waited);
        end
        // Still pending LATENCY_LIMIT cycles after its acceptance means that
        // it leaves later than the limit allows.
        if (waited >= LATENCY_LIMIT) begin
          fail($sformatf("%s: latency assertion, private header %h accepted at cycle %0d waits %0d cycles", name(),
                         pending[tag].header, pending[tag].accepted, waited));
          void'(order_tag.pop_front());
          void'(order_seq.pop_front());
        end
      end
    endfunction

    function void step();
      cycle++;
      if (in_rst_n !== 1'b1) begin
        reset_edges++;
        since_reset = 0;
        flush();
        last_block = cycle;
        if (reset_edges >= 2 && (powered || reset_edges >= 4)) begin
          check_quiet("in reset");
        end
      end else begin
        powered     = 1;
        reset_edges = 0;
        since_reset++;
        if (since_reset <= 2) begin
          check_quiet("before the reset synchronizer releases");
          last_block = cycle;
        end else begin
          check_known();
          if (table_busy[PORT] || in_xbar_ready !== 1'b1 || in_cpl_ready !== 1'b1) begin
            last_block = cycle;
          end
          if (in_req_valid === 1'b1 && in_req_ready === 1'b1) begin
            accept();
          end
          if (in_xbar_valid === 1'b1 && in_xbar_ready === 1'b1) begin
            leave_xbar();
          end
          if (in_cpl_valid === 1'b1 && in_cpl_ready === 1'b1) begin
            leave_cpl();
          end
          check_latency();
        end
      end
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    function void report_outstanding();
      foreach (pending[tag]) begin
        fail($sformatf("%s: request %h accepted at cycle %0d never answered", name(), pending[tag].header,
                       pending[tag].accepted));
      end
    endfunction

  endclass

  port_checker monitor = new();

  // Counts read by the benches
  int accepted_count;
  int cpl_count;
  int retry_count;
  int latency_checked;
  int latency_worst;

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    monitor.in_rst_n       = rst_n;
    monitor.in_req_valid   = req_valid;
    monitor.in_req_ready   = req_ready;
    monitor.in_req_hdr     = req_hdr;
    monitor.in_xbar_valid  = xbar_valid;
    monitor.in_xbar_ready  = xbar_ready;
    monitor.in_xbar_hdr    = xbar_hdr;
    monitor.in_cpl_valid   = cpl_valid;
    monitor.in_cpl_ready   = cpl_ready;
    monitor.in_cpl_hdr     = cpl_hdr;
    monitor.in_bisnp_valid = bisnp_valid;
    monitor.in_birsp_ready = birsp_ready;
    monitor.step();
    accepted_count  = monitor.accepted_count;
    cpl_count       = monitor.cpl_count;
    retry_count     = monitor.retry_count;
    latency_checked = monitor.latency_checked;
    latency_worst   = monitor.latency_worst;
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  function automatic int outstanding();
    return monitor.outstanding();
  endfunction

  function automatic void report_outstanding();
    monitor.report_outstanding();
  endfunction

endmodule
