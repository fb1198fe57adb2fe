// ============================================================================
// atu_shared_buffer.sv : shared headers parked for the snoop filter
// ============================================================================

module atu_shared_buffer
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Parking from stage 8
  input  logic         park_valid,
  input  logic [127:0] park_hdr,
  output logic [3:0]   free_count,

  // Granted headers to the output merge
  output logic         granted_valid,
  output logic [127:0] granted_hdr,
  output logic         granted_aged_next,
  input  logic         granted_pop,

  // Filter
  output logic         sf_req_valid,
  output logic [63:0]  sf_req_msg,
  input  logic         sf_req_ready,
  input  logic [3:0]   sf_gnt_valid,
  input  logic [15:0]  sf_gnt_tag,
  input  logic [3:0]   sf_gnt_retry
);

  localparam int ENTRIES  = SHARED_ENTRIES;
  localparam int AGE_BITS = $clog2(AGE_LIMIT);
  localparam int PAIRS    = ENTRIES * (ENTRIES - 1) / 2;

  typedef enum logic [1:0] {
    FREE,
    WAITING,
    REQUESTED,
    GRANTED
  } state_t;

  // Bit of pair (i, j), i < j, in a triangular order matrix
  function automatic int pair(input int i, input int j);
    pair = i * ENTRIES - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  state_t           state [ENTRIES];
  logic [AGE_BITS-1:0] age [ENTRIES];
  logic [127:0]     entry [ENTRIES];
  logic [PAIRS-1:0] park_order;
  logic [PAIRS-1:0] grant_order;

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] granted;
  logic [ENTRIES-1:0] park_slot;
  logic [ENTRIES-1:0] writeback;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] oldest_waiting;
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] grant_now;
  logic [ENTRIES-1:0] retry_now;
  logic [ENTRIES-1:0] popped;
  logic [ENTRIES-1:0] aged;
  logic               request_load;
  logic               request_direct;
  logic [3:0]         park_tag;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free[e]    = (state[e] == FREE);
      waiting[e] = (state[e] == WAITING);
      granted[e] = (state[e] == GRANTED);
    end
  end

  // Lowest free entry
  assign park_slot = free & (~free + ENTRIES'(1));

  always_comb begin
    park_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      park_tag |= {4{park_slot[e]}} & 4'(e);
    end
  end

  // ---------------------------------------------------------------------------
  // Age order
  // ---------------------------------------------------------------------------

  // park_order[pair(i, j)] is set when entry i was parked before entry j, and
  // grant_order likewise for grants. Grants of one cycle take the park order.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (park_valid && park_slot[i]) begin
          park_order[pair(i, j)] <= 1'b0;
        end else if (park_valid && park_slot[j]) begin
          park_order[pair(i, j)] <= 1'b1;
        end
        if (grant_now[i] && grant_now[j]) begin
          grant_order[pair(i, j)] <= park_order[pair(i, j)];
        end else if (grant_now[i]) begin
          grant_order[pair(i, j)] <= 1'b0;
        end else if (grant_now[j]) begin
          grant_order[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // A waiting writeback goes to the filter ahead of every read. Reads that
  // the filter keeps retrying would otherwise hold off the writeback that
  // their own snoop waits for.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      writeback[e] = (entry[e][53:52] == CLASS_WRITEBACK);
    end
  end

  assign candidate = |(waiting & writeback) ? (waiting & writeback) : waiting;

  // Oldest candidate by park order, oldest granted entry by grant order
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_waiting[i] = candidate[i];
      head[i]           = granted[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          oldest_waiting[i] = oldest_waiting[i] & ~(candidate[j] & park_order[pair(j, i)]);
          head[i]           = head[i] & ~(granted[j] & grant_order[pair(j, i)]);
        end else if (j > i) begin
          oldest_waiting[i] = oldest_waiting[i] & ~(candidate[j] & ~park_order[pair(i, j)]);
          head[i]           = head[i] & ~(granted[j] & ~grant_order[pair(i, j)]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Filter answers
  // ---------------------------------------------------------------------------

  logic [3:0]  answer_valid;
  logic [15:0] answer_tag;
  logic [3:0]  answer_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 4'd0;
    end else begin
      answer_valid <= sf_gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_tag   <= sf_gnt_tag;
    answer_retry <= sf_gnt_retry;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      grant_now[e] = 1'b0;
      retry_now[e] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (answer_valid[lane] && answer_tag[4*lane +: 4] == 4'(e)) begin
          grant_now[e] = grant_now[e] | ~answer_retry[lane];
          retry_now[e] = retry_now[e] | answer_retry[lane];
        end
      end
      grant_now[e] = grant_now[e] & (state[e] == REQUESTED);
      retry_now[e] = retry_now[e] & (state[e] == REQUESTED);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  // A header parked while no older one waits or is retried is requested in
  // the same cycle
  assign request_load   = ~sf_req_valid | sf_req_ready;
  assign request_direct = request_load & park_valid & ~|waiting & ~|retry_now;
  assign popped         = head & {ENTRIES{granted_pop}};

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        state[e] <= FREE;
      end else begin
        case (state[e])
          FREE: begin
            if (park_valid && park_slot[e]) begin
              state[e] <= request_direct ? REQUESTED : WAITING;
            end
          end
          WAITING: begin
            if (request_load && oldest_waiting[e]) begin
              state[e] <= REQUESTED;
            end
          end
          REQUESTED: begin
            if (grant_now[e]) begin
              state[e] <= GRANTED;
            end else if (retry_now[e]) begin
              state[e] <= WAITING;
            end
          end
          default: begin
            if (popped[e]) begin
              state[e] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // Cycles since the grant, saturating at AGE_LIMIT - 1
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (grant_now[e]) begin
        age[e] <= '0;
      end else if (granted[e] && age[e] != AGE_BITS'(AGE_LIMIT - 1)) begin
        age[e] <= age[e] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 4'(ENTRIES);
    end else begin
      free_count <= free_count - {3'd0, park_valid} + {3'd0, granted_pop};
    end
  end

  // Header store, one gate per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (park_valid & park_slot[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= park_hdr;
    end

    assign entry[e] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Shared requests
  // ---------------------------------------------------------------------------

  logic [63:0] request_msg;

  // Message: {0, dla = dpa[51:6], dev, tag, class = op[1:0]}
  always_comb begin
    if (|waiting) begin
      request_msg = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        request_msg |= {64{oldest_waiting[e]}} & {3'd0, entry[e][51:6], entry[e][80:72], 4'(e), entry[e][53:52]};
      end
    end else begin
      request_msg = {3'd0, park_hdr[51:6], park_hdr[80:72], park_tag, park_hdr[53:52]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sf_req_valid <= 1'b0;
    end else if (request_load) begin
      sf_req_valid <= (|waiting) | request_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      sf_req_msg <= request_msg;
    end
  end

  // ---------------------------------------------------------------------------
  // Granted headers
  // ---------------------------------------------------------------------------

  // A granted header has waited AGE_LIMIT cycles in the cycle after its age
  // reads AGE_LIMIT - 1.
  always_comb begin
    granted_hdr = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      granted_hdr |= {128{head[e]}} & entry[e];
      aged[e]      = granted[e] & (age[e] == AGE_BITS'(AGE_LIMIT - 1));
    end
  end

  assign granted_valid     = |granted;
  assign granted_aged_next = |(aged & ~popped);

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !park_valid || free_count != 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !granted_pop || granted_valid);

endmodule
