// ============================================================================
// atu_sf_tracker.sv : filter lane tracker, snoop offer and replays
// ============================================================================

module atu_sf_tracker
  import atu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Entries
  output logic [TRACKER_ENTRIES-1:0]            live,
  output logic                                  free_valid,
  output logic [2:0]                            free_entry,
  output logic [TRACKER_ENTRIES-1:0][HOSTS-1:0] parked,
  output logic [TRACKER_ENTRIES-1:0]            answered_all,

  // Line compare in F0
  input  logic [45:0]                           lookup_tag,
  input  logic [6:0]                            lookup_row,
  output logic [TRACKER_ENTRIES-1:0]            lookup_match,

  // Busy ways in F1
  input  logic [6:0]                            busy_row,
  output logic [3:0]                            busy_ways,

  // Allocation and parking in F2
  input  logic                                  alloc,
  input  logic                                  rearm,
  input  logic [2:0]                            rearm_entry,
  input  logic                                  alloc_victim,
  input  logic                                  alloc_data,
  input  logic [HOSTS-1:0]                      alloc_hosts,
  input  logic [45:0]                           alloc_dla,
  input  logic [8:0]                            alloc_dev,
  input  logic [1:0]                            alloc_way,
  input  logic [1:0]                            alloc_host,
  input  logic                                  park,
  input  logic [2:0]                            park_entry,
  input  logic [1:0]                            park_host,
  input  logic [1:0]                            park_class,
  input  logic [3:0]                            park_tag,

  // Way of a tracked line written by a replay of its entry
  input  logic                                  pin,
  input  logic [2:0]                            pin_entry,
  input  logic                                  pin_valid,
  input  logic [1:0]                            pin_way,

  // Way written invalid after a double-bit error
  input  logic                                  unpin,
  input  logic [6:0]                            unpin_row,
  input  logic [1:0]                            unpin_way,

  // Replays
  output logic                                  replay_valid,
  output logic                                  replay_next,
  input  logic                                  replay_take,
  input  logic [TRACKER_ENTRIES-1:0]            replay_held,
  output logic [2:0]                            replay_entry,
  output logic [1:0]                            replay_host,
  output logic [1:0]                            replay_class,
  output logic [3:0]                            replay_tag,
  output logic                                  replay_apply,
  output logic [HOSTS-1:0]                      replay_dropped,
  output logic                                  replay_downgrade,
  output logic [45:0]                           replay_dla,
  output logic [8:0]                            replay_dev,

  // Snoop offer
  output logic [HOSTS-1:0]                      snp_hosts,
  output logic [1:0]                            snp_type,
  output logic [2:0]                            snp_entry,
  output logic [7:0]                            snp_check,
  output logic [8:0]                            snp_dev,
  output logic [45:0]                           snp_dla,
  input  logic [HOSTS-1:0]                      snp_accept,

  // Snoop responses
  input  logic [HOSTS-1:0]                      rsp_valid,
  input  logic [HOSTS-1:0][1:0]                 rsp_state,
  input  logic [HOSTS-1:0][2:0]                 rsp_entry,
  input  logic [HOSTS-1:0][7:0]                 rsp_check,
  output logic [2:0]                            cnt_dropped
);

  localparam int ENTRIES = TRACKER_ENTRIES;

  // Entry state
  logic [ENTRIES-1:0]                   live_q;
  logic [ENTRIES-1:0]                   pinned_q;
  logic [ENTRIES-1:0]                   kept_q;
  logic [ENTRIES-1:0]                   leader_q;
  logic [ENTRIES-1:0][1:0]              way_q;
  logic [ENTRIES-1:0][HOSTS-1:0]        pending_q;
  logic [ENTRIES-1:0][HOSTS-1:0]        awaited_q;
  logic [ENTRIES-1:0][HOSTS-1:0]        dropped_q;
  logic [ENTRIES-1:0][HOSTS-1:0]        parked_q;

  // Entry fields, written at allocation
  logic [ENTRIES-1:0][45:0]             entry_dla;
  logic [ENTRIES-1:0][8:0]              entry_dev;
  logic [ENTRIES-1:0][7:0]              entry_check;
  logic [ENTRIES-1:0]                   entry_data;
  logic [ENTRIES-1:0][1:0]              entry_allocator;
  logic [ENTRIES-1:0][6:0]              entry_row;

  // Parked requests, {class, tag} per host
  logic [ENTRIES-1:0][HOSTS-1:0][5:0]   entry_slot;

  // Events of the cycle
  logic [7:0]                           alloc_check;
  logic [ENTRIES-1:0]                   alloc_here;
  logic [ENTRIES-1:0]                   open_here;
  logic [ENTRIES-1:0][HOSTS-1:0]        park_here;
  logic [ENTRIES-1:0][HOSTS-1:0]        accepted;
  logic [ENTRIES-1:0][HOSTS-1:0]        answered;
  logic [ENTRIES-1:0][HOSTS-1:0]        issued;
  logic [ENTRIES-1:0]                   pin_here;
  logic [ENTRIES-1:0]                   unpinned;
  logic [ENTRIES-1:0]                   complete;
  logic [ENTRIES-1:0]                   freed;
  logic [HOSTS-1:0]                     response_ok;
  logic [HOSTS-1:0]                     response_shared;

  // Snoop offer
  logic [HOSTS-1:0]                     offer_hosts_q;
  logic [2:0]                           offer_entry_q;
  logic [ENTRIES-1:0]                   waiting;
  logic                                 offer_found;
  logic [2:0]                           offer_pick;
  logic [2:0]                           offer_candidate;
  logic                                 offer_clk;

  // Replay choice
  logic                                 replay_valid_q;
  logic                                 replay_load;
  logic [ENTRIES-1:0]                   replay_ready;
  logic                                 replay_found;
  logic [2:0]                           replay_pick;
  logic [1:0]                           replay_pick_host;
  logic                                 replay_clk;

  // ---------------------------------------------------------------------------
  // Entry fields
  // ---------------------------------------------------------------------------

  assign alloc_check = line_check(alloc_dla, alloc_dev);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [45:0] dla_q;
    logic [8:0]  dev_q;
    logic [7:0]  check_q;
    logic        data_q;
    logic [1:0]  allocator_q;

    assign alloc_here[e] = alloc & (free_entry == 3'(e));
    assign open_here[e]  = alloc_here[e] | (rearm & (rearm_entry == 3'(e)));

    // A re-armed entry keeps its line, which F2 gives again
    atu_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (open_here[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      dla_q       <= alloc_dla;
      dev_q       <= alloc_dev;
      check_q     <= alloc_check;
      data_q      <= alloc_data;
      allocator_q <= alloc_host;
    end

    assign entry_dla[e]       = dla_q;
    assign entry_dev[e]       = dev_q;
    assign entry_check[e]     = check_q;
    assign entry_data[e]      = data_q;
    assign entry_allocator[e] = allocator_q;
    assign entry_row[e]       = dla_q[7:1] ^ dev_q[7:1];

    // Parked request slots
    for (genvar h = 0; h < HOSTS; h++) begin : g_slot
      logic       slot_clk;
      logic [5:0] slot_q;

      assign park_here[e][h] = park & (park_entry == 3'(e)) & (park_host == 2'(h));

      atu_clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (park_here[e][h]),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= {park_class, park_tag};
      end

      assign entry_slot[e][h] = slot_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Line compare and busy ways
  // ---------------------------------------------------------------------------

  // Within one lane a line is known by its tag and row
  always_comb begin
    busy_ways = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_match[e] = live_q[e]
                      & ({entry_dla[e][45:9], entry_dev[e]} == lookup_tag)
                      & (entry_row[e] == lookup_row);
      if (live_q[e] && pinned_q[e] && (entry_row[e] == busy_row)) begin
        busy_ways[way_q[e]] = 1'b1;
      end
      pin_here[e] = pin & (pin_entry == 3'(e));
      unpinned[e] = unpin & (entry_row[e] == unpin_row) & (way_q[e] == unpin_way);
    end
  end

  // ---------------------------------------------------------------------------
  // Free entry
  // ---------------------------------------------------------------------------

  always_comb begin
    free_valid = 1'b0;
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!live_q[e]) begin
        free_valid = 1'b1;
        free_entry = 3'(e);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snoop responses
  // ---------------------------------------------------------------------------

  // A response counts only for a live entry that awaits its host and whose
  // line check agrees. Any other is dropped and counted.
  always_comb begin
    cnt_dropped = '0;
    answered    = '0;
    for (int h = 0; h < HOSTS; h++) begin
      response_ok[h] = rsp_valid[h]
                     & live_q[rsp_entry[h]]
                     & awaited_q[rsp_entry[h]][h]
                     & (entry_check[rsp_entry[h]] == rsp_check[h]);
      response_shared[h] = (rsp_state[h] == STATE_S);
      answered[rsp_entry[h]][h] = response_ok[h];
      cnt_dropped = cnt_dropped + {2'd0, rsp_valid[h] & ~response_ok[h]};
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      complete[e] = (pending_q[e] == '0) & (awaited_q[e] == '0);
      freed[e]    = live_q[e]
                  & complete[e]
                  & (parked_q[e] == '0)
                  & (park_here[e] == '0)
                  & ~(replay_valid_q & (replay_entry == 3'(e)))
                  & ~replay_held[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
    end else begin
      live_q <= open_here | (live_q & ~freed);
    end
  end

  // The remaining state has meaning only while the entry is live, and it is
  // set when the entry opens. A re-armed entry keeps the requests parked on
  // it, which replay after its new snoops.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (open_here[e]) begin
        pinned_q[e]  <= ~alloc_victim;
        way_q[e]     <= alloc_way;
        leader_q[e]  <= ~alloc_victim;
        kept_q[e]    <= 1'b0;
        pending_q[e] <= alloc_hosts;
        awaited_q[e] <= '0;
        dropped_q[e] <= '0;
        parked_q[e]  <= (alloc_here[e] ? '0 : parked_q[e] & ~issued[e]) | park_here[e];
      end else begin
        pinned_q[e]  <= pin_here[e] ? pin_valid : (pinned_q[e] & ~unpinned[e]);
        way_q[e]     <= pin_here[e] ? pin_way : way_q[e];
        leader_q[e]  <= leader_q[e] & ~(|issued[e]);
        kept_q[e]    <= kept_q[e] | (|(answered[e] & response_shared));
        pending_q[e] <= pending_q[e] & ~accepted[e];
        awaited_q[e] <= (awaited_q[e] | accepted[e]) & ~answered[e];
        dropped_q[e] <= dropped_q[e] | (answered[e] & ~response_shared);
        parked_q[e]  <= (parked_q[e] & ~issued[e]) | park_here[e];
      end
    end
  end

  assign live         = live_q;
  assign parked       = parked_q;
  assign answered_all = complete;

  // ---------------------------------------------------------------------------
  // Snoop offer
  // ---------------------------------------------------------------------------

  // The offer moves to the next entry with hosts to snoop in every cycle, so
  // that a host whose sender is held does not keep the others waiting. The
  // choice does not wait for this cycle's accepts, which only take hosts off
  // the offer.
  always_comb begin
    accepted = '0;
    accepted[offer_entry_q] = snp_accept & offer_hosts_q;
    for (int e = 0; e < ENTRIES; e++) begin
      waiting[e] = live_q[e] & (pending_q[e] != '0);
    end
  end

  always_comb begin
    offer_found     = 1'b0;
    offer_pick      = offer_entry_q;
    offer_candidate = offer_entry_q;
    for (int step = ENTRIES; step >= 1; step--) begin
      offer_candidate = offer_entry_q + 3'(step);
      if (waiting[offer_candidate]) begin
        offer_found = 1'b1;
        offer_pick  = offer_candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_hosts_q <= '0;
      offer_entry_q <= '0;
    end else begin
      offer_hosts_q <= offer_found ? (pending_q[offer_pick] & ~accepted[offer_pick]) : '0;
      offer_entry_q <= offer_pick;
    end
  end

  atu_clock_gate u_offer_gate (
    .clk     (clk),
    .enable  (offer_found),
    .scan_en (scan_en),
    .gclk    (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    snp_type  <= {1'b0, entry_data[offer_pick]};
    snp_check <= entry_check[offer_pick];
    snp_dev   <= entry_dev[offer_pick];
    snp_dla   <= entry_dla[offer_pick];
  end

  assign snp_hosts = offer_hosts_q;
  assign snp_entry = offer_entry_q;

  // ---------------------------------------------------------------------------
  // Replays
  // ---------------------------------------------------------------------------

  // The lowest entry whose snoops are all answered replays first. Within it
  // the allocator goes first, then the other parked hosts in ascending order.
  // Only the allocator's replay carries the snoop results, once.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      replay_ready[e] = live_q[e] & complete[e] & (parked_q[e] != '0);
    end

    replay_found = 1'b0;
    replay_pick  = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (replay_ready[e]) begin
        replay_found = 1'b1;
        replay_pick  = 3'(e);
      end
    end

    replay_pick_host = '0;
    for (int h = HOSTS - 1; h >= 0; h--) begin
      if (parked_q[replay_pick][h]) begin
        replay_pick_host = 2'(h);
      end
    end
    if (leader_q[replay_pick]) begin
      replay_pick_host = entry_allocator[replay_pick];
    end
  end

  assign replay_load = ~replay_valid_q | replay_take;
  assign replay_next = replay_load ? replay_found : replay_valid_q;

  always_comb begin
    issued = '0;
    issued[replay_pick][replay_pick_host] = replay_load & replay_found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid_q <= 1'b0;
    end else begin
      replay_valid_q <= replay_next;
    end
  end

  atu_clock_gate u_replay_gate (
    .clk     (clk),
    .enable  (replay_load & replay_found),
    .scan_en (scan_en),
    .gclk    (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_entry     <= replay_pick;
    replay_host      <= replay_pick_host;
    replay_class     <= entry_slot[replay_pick][replay_pick_host][5:4];
    replay_tag       <= entry_slot[replay_pick][replay_pick_host][3:0];
    replay_apply     <= leader_q[replay_pick];
    replay_dropped   <= dropped_q[replay_pick];
    replay_downgrade <= kept_q[replay_pick];
  end

  assign replay_valid = replay_valid_q;
  assign replay_dla   = entry_dla[replay_entry];
  assign replay_dev   = entry_dev[replay_entry];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Written as plain conditions, which every tool here reads
  for (genvar h = 0; h < HOSTS; h++) begin : g_host_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !snp_accept[h] || offer_hosts_q[h]);
    assert property (@(posedge clk) disable iff (!rst_n)
                     !snp_accept[h] || !awaited_q[offer_entry_q][h]);
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !live_q[e] || (pending_q[e] & awaited_q[e]) == '0);
    for (genvar f = e + 1; f < ENTRIES; f++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
                       !(live_q[e] && live_q[f])
                       || {entry_dla[e], entry_dev[e]} != {entry_dla[f], entry_dev[f]});
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(park && live_q[park_entry]) || !parked_q[park_entry][park_host]);
  assert property (@(posedge clk) disable iff (!rst_n) !alloc || free_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !rearm || (live_q[rearm_entry] && complete[rearm_entry]));
  for (genvar e = 0; e < ENTRIES; e++) begin : g_leader_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(live_q[e] && leader_q[e]) || parked_q[e][entry_allocator[e]]);
  end
  assert property (@(posedge clk) disable iff (!rst_n) !replay_take || replay_valid_q);

endmodule
