// ============================================================================
// atu_sf_action.sv : filter lane outcome of a lookup in F2
// ============================================================================

module atu_sf_action
  import atu_pkg::*;
(
  // Request
  input  logic                       rds,
  input  logic                       rdx,
  input  logic                       evict,
  input  logic                       writeback,
  input  logic [HOSTS-1:0]           requester,
  input  logic                       apply,
  input  logic [HOSTS-1:0]           dropped,
  input  logic                       downgrade,

  // Set
  input  logic                       hit,
  input  logic [1:0]                 hit_way,
  input  logic [HOSTS-1:0]           hit_presence,
  input  logic [1:0]                 hit_state,
  input  logic [3:0]                 valid_ways,
  input  logic                       victim_found,
  input  logic [1:0]                 victim_way,
  input  logic [HOSTS-1:0]           victim_presence,

  // Tracker
  input  logic [TRACKER_ENTRIES-1:0] match,
  input  logic [TRACKER_ENTRIES-1:0] match_parked,
  input  logic                       free_valid,
  input  logic                       reuse_valid,

  // Outcome
  output logic                       grant,
  output logic                       retry,
  output logic                       park,
  output logic                       alloc,
  output logic                       alloc_victim,
  output logic                       alloc_data,
  output logic [HOSTS-1:0]           alloc_hosts,
  output logic                       write,
  output logic [1:0]                 write_way,
  output logic                       fill,
  output logic [1:0]                 fill_way,
  output logic [HOSTS-1:0]           write_presence,
  output logic [1:0]                 write_state
);

  logic [HOSTS-1:0] presence;
  logic             exclusive;
  logic             emptied;
  logic             present;
  logic [HOSTS-1:0] others;
  logic             snoop;
  logic             tracked;
  logic             parked_twice;
  logic [1:0]       new_state;
  logic             target_found;
  logic [1:0]       target_way;

  // ---------------------------------------------------------------------------
  // Line after the snoop results
  // ---------------------------------------------------------------------------

  // Only the replay of an entry's allocator carries the entry's BIRsp
  // results, which are applied here before the request itself.
  assign presence  = apply ? (hit_presence & ~dropped) : hit_presence;
  assign exclusive = (hit_state == STATE_E) & ~(apply & downgrade);
  assign emptied   = apply & hit & (presence == '0);
  assign present   = hit & ~emptied;
  assign others    = presence & ~requester;
  assign snoop     = present & (|others) & (rdx | (rds & exclusive));
  assign new_state = rdx ? STATE_E : STATE_S;

  // ---------------------------------------------------------------------------
  // Way for a new line
  // ---------------------------------------------------------------------------

  // A line that its own snoop results left without holders is entered again
  // in the way that it had, so that a lookup writes one way.
  always_comb begin
    target_found = 1'b1;
    target_way   = hit_way;
    if (!emptied) begin
      target_found = ~&valid_ways;
      for (int w = 3; w >= 0; w--) begin
        if (!valid_ways[w]) begin
          target_way = 2'(w);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------

  assign tracked      = (|match) & ~writeback;
  assign parked_twice = |(match & match_parked);

  // A new line, written to an invalid way or over the victim. It is decided
  // without the presence bits, so that the next lookup's bypass can select
  // early.
  assign fill     = (rds | rdx) & ~tracked & ~present & (target_found | (victim_found & free_valid));
  assign fill_way = target_found ? target_way : victim_way;

  always_comb begin
    grant          = 1'b0;
    retry          = 1'b0;
    park           = 1'b0;
    alloc          = 1'b0;
    alloc_victim   = 1'b0;
    alloc_data     = rds;
    alloc_hosts    = others;
    write          = apply & hit;
    write_way      = hit_way;
    write_presence = presence;
    write_state    = exclusive ? STATE_E : STATE_S;

    if (tracked) begin
      // A host that is already parked on the line breaks the host rules; its
      // second request is retried so that the first keeps its place.
      retry = parked_twice;
      park  = ~parked_twice;
    end else if (writeback) begin
      grant = 1'b1;
    end else if (evict) begin
      grant          = 1'b1;
      write          = present;
      write_presence = presence & ~requester;
      write_state    = hit_state;
    end else if (snoop) begin
      retry = ~(free_valid | reuse_valid);
      park  = free_valid | reuse_valid;
      alloc = free_valid | reuse_valid;
    end else if (present) begin
      grant          = 1'b1;
      write          = 1'b1;
      write_presence = presence | requester;
      write_state    = new_state;
    end else if (target_found) begin
      grant          = 1'b1;
      write          = 1'b1;
      write_way      = target_way;
      write_presence = requester;
      write_state    = new_state;
    end else if (victim_found && free_valid) begin
      grant          = 1'b1;
      alloc          = 1'b1;
      alloc_victim   = 1'b1;
      alloc_data     = 1'b0;
      alloc_hosts    = victim_presence;
      write          = 1'b1;
      write_way      = victim_way;
      write_presence = requester;
      write_state    = new_state;
    end else begin
      retry = 1'b1;
    end
  end

endmodule
