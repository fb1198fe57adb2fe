// ============================================================================
// atu_sf_lane.sv : snoop filter lane, lookup pipeline and tracker
// ============================================================================

module atu_sf_lane
  import atu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Requests
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [1:0]             req_host,
  input  logic [1:0]             req_class,
  input  logic [3:0]             req_tag,
  input  logic [8:0]             req_dev,
  input  logic [45:0]            req_dla,

  // Answers
  output logic                   ans_valid,
  output logic [1:0]             ans_host,
  output logic [3:0]             ans_tag,
  output logic                   ans_retry,

  // Snoop offer
  output logic [HOSTS-1:0]       snp_hosts,
  output logic [1:0]             snp_type,
  output logic [2:0]             snp_entry,
  output logic [7:0]             snp_check,
  output logic [8:0]             snp_dev,
  output logic [45:0]            snp_dla,
  input  logic [HOSTS-1:0]       snp_accept,

  // Snoop responses
  input  logic [HOSTS-1:0]       rsp_valid,
  input  logic [HOSTS-1:0][1:0]  rsp_state,
  input  logic [HOSTS-1:0][2:0]  rsp_entry,
  input  logic [HOSTS-1:0][7:0]  rsp_check,

  // SRAMs
  output logic                   ram_ren,
  output logic [6:0]             ram_raddr,
  input  logic [3:0][63:0]       ram_rdata,
  output logic [3:0]             ram_wen,
  output logic [6:0]             ram_waddr,
  output logic [3:0][63:0]       ram_wdata,

  // Events
  output logic [2:0]             cnt_corrected,
  output logic [2:0]             cnt_uncorrectable,
  output logic [2:0]             cnt_dropped
);

  localparam int WAYS    = 4;
  localparam int ENTRIES = TRACKER_ENTRIES;

  // A filter word is {state[51:50], presence[49:46], tag[45:0]}, with the
  // tag {dla[45:9], dev}.

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Tracker
  logic [ENTRIES-1:0]            live;
  logic                          free_valid;
  logic [2:0]                    free_entry;
  logic [ENTRIES-1:0][HOSTS-1:0] parked;
  logic [ENTRIES-1:0]            answered_all;
  logic [ENTRIES-1:0]            lookup_match;
  logic                          replay_valid;
  logic                          replay_next;
  logic                          replay_take;
  logic [ENTRIES-1:0]            replay_held;
  logic [2:0]                    replay_entry;
  logic [1:0]                    replay_host;
  logic [1:0]                    replay_class;
  logic [3:0]                    replay_tag;
  logic                          replay_apply;
  logic [HOSTS-1:0]              replay_dropped;
  logic                          replay_downgrade;
  logic [45:0]                   replay_dla;
  logic [8:0]                    replay_dev;

  // Stall and hold
  logic                          stall;
  logic                          stall_q;
  logic                          ready_q;
  logic                          hold_valid;
  logic                          hold_load;
  logic                          hold_clk;
  logic [1:0]                    hold_host;
  logic [1:0]                    hold_class;
  logic [3:0]                    hold_tag;
  logic [45:0]                   hold_dla;
  logic [8:0]                    hold_dev;
  logic                          hold_replay;
  logic [2:0]                    hold_entry;
  logic                          hold_apply;
  logic [HOSTS-1:0]              hold_dropped;
  logic                          hold_downgrade;

  // F0
  logic                          request_take;
  logic                          f0_valid;
  logic                          f0_advance;
  logic [1:0]                    f0_host;
  logic [1:0]                    f0_class;
  logic [3:0]                    f0_tag;
  logic [45:0]                   f0_dla;
  logic [8:0]                    f0_dev;
  logic                          f0_replay;
  logic [2:0]                    f0_entry;
  logic                          f0_apply;
  logic [HOSTS-1:0]              f0_dropped;
  logic                          f0_downgrade;
  logic [6:0]                    f0_row;
  logic                          f0_alloc_equal;
  logic [45:0]                   compare_tag;
  logic [6:0]                    compare_row;
  logic                          own_open;
  logic [ENTRIES-1:0]            f0_match;

  // F1
  logic                          f1_valid;
  logic                          f1_advance;
  logic                          f1_clk;
  logic [1:0]                    f1_host;
  logic [HOSTS-1:0]              f1_requester;
  logic [3:0]                    f1_kind;
  logic [3:0]                    f1_tag;
  logic [45:0]                   f1_dla;
  logic [8:0]                    f1_dev;
  logic [6:0]                    f1_row;
  logic                          f1_replay;
  logic [2:0]                    f1_entry;
  logic                          f1_apply;
  logic [HOSTS-1:0]              f1_dropped;
  logic                          f1_downgrade;
  logic [ENTRIES-1:0]            f1_match;
  logic [45:0]                   f1_line_tag;
  logic                          f1_same_row;
  logic                          f1_tag_equal;
  logic                          f1_side_equal;
  logic                          f1_ahead;
  logic [WAYS-1:0]               ahead_tag_equal;
  logic [WAYS-1:0]               f1_busy;
  logic [WAYS-1:0]               f1_busy_now;
  logic                          f1_alloc_equal;
  logic [ENTRIES-1:0]            f1_match_now;
  logic [WAYS-1:0]               update_select;
  logic [WAYS-1:0]               last_select;
  logic                          update_tag_equal;
  logic                          last_tag_equal;
  logic [WAYS-1:0]               way_hit;
  logic [WAYS-1:0][51:0]         way_word;
  logic [WAYS-1:0]               way_corrected;
  logic [WAYS-1:0]               way_uncorrectable;
  logic [WAYS-1:0][51:0]         way_repaired;
  logic [WAYS-1:0]               fault;
  logic [1:0]                    repair_way;
  logic                          hit;
  logic [1:0]                    hit_way;
  logic [HOSTS-1:0]              hit_presence;
  logic [1:0]                    hit_state;

  // F2
  logic                          f2_valid;
  logic                          f2_correction;
  logic                          f2_lookup;
  logic                          f2_load;
  logic                          f2_clk;
  logic [1:0]                    f2_host;
  logic [HOSTS-1:0]              f2_requester;
  logic [3:0]                    f2_kind;
  logic [1:0]                    f2_class;
  logic [3:0]                    f2_tag;
  logic [45:0]                   f2_dla;
  logic [8:0]                    f2_dev;
  logic [6:0]                    f2_row;
  logic                          f2_replay;
  logic [2:0]                    f2_entry;
  logic                          f2_apply;
  logic [HOSTS-1:0]              f2_dropped;
  logic                          f2_downgrade;
  logic [ENTRIES-1:0]            f2_match;
  logic                          f2_hit;
  logic [1:0]                    f2_hit_way;
  logic [HOSTS-1:0]              f2_hit_presence;
  logic [1:0]                    f2_hit_state;
  logic [WAYS-1:0][51:0]         f2_words;
  logic [1:0]                    f2_repair_way;
  logic [51:0]                   f2_repair_word;
  logic [WAYS-1:0]               f2_valid_ways;
  logic [WAYS-1:0]               f2_busy;
  logic [1:0]                    pointer;
  logic                          victim_found;
  logic [1:0]                    victim_way;
  logic [1:0]                    victim_candidate;
  logic [51:0]                   side_word;
  logic                          f2_uncorrectable;
  logic [45:0]                   f2_line_tag;
  logic [ENTRIES-1:0]            match_live;
  logic [ENTRIES-1:0]            match_parked;
  logic                          grant;
  logic                          retry;
  logic                          park;
  logic                          alloc;
  logic                          alloc_victim;
  logic                          alloc_data;
  logic [HOSTS-1:0]              alloc_hosts;
  logic                          action_write;
  logic [1:0]                    action_way;
  logic [HOSTS-1:0]              action_presence;
  logic [1:0]                    action_state;
  logic                          fill;
  logic [1:0]                    fill_way;
  logic                          reuse_valid;
  logic                          rearm;
  logic                          tracker_alloc;
  logic                          opened;
  logic                          pin;
  logic [2:0]                    opened_entry;
  logic                          tracker_park;
  logic [2:0]                    park_entry;
  logic [45:0]                   alloc_dla;
  logic [8:0]                    alloc_dev;
  logic [8:0]                    set_index;
  logic                          evict_victim;
  logic                          write;
  logic [1:0]                    write_way;
  logic [45:0]                   write_tag;
  logic [HOSTS-1:0]              write_presence;
  logic [1:0]                    write_state;
  logic                          write_keep;
  logic [51:0]                   write_word;
  logic [WAYS-1:0]               f2_write;
  logic [63:0]                   code_tag;
  logic [63:0]                   code_rest;
  logic [63:0]                   write_code;

  // Last write
  logic                          last_valid;
  logic [WAYS-1:0]               last_ways;
  logic [6:0]                    last_row;
  logic [51:0]                   last_word;
  logic                          last_clk;

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------

  atu_sf_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .live             (live),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .parked           (parked),
    .answered_all     (answered_all),
    .lookup_tag       (compare_tag),
    .lookup_row       (compare_row),
    .lookup_match     (lookup_match),
    .busy_row         (f1_row),
    .busy_ways        (f1_busy),
    .alloc            (tracker_alloc),
    .rearm            (rearm),
    .rearm_entry      (f2_entry),
    .alloc_victim     (alloc_victim),
    .alloc_data       (alloc_data),
    .alloc_hosts      (alloc_hosts),
    .alloc_dla        (alloc_dla),
    .alloc_dev        (alloc_dev),
    .alloc_way        (f2_hit_way),
    .alloc_host       (f2_host),
    .park             (tracker_park),
    .park_entry       (park_entry),
    .park_host        (f2_host),
    .park_class       (f2_class),
    .park_tag         (f2_tag),
    .pin              (pin),
    .pin_entry        (f2_entry),
    .pin_valid        (write_keep),
    .pin_way          (write_way),
    .unpin            (f2_correction & f2_uncorrectable),
    .unpin_row        (f2_row),
    .unpin_way        (f2_repair_way),
    .replay_valid     (replay_valid),
    .replay_next      (replay_next),
    .replay_take      (replay_take),
    .replay_held      (replay_held),
    .replay_entry     (replay_entry),
    .replay_host      (replay_host),
    .replay_class     (replay_class),
    .replay_tag       (replay_tag),
    .replay_apply     (replay_apply),
    .replay_dropped   (replay_dropped),
    .replay_downgrade (replay_downgrade),
    .replay_dla       (replay_dla),
    .replay_dev       (replay_dev),
    .snp_hosts        (snp_hosts),
    .snp_type         (snp_type),
    .snp_entry        (snp_entry),
    .snp_check        (snp_check),
    .snp_dev          (snp_dev),
    .snp_dla          (snp_dla),
    .snp_accept       (snp_accept),
    .rsp_valid        (rsp_valid),
    .rsp_state        (rsp_state),
    .rsp_entry        (rsp_entry),
    .rsp_check        (rsp_check),
    .cnt_dropped      (cnt_dropped)
  );

  // ---------------------------------------------------------------------------
  // F0: request or replay, read address, tracker compare
  // ---------------------------------------------------------------------------

  // A held lookup goes first, then a replay, then a new request. req_ready is
  // registered low for the cycles of the first two.
  assign replay_take  = replay_valid & ~hold_valid & ~stall_q;
  assign request_take = req_valid & ready_q;
  assign f0_valid     = hold_valid | replay_take | request_take;
  assign f0_advance   = ~stall & ~stall_q;

  always_comb begin
    if (hold_valid) begin
      f0_host      = hold_host;
      f0_class     = hold_class;
      f0_tag       = hold_tag;
      f0_dla       = hold_dla;
      f0_dev       = hold_dev;
      f0_replay    = hold_replay;
      f0_entry     = hold_entry;
      f0_apply     = hold_apply;
      f0_dropped   = hold_dropped;
      f0_downgrade = hold_downgrade;
    end else if (replay_valid) begin
      f0_host      = replay_host;
      f0_class     = replay_class;
      f0_tag       = replay_tag;
      f0_dla       = replay_dla;
      f0_dev       = replay_dev;
      f0_replay    = 1'b1;
      f0_entry     = replay_entry;
      f0_apply     = replay_apply;
      f0_dropped   = replay_dropped;
      f0_downgrade = replay_downgrade;
    end else begin
      f0_host      = req_host;
      f0_class     = req_class;
      f0_tag       = req_tag;
      f0_dla       = req_dla;
      f0_dev       = req_dev;
      f0_replay    = 1'b0;
      f0_entry     = '0;
      f0_apply     = 1'b0;
      f0_dropped   = '0;
      f0_downgrade = 1'b0;
    end
  end

  assign f0_row = f0_dla[7:1] ^ f0_dev[7:1];

  // The cycle after a stall reads the row of the lookup held in F1 again
  assign ram_ren   = f0_valid | stall_q;
  assign ram_raddr = stall_q ? f1_row : f0_row;

  // Tracker compare, with the entry that F2 opens in this cycle. Only one
  // entry holds a line, so a replay matches only its own entry, and that
  // only once the entry is re-armed. The replay therefore skips the compare
  // and its line multiplexer.
  assign compare_tag    = hold_valid ? {hold_dla[45:9], hold_dev} : {req_dla[45:9], req_dev};
  assign compare_row    = hold_valid ? (hold_dla[7:1] ^ hold_dev[7:1]) : (req_dla[7:1] ^ req_dev[7:1]);
  assign f0_alloc_equal = (compare_row == f2_row)
                        & (compare_tag == (alloc_victim ? side_word[45:0] : f2_line_tag));
  assign own_open       = ~answered_all[f0_entry] | (rearm & (f2_entry == f0_entry));

  always_comb begin
    if (f0_replay) begin
      f0_match = own_open ? (ENTRIES'(1) << f0_entry) : '0;
    end else begin
      f0_match = lookup_match
               | ((opened & f0_alloc_equal) ? (ENTRIES'(1) << opened_entry) : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Hold and stall registers
  // ---------------------------------------------------------------------------

  // A lookup taken into F0 in a stalled cycle waits in the hold register
  // until F1 is free again.
  assign hold_load = (stall | stall_q) & f0_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      stall_q    <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      hold_valid <= hold_load;
      stall_q    <= stall;
      ready_q    <= ~(hold_load | replay_next | stall);
    end
  end

  assign req_ready = ready_q;

  // The hold registers copy every new lookup in F0, so that their clock
  // gate does not wait for the stall.
  atu_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (f0_valid & ~hold_valid),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_host      <= f0_host;
    hold_class     <= f0_class;
    hold_tag       <= f0_tag;
    hold_dla       <= f0_dla;
    hold_dev       <= f0_dev;
    hold_replay    <= f0_replay;
    hold_entry     <= f0_entry;
    hold_apply     <= f0_apply;
    hold_dropped   <= f0_dropped;
    hold_downgrade <= f0_downgrade;
  end

  // Entries whose replay is held in F0 or F1 stay live
  assign replay_held = ((hold_valid & hold_replay) ? (ENTRIES'(1) << hold_entry) : '0)
                     | ((f1_valid & f1_replay & ~f1_advance) ? (ENTRIES'(1) << f1_entry) : '0);

  // ---------------------------------------------------------------------------
  // F1 registers
  // ---------------------------------------------------------------------------

  assign f1_advance = f1_valid & ~stall & ~stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else if (f0_advance) begin
      f1_valid <= f0_valid;
    end
  end

  // The stall comes late in the cycle, so it selects the data of the F1
  // registers rather than gating their clock.
  atu_clock_gate u_f1_gate (
    .clk     (clk),
    .enable  (f0_valid & ~stall_q),
    .scan_en (scan_en),
    .gclk    (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    if (!stall) begin
      f1_host      <= f0_host;
      f1_requester <= HOSTS'(1) << f0_host;
      f1_kind      <= 4'b0001 << f0_class;
      f1_tag       <= f0_tag;
      f1_dla       <= f0_dla;
      f1_dev       <= f0_dev;
      f1_row       <= f0_row;
      f1_replay    <= f0_replay;
      f1_entry     <= f0_entry;
      f1_apply     <= f0_apply;
      f1_dropped   <= f0_dropped;
      f1_downgrade <= f0_downgrade;
    end
  end

  // The compare result follows the lookup, and while F1 holds it takes the
  // tracker's changes.
  always_ff @(posedge clk) begin
    f1_match <= f0_advance ? f0_match : f1_match_now;
  end

  // ---------------------------------------------------------------------------
  // F1: bypass, compare and check bits
  // ---------------------------------------------------------------------------

  assign f1_line_tag  = {f1_dla[45:9], f1_dev};
  assign f1_same_row  = (f1_row == f2_row);
  assign f1_tag_equal = (f1_line_tag == f2_line_tag);
  assign f1_ahead     = f2_lookup & f1_same_row;

  // The update in F2 is written on the edge that ends this cycle, and the
  // last write went in on the edge that read this row, which returned the
  // old word. The update can change only the hit way and the way of a new
  // line. The word of F2 is the old word where F2 does not write, so the
  // select does not wait for the action.
  assign update_tag_equal = f1_tag_equal;
  assign last_tag_equal   = (f1_line_tag == last_word[45:0]);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign ahead_tag_equal[w] = (f1_line_tag == f2_words[w][45:0]);
    assign update_select[w]   = (f2_hit & (f2_hit_way == 2'(w))) | (fill & (fill_way == 2'(w)));
    assign last_select[w]     = last_valid & last_ways[w] & (last_row == f1_row);

    atu_sf_way u_way (
      .code             (ram_rdata[w]),
      .tag              (f1_line_tag),
      .ahead_select     (f1_ahead),
      .ahead_word       (f2_words[w]),
      .ahead_tag_equal  (ahead_tag_equal[w]),
      .update_select    (update_select[w]),
      .update_word      (write_word),
      .update_tag_equal (update_tag_equal),
      .last_select      (last_select[w]),
      .last_word        (last_word),
      .last_tag_equal   (last_tag_equal),
      .hit              (way_hit[w]),
      .word             (way_word[w]),
      .corrected        (way_corrected[w]),
      .uncorrectable    (way_uncorrectable[w]),
      .repaired         (way_repaired[w])
    );
  end

  // Way select
  always_comb begin
    hit          = |way_hit;
    hit_way      = '0;
    hit_presence = '0;
    hit_state    = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
      hit_presence = hit_presence | (way_word[w][49:46] & {HOSTS{way_hit[w]}});
      hit_state    = hit_state | (way_word[w][51:50] & {2{way_hit[w]}});
    end
  end

  // A word read with a check-bit error stalls the lane. F2 writes the
  // lowest such way back, corrected or invalid, and F1 reads the row again.
  assign fault = way_corrected | way_uncorrectable;
  assign stall = f1_valid & ~stall_q & (|fault);

  always_comb begin
    repair_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (fault[w]) begin
        repair_way = 2'(w);
      end
    end
  end

  // Tracker state as it stands after the edge that ends F2
  assign f1_side_equal  = ahead_tag_equal[victim_way];
  assign f1_alloc_equal = f1_same_row & (alloc_victim ? f1_side_equal : f1_tag_equal);
  assign f1_match_now   = (f1_match & live)
                        | ((opened & f1_alloc_equal) ? (ENTRIES'(1) << opened_entry) : '0);

  // A way is busy while its line is in the tracker, including the way that
  // F2 marks in this cycle.
  assign f1_busy_now = f1_busy
                     | ((opened & ~alloc_victim & f1_same_row) ? (WAYS'(1) << f2_hit_way) : '0)
                     | ((pin & write_keep & f1_same_row) ? (WAYS'(1) << write_way) : '0);

  // ---------------------------------------------------------------------------
  // F2 registers
  // ---------------------------------------------------------------------------

  // A stall sends F2 the write-back of the faulty way instead of the lookup
  assign f2_load = f1_valid & ~stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid      <= 1'b0;
      f2_correction <= 1'b0;
    end else begin
      f2_valid      <= f2_load;
      f2_correction <= stall;
    end
  end

  atu_clock_gate u_f2_gate (
    .clk     (clk),
    .enable  (f2_load),
    .scan_en (scan_en),
    .gclk    (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_host          <= f1_host;
    f2_requester     <= f1_requester;
    f2_kind          <= f1_kind;
    f2_tag           <= f1_tag;
    f2_dla           <= f1_dla;
    f2_dev           <= f1_dev;
    f2_row           <= f1_row;
    f2_replay        <= f1_replay;
    f2_entry         <= f1_entry;
    f2_apply         <= f1_apply;
    f2_dropped       <= f1_dropped;
    f2_downgrade     <= f1_downgrade;
    f2_match         <= f1_match_now;
    f2_hit           <= hit;
    f2_hit_way       <= hit_way;
    f2_hit_presence  <= hit_presence;
    f2_hit_state     <= hit_state;
    f2_words         <= way_word;
    f2_busy          <= f1_busy_now;
    f2_repair_way    <= repair_way;
    f2_repair_word   <= way_repaired[repair_way];
    f2_uncorrectable <= way_uncorrectable[repair_way];
  end

  // ---------------------------------------------------------------------------
  // F2: action
  // ---------------------------------------------------------------------------

  assign f2_lookup    = f2_valid & ~f2_correction;
  assign f2_class     = {f2_kind[CLASS_EVICT] | f2_kind[CLASS_WRITEBACK],
                         f2_kind[CLASS_RDX] | f2_kind[CLASS_WRITEBACK]};
  assign f2_line_tag  = {f2_dla[45:9], f2_dev};
  assign match_live   = f2_match & live;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match_parked[e] = parked[e][f2_host];
    end
  end

  // Valid ways
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      f2_valid_ways[w] = f2_words[w][51] ^ f2_words[w][50];
    end
  end

  // The victim is needed only when all four ways are valid, so it is the
  // first way from the pointer that is not busy. The pointer already holds
  // the change of the lookup ahead.
  always_comb begin
    victim_found     = 1'b0;
    victim_way       = pointer;
    victim_candidate = pointer;
    for (int step = WAYS - 1; step >= 0; step--) begin
      victim_candidate = pointer + 2'(step);
      if (!f2_busy[victim_candidate]) begin
        victim_found = 1'b1;
        victim_way   = victim_candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (evict_victim) begin
      pointer <= victim_way + 2'd1;
    end
  end

  // The side word is the victim, or the word that a stall writes back
  assign side_word = f2_correction ? f2_repair_word : f2_words[victim_way];

  atu_sf_action u_action (
    .rds             (f2_kind[CLASS_RDS]),
    .rdx             (f2_kind[CLASS_RDX]),
    .evict           (f2_kind[CLASS_EVICT]),
    .writeback       (f2_kind[CLASS_WRITEBACK]),
    .requester       (f2_requester),
    .apply           (f2_apply),
    .dropped         (f2_dropped),
    .downgrade       (f2_downgrade),
    .hit             (f2_hit),
    .hit_way         (f2_hit_way),
    .hit_presence    (f2_hit_presence),
    .hit_state       (f2_hit_state),
    .valid_ways      (f2_valid_ways),
    .victim_found    (victim_found),
    .victim_way      (victim_way),
    .victim_presence (side_word[49:46]),
    .match           (match_live),
    .match_parked    (match_parked),
    .free_valid      (free_valid),
    .reuse_valid     (reuse_valid),
    .grant           (grant),
    .retry           (retry),
    .park            (park),
    .alloc           (alloc),
    .alloc_victim    (alloc_victim),
    .alloc_data      (alloc_data),
    .alloc_hosts     (alloc_hosts),
    .write           (action_write),
    .write_way       (action_way),
    .fill            (fill),
    .fill_way        (fill_way),
    .write_presence  (action_presence),
    .write_state     (action_state)
  );

  // Answers
  assign ans_valid = f2_lookup & (grant | retry);
  assign ans_host  = f2_host;
  assign ans_tag   = f2_tag;
  assign ans_retry = retry;

  // Tracker allocation and parking. The allocator parks on its own entry.
  // A replay that needs snoops again while requests are still parked on its
  // entry re-arms that entry, which keeps one entry per line.
  assign reuse_valid   = f2_replay & live[f2_entry];
  assign rearm         = f2_lookup & alloc & ~alloc_victim & reuse_valid;
  assign tracker_alloc = f2_lookup & alloc & ~rearm;
  assign tracker_park  = f2_lookup & park;
  assign evict_victim  = tracker_alloc & alloc_victim;
  assign opened        = tracker_alloc | rearm;
  assign opened_entry  = rearm ? f2_entry : free_entry;

  // Only a replay of its entry writes a tracked line, and the entry follows
  // the way that the line takes.
  assign pin = f2_lookup & f2_replay & live[f2_entry] & action_write;

  always_comb begin
    park_entry = opened_entry;
    if (!alloc) begin
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (match_live[e]) begin
          park_entry = 3'(e);
        end
      end
    end
  end

  // A victim line has the set of the request, so its dla[8:0] is that set
  // XOR its own dev.
  assign set_index = f2_dla[8:0] ^ f2_dev;
  assign alloc_dev = alloc_victim ? side_word[8:0] : f2_dev;
  assign alloc_dla = alloc_victim ? {side_word[45:9], set_index ^ side_word[8:0]} : f2_dla;

  // ---------------------------------------------------------------------------
  // F2: SRAM write
  // ---------------------------------------------------------------------------

  always_comb begin
    if (f2_correction) begin
      write          = f2_valid;
      write_way      = f2_repair_way;
      write_tag      = side_word[45:0];
      write_presence = side_word[49:46];
      write_state    = side_word[51:50];
      write_keep     = ~f2_uncorrectable;
    end else begin
      write          = f2_valid & action_write;
      write_way      = action_way;
      write_tag      = f2_line_tag;
      write_presence = action_presence;
      write_state    = action_state;
      write_keep     = (action_presence != '0);
    end
  end

  // An entry left without holders is written as the all-zero codeword
  assign write_word = write_keep ? {write_state, write_presence, write_tag} : '0;
  assign f2_write   = write ? (WAYS'(1) << write_way) : '0;

  // The tag is encoded apart from presence and state, because the code is
  // linear and only those six bits wait for the action.
  atu_secded_enc u_encode_tag (
    .data ({11'd0, write_tag}),
    .code (code_tag)
  );

  atu_secded_enc u_encode_rest (
    .data ({5'd0, write_state, write_presence, 46'd0}),
    .code (code_rest)
  );

  assign write_code = write_keep ? (code_tag ^ code_rest) : '0;
  assign ram_wen    = f2_write;
  assign ram_waddr  = f2_row;
  assign ram_wdata  = {WAYS{write_code}};

  // ---------------------------------------------------------------------------
  // Last write
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= write;
    end
  end

  atu_clock_gate u_last_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_ways <= f2_write;
    last_row  <= f2_row;
    last_word <= write_word;
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  assign cnt_corrected     = {2'd0, f2_valid & f2_correction & ~f2_uncorrectable};
  assign cnt_uncorrectable = {2'd0, f2_valid & f2_correction & f2_uncorrectable};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // One outcome per lookup, so at most one answer per cycle
  assert property (@(posedge clk) disable iff (!rst_n)
                   !f2_lookup || (2'(grant) + 2'(retry) + 2'(park)) == 2'd1);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !ans_valid || (!tracker_park && !f2_correction));

  // One entry per line and one way per line
  assert property (@(posedge clk) disable iff (!rst_n)
                   !f2_lookup || (match_live & (match_live - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(f1_valid && !stall_q && !stall) || (way_hit & (way_hit - 1'b1)) == '0);

  // Written entries are S or E, and an E line has one holder
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(f2_lookup && write && write_keep)
                   || write_state == STATE_S || write_state == STATE_E);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(f2_lookup && write && write_keep && write_state == STATE_E)
                   || (write_presence & (write_presence - 1'b1)) == '0);

  // The hit way keeps its word where F2 does not write it
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(f2_lookup && f2_hit && !(write && write_way == f2_hit_way))
                   || write_word == f2_words[f2_hit_way]);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(f2_lookup && fill) || (write && write_way == fill_way));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(f2_lookup && write && !(f2_hit && write_way == f2_hit_way))
                   || (fill && fill_way == write_way));

  // F1 keeps its lookup while the faulty way is written back
  assert property (@(posedge clk) disable iff (!rst_n)
                   !f2_correction || (f1_valid && stall_q));

endmodule
