// ============================================================================
// atu_tb_pkg.sv : testbench reference functions and configuration store
// ============================================================================

package atu_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int PORTS         = 4;
  localparam int STORES        = 8;
  localparam int DECODER_SLOTS = 16;
  localparam int WINDOW_COUNT  = 16;
  localparam int ENTRIES       = 1024;
  localparam int VERSIONS      = 256;
  localparam int HISTORY       = 16;
  localparam int BUFFER_SIZE   = 15;
  localparam int AGE_LIMIT     = 32;
  localparam int READ_LIMIT    = BUFFER_SIZE - 2;

  localparam int OP_RD_SHARED = 0;
  localparam int OP_RD_OWN    = 1;
  localparam int OP_EVICT     = 2;
  localparam int OP_WRITEBACK = 3;

  localparam int STATUS_DECODE_MISS   = 1;
  localparam int STATUS_UNCORRECTABLE = 2;
  localparam int STATUS_INVALID_ENTRY = 3;
  localparam int STATUS_PERMISSION    = 4;
  localparam int STATUS_BAD_OPCODE    = 5;
  localparam int STATUS_RETRY         = 6;

  localparam int RING_OK          = 0;
  localparam int RING_CORE_RESET  = 1;
  localparam int RING_BAD_ADDRESS = 2;
  localparam int RING_REFUSED     = 3;
  localparam int RING_LOST        = 4;

  localparam int ECC_OK            = 0;
  localparam int ECC_CORRECTED     = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  localparam int RESULT_XBAR    = 0;
  localparam int RESULT_SHARED  = 1;
  localparam int RESULT_CPL     = 2;
  localparam int RESULT_UNKNOWN = 3;

  localparam int SNOOP_INV  = 0;
  localparam int SNOOP_DATA = 1;

  localparam logic [15:0] REG_DECODER = 16'h0000;
  localparam logic [15:0] REG_WINDOW  = 16'h0100;
  localparam logic [15:0] REG_COUNTER = 16'h0200;
  localparam logic [15:0] REG_ENTRY   = 16'h0400;
  localparam logic [15:0] REG_RAW     = 16'h0800;

  localparam logic [15:0] TOP_STATUS        = 16'h0000;
  localparam logic [15:0] TOP_CORRECTED     = 16'h0001;
  localparam logic [15:0] TOP_UNCORRECTABLE = 16'h0002;
  localparam logic [15:0] TOP_DROPPED       = 16'h0003;
  localparam logic [15:0] TOP_RETRIES       = 16'h0004;
  localparam logic [15:0] TOP_MASK          = 16'h0008;
  localparam logic [15:0] TOP_INJECT        = 16'h0009;

  // Vector records
  localparam int KIND_WRITE   = 8'h01;
  localparam int KIND_READ    = 8'h02;
  localparam int KIND_HEADER  = 8'h03;
  localparam int KIND_SNOOP   = 8'h04;
  localparam int KIND_CHECK   = 8'h05;
  localparam int KIND_SECDED  = 8'h10;
  localparam int KIND_LINE    = 8'h11;
  localparam int KIND_STEP    = 8'h20;
  localparam int KIND_SEGMENT = 8'h21;
  localparam int KIND_END     = 8'hEE;
  localparam int VECTOR_WORDS = 8192;

  // Shared segment of the coherent runs
  localparam logic [8:0]  SHARED_DEV      = 9'h0A7;
  localparam logic [39:0] SHARED_DEV_BASE = 40'h5B_0012_3400;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [23:0] base;
    logic [23:0] size;
    logic [2:0]  ways;
    logic [2:0]  gran;
    logic [9:0]  table_base;
    logic        committed;
  } decoder_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  dev;
    logic [39:0] dev_base;
    logic [5:0]  segment;
    logic [3:0]  target;
    logic [3:0]  decoder;
  } window_t;

  typedef struct packed {
    logic [39:0] dev_base;
    logic [3:0]  ld;
    logic [8:0]  dev;
    logic        perm_write;
    logic        perm_read;
    logic        shared;
    logic        valid;
  } descriptor_t;

  typedef logic [5:0][15:0] packet_t;

  typedef struct {
    int           kind;
    logic [127:0] word;
    logic [63:0]  request;
    int           index;
    int           ecc;
  } result_t;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int           error_count;
  int           printed_errors;
  longint unsigned prng_state;

  function automatic void fail(input string text);
    error_count++;
    if (printed_errors < 40) begin
      printed_errors++;
      $display("%0t ns ERROR %s", $realtime / 1000.0, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("%0t ns %s", $realtime / 1000.0, text);
  endfunction

  function automatic void seed_random(input longint unsigned seed);
    prng_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic longint unsigned random64();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return int'(random64() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED code
  // ---------------------------------------------------------------------------

  function automatic logic [56:0][5:0] make_codes();
    int count;
    make_codes = '0;
    count = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0 && count < 57) begin
        make_codes[count] = 6'(value);
        count++;
      end
    end
  endfunction

  localparam logic [56:0][5:0] DATA_CODES = make_codes();

  function automatic logic [5:0][56:0] make_masks();
    make_masks = '0;
    for (int j = 0; j < 57; j++) begin
      for (int b = 0; b < 6; b++) begin
        make_masks[b][j] = DATA_CODES[j][b];
      end
    end
  endfunction

  localparam logic [5:0][56:0] CHECK_MASKS = make_masks();

  function automatic logic [5:0] check_bits(input logic [56:0] data);
    for (int b = 0; b < 6; b++) begin
      check_bits[b] = ^(data & CHECK_MASKS[b]);
    end
  endfunction

  function automatic logic [63:0] secded_encode(input logic [56:0] data);
    logic [62:0] body;
    body = {check_bits(data), data};
    return {^body, body};
  endfunction

  function automatic void secded_decode(input logic [63:0] word, output logic [56:0] data, output int outcome);
    logic [5:0] syndrome;
    logic       odd;
    data     = word[56:0];
    syndrome = word[62:57] ^ check_bits(data);
    odd      = ^word;
    outcome  = ECC_UNCORRECTABLE;
    if (syndrome == 6'd0) begin
      outcome = odd ? ECC_CORRECTED : ECC_OK;
    end else if (odd) begin
      if ((syndrome & (syndrome - 6'd1)) == 6'd0) begin
        outcome = ECC_CORRECTED;
      end else begin
        for (int j = 0; j < 57; j++) begin
          if (DATA_CODES[j] == syndrome) begin
            data[j] = ~data[j];
            outcome = ECC_CORRECTED;
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] request_header(input logic [51:0] hpa, input int op, input logic [15:0] tag,
                                                  input logic [42:0] attr, input logic [12:0] ignored);
    return {attr, ignored, tag, 4'(op), hpa};
  endfunction

  function automatic logic [127:0] xbar_header(input logic [51:0] dpa, input logic [3:0] op, input logic [15:0] tag,
                                               input logic [8:0] dev, input logic [3:0] ld, input logic [42:0] attr);
    return {attr, ld, dev, tag, op, dpa};
  endfunction

  function automatic logic [63:0] completion(input logic [127:0] header, input int status);
    return {header[51:12], 4'(status), header[55:52], header[71:56]};
  endfunction

  function automatic logic [63:0] shared_request(input logic [1:0] cls, input logic [3:0] tag, input logic [8:0] dev,
                                                 input logic [45:0] dla);
    return {3'b000, dla, dev, tag, cls};
  endfunction

  function automatic logic [69:0] snoop_message(input int kind, input logic [4:0] entry, input logic [7:0] check,
                                                input logic [8:0] dev, input logic [45:0] dla);
    return {dla, dev, check, entry, 2'(kind)};
  endfunction

  function automatic logic [63:0] bisnp_message(input logic [1:0] kind, input logic [4:0] entry, input logic [7:0] check,
                                                input logic [51:0] hpa);
    logic [63:0] message;
    message     = {2'b00, hpa[51:6], 1'b0, check, entry, kind};
    message[15] = ^message[14:0];
    message[62] = ^message[38:16];
    message[63] = ^message[61:39];
    return message;
  endfunction

  function automatic logic [14:0] snoop_response(input logic [1:0] state, input logic [4:0] entry, input logic [7:0] check);
    return {check, entry, state};
  endfunction

  // ---------------------------------------------------------------------------
  // Filter functions
  // ---------------------------------------------------------------------------

  function automatic logic [8:0] line_set(input logic [8:0] dev, input logic [45:0] dla);
    return dla[8:0] ^ dev;
  endfunction

  function automatic int line_lane(input logic [8:0] dev, input logic [45:0] dla);
    logic [8:0] index;
    index = line_set(dev, dla);
    return 2 * int'(index[8]) + int'(index[0]);
  endfunction

  function automatic logic [6:0] line_row(input logic [8:0] dev, input logic [45:0] dla);
    logic [8:0] index;
    index = line_set(dev, dla);
    return index[7:1];
  endfunction

  function automatic logic [7:0] line_check(input logic [8:0] dev, input logic [45:0] dla);
    logic [55:0] key;
    key = {1'b0, dla, dev};
    line_check = '0;
    for (int b = 0; b < 7; b++) begin
      line_check ^= key[8*b +: 8];
    end
  endfunction

  function automatic logic [45:0] line_tag(input logic [8:0] dev, input logic [45:0] dla);
    return {dla[45:9], dev};
  endfunction

  // ---------------------------------------------------------------------------
  // Decoders and interleave
  // ---------------------------------------------------------------------------

  function automatic void geometry(input logic [2:0] ways, output int k, output bit m3);
    case (ways)
      3'd0: begin k = 0; m3 = 0; end
      3'd1: begin k = 1; m3 = 0; end
      3'd2: begin k = 2; m3 = 0; end
      3'd3: begin k = 3; m3 = 0; end
      3'd4: begin k = 4; m3 = 0; end
      3'd5: begin k = 0; m3 = 1; end
      3'd6: begin k = 1; m3 = 1; end
      default: begin k = 2; m3 = 1; end
    endcase
  endfunction

  function automatic int target_count(input logic [2:0] ways);
    int k;
    bit m3;
    geometry(ways, k, m3);
    return m3 ? 3 << k : 1 << k;
  endfunction

  function automatic bit decoder_hits(input decoder_t decoder, input logic [51:0] hpa);
    logic [24:0] limit;
    limit = {1'b0, decoder.base} + {1'b0, decoder.size};
    return decoder.committed && hpa[51:28] >= decoder.base && {1'b0, hpa[51:28]} < limit;
  endfunction

  function automatic void interleave(input decoder_t decoder, input logic [51:0] hpa, output int target,
                                     output logic [51:0] dpa);
    int          g;
    int          k;
    bit          m3;
    logic [51:0] offset;
    logic [51:0] low;
    logic [51:0] select;
    logic [51:0] upper;
    logic [51:0] quotient;
    geometry(decoder.ways, k, m3);
    g      = 8 + int'(decoder.gran);
    offset = hpa - {decoder.base, 28'h0};
    low    = offset & ((52'd1 << g) - 52'd1);
    select = (offset >> g) & ((52'd1 << k) - 52'd1);
    upper  = offset >> (g + k);
    if (m3) begin
      target   = int'((upper % 52'd3) << k) + int'(select);
      quotient = upper / 52'd3;
    end else begin
      target   = int'(select);
      quotient = upper;
    end
    dpa = (quotient << g) | low;
  endfunction

  function automatic logic [51:0] invert(input decoder_t decoder, input int target, input logic [51:0] dpa);
    int          g;
    int          k;
    bit          m3;
    logic [51:0] quotient;
    logic [51:0] low;
    logic [51:0] select;
    logic [51:0] upper;
    geometry(decoder.ways, k, m3);
    g        = 8 + int'(decoder.gran);
    quotient = dpa >> g;
    low      = dpa & ((52'd1 << g) - 52'd1);
    select   = 52'(target % (1 << k));
    upper    = m3 ? 52'd3 * quotient + 52'(target / (1 << k)) : quotient;
    return {decoder.base, 28'h0} + ((upper << (g + k)) | (select << g) | low);
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration store
  // ---------------------------------------------------------------------------

  // Each ring write makes a new version of a store. A header may see any
  // version from the one current at its acceptance to the newest one begun
  // before it leaves, because the bench cannot see the cycle in which a write
  // takes effect in the core domain.
  decoder_t    staging       [STORES][DECODER_SLOTS];
  bit          staged        [STORES][DECODER_SLOTS][4];
  decoder_t    snapshot      [STORES][VERSIONS][DECODER_SLOTS];
  int          version_done  [STORES];
  int          version_head  [STORES];
  logic [63:0] entry_word    [STORES][ENTRIES][HISTORY];
  int          entry_version [STORES][ENTRIES][HISTORY];
  int          entry_records [STORES][ENTRIES];
  window_t     windows       [STORES][WINDOW_COUNT];
  bit          table_busy    [STORES];
  bit          store_hold    [STORES];

  function automatic void store_clear();
    for (int s = 0; s < STORES; s++) begin
      version_done[s] = 0;
      version_head[s] = 0;
      table_busy[s]   = 0;
      store_hold[s]   = 0;
      for (int n = 0; n < DECODER_SLOTS; n++) begin
        staging[s][n] = '0;
        for (int f = 0; f < 4; f++) begin
          staged[s][n][f] = 0;
        end
        for (int v = 0; v < VERSIONS; v++) begin
          snapshot[s][v][n] = '0;
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        entry_records[s][i] = 0;
      end
      for (int w = 0; w < WINDOW_COUNT; w++) begin
        windows[s][w] = '0;
      end
    end
  endfunction

  function automatic void store_begin(input int s);
    if (version_head[s] != version_done[s]) begin
      fail($sformatf("store %0d: version begun twice", s));
    end
    version_head[s] = version_done[s] + 1;
    for (int n = 0; n < DECODER_SLOTS; n++) begin
      snapshot[s][version_head[s] % VERSIONS][n] = snapshot[s][version_done[s] % VERSIONS][n];
    end
  endfunction

  function automatic void store_end(input int s, input bit keep);
    int head;
    head = version_head[s];
    if (!keep) begin
      for (int n = 0; n < DECODER_SLOTS; n++) begin
        snapshot[s][head % VERSIONS][n] = snapshot[s][version_done[s] % VERSIONS][n];
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_records[s][i] > 0 &&
            entry_version[s][i][(entry_records[s][i] - 1) % HISTORY] == head) begin
          entry_records[s][i]--;
        end
      end
    end
    version_done[s] = head;
  endfunction

  // Decoders uncommitted, windows cleared, table kept
  function automatic void store_core_reset(input int s);
    int head;
    head = version_head[s] + 1;
    for (int n = 0; n < DECODER_SLOTS; n++) begin
      snapshot[s][head % VERSIONS][n]           = snapshot[s][version_head[s] % VERSIONS][n];
      snapshot[s][head % VERSIONS][n].committed = 1'b0;
      for (int f = 0; f < 4; f++) begin
        staged[s][n][f] = 0;
      end
    end
    for (int w = 0; w < WINDOW_COUNT; w++) begin
      windows[s][w] = '0;
    end
    version_head[s] = head;
    version_done[s] = head;
    table_busy[s]   = 0;
  endfunction

  function automatic decoder_t decoder_at(input int s, input int version, input int n);
    return snapshot[s][version % VERSIONS][n];
  endfunction

  function automatic bit entry_at(input int s, input int index, input int version, output logic [63:0] word);
    word = 'x;
    for (int r = entry_records[s][index] - 1; r >= 0 && r >= entry_records[s][index] - HISTORY; r--) begin
      if (entry_version[s][index][r % HISTORY] <= version) begin
        word = entry_word[s][index][r % HISTORY];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void entry_put(input int s, input int index, input logic [63:0] word);
    int r;
    r = entry_records[s][index];
    entry_word[s][index][r % HISTORY]    = word;
    entry_version[s][index][r % HISTORY] = version_head[s];
    entry_records[s][index]              = r + 1;
  endfunction


  // Expected status of a write, applied to the version being made
  function automatic int store_write(input int s, input logic [15:0] address, input logic [63:0] data);
    int n;
    int field;
    if (address < REG_WINDOW) begin
      n     = int'(address[7:4]);
      field = int'(address[3:0]);
      if (field > 4) begin
        return RING_BAD_ADDRESS;
      end
      case (field)
        0: staging[s][n].base       = data[23:0];
        1: staging[s][n].size       = data[23:0];
        2: begin
          staging[s][n].gran = data[5:3];
          staging[s][n].ways = data[2:0];
        end
        3: staging[s][n].table_base = data[9:0];
        default: begin
          if (data[0]) begin
            if (staging[s][n].gran == 3'd7) begin
              return RING_REFUSED;
            end
            for (int f = 0; f < 4; f++) begin
              if (!staged[s][n][f]) begin
                fail($sformatf("store %0d: decoder %0d committed before field %0d was staged", s, n, f));
              end
            end
            snapshot[s][version_head[s] % VERSIONS][n]           = staging[s][n];
            snapshot[s][version_head[s] % VERSIONS][n].committed = 1'b1;
          end else begin
            snapshot[s][version_head[s] % VERSIONS][n].committed = 1'b0;
          end
        end
      endcase
      if (field < 4) begin
        staged[s][n][field] = 1;
      end
      return RING_OK;
    end
    if (address < REG_WINDOW + 16'd64) begin
      n     = int'(address[5:2]);
      field = int'(address[1:0]);
      case (field)
        0: begin
          windows[s][n].valid = data[9];
          windows[s][n].dev   = data[8:0];
        end
        1: windows[s][n].dev_base = data[39:0];
        2: begin
          windows[s][n].segment = data[13:8];
          windows[s][n].target  = data[7:4];
          windows[s][n].decoder = data[3:0];
        end
        default: return RING_BAD_ADDRESS;
      endcase
      return RING_OK;
    end
    if (address >= REG_ENTRY && address < REG_ENTRY + 16'd1024) begin
      entry_put(s, int'(address - REG_ENTRY), secded_encode(data[56:0]));
      return RING_OK;
    end
    if (address >= REG_RAW && address < REG_RAW + 16'd1024) begin
      entry_put(s, int'(address - REG_RAW), data);
      return RING_OK;
    end
    return RING_BAD_ADDRESS;
  endfunction

  // Expected read data; known is 0 where the store does not model the value
  function automatic int store_read(input int s, input logic [15:0] address, output logic [63:0] data,
                                    output logic [63:0] mask, output bit known);
    int       n;
    decoder_t active;
    data  = '0;
    mask  = '1;
    known = 1;
    if (address < REG_WINDOW) begin
      n = int'(address[7:4]);
      case (int'(address[3:0]))
        0: begin data = 64'(staging[s][n].base); mask = 64'hFF_FFFF; known = staged[s][n][0]; end
        1: begin data = 64'(staging[s][n].size); mask = 64'hFF_FFFF; known = staged[s][n][1]; end
        2: begin data = 64'({staging[s][n].gran, staging[s][n].ways}); mask = 64'h3F; known = staged[s][n][2]; end
        3: begin data = 64'(staging[s][n].table_base); mask = 64'h3FF; known = staged[s][n][3]; end
        4: begin
          active = decoder_at(s, version_done[s], n);
          data   = 64'(active.committed);
          mask   = 64'h1;
        end
        default: return RING_BAD_ADDRESS;
      endcase
      return RING_OK;
    end
    if (address < REG_WINDOW + 16'd64) begin
      n = int'(address[5:2]);
      case (int'(address[1:0]))
        0: begin data = 64'({windows[s][n].valid, windows[s][n].dev}); mask = 64'h3FF; end
        1: begin data = 64'(windows[s][n].dev_base); mask = 64'hFF_FFFF_FFFF; end
        2: begin
          data = 64'({windows[s][n].segment, windows[s][n].target, windows[s][n].decoder});
          mask = 64'h3FFF;
        end
        default: return RING_BAD_ADDRESS;
      endcase
      return RING_OK;
    end
    if (address >= REG_COUNTER && address < REG_COUNTER + 16'd5) begin
      known = 0;
      mask  = 64'hFFFF_FFFF;
      return RING_OK;
    end
    if (address >= REG_ENTRY && address < REG_ENTRY + 16'd1024) begin
      known = entry_at(s, int'(address - REG_ENTRY), version_done[s], data);
      return RING_OK;
    end
    known = 0;
    if (address >= REG_RAW && address < REG_RAW + 16'd1024) begin
      return RING_OK;
    end
    return RING_BAD_ADDRESS;
  endfunction


  function automatic bit table_access(input logic [15:0] address);
    return address >= REG_ENTRY && address < REG_RAW + 16'd1024;
  endfunction

  function automatic bit decoder_commit(input logic [15:0] address);
    return address < REG_WINDOW && address[3:0] == 4'd4;
  endfunction

  // ---------------------------------------------------------------------------
  // Translation
  // ---------------------------------------------------------------------------

  function automatic result_t translate(input int s, input int decoder_version, input int table_version,
                                        input logic [127:0] header);
    result_t     result;
    decoder_t    decoder;
    bit          hit;
    int          target;
    int          segment;
    logic [51:0] hpa;
    logic [51:0] dpa;
    logic [51:0] device_address;
    logic [63:0] word;
    logic [56:0] data;
    descriptor_t descriptor;
    int          op;
    bit          need_read;
    bit          need_write;
    result.kind    = RESULT_CPL;
    result.word    = '0;
    result.request = '0;
    result.index   = -1;
    result.ecc     = ECC_OK;
    hpa = header[51:0];
    op  = int'(header[55:52]);
    if (op >= 4) begin
      result.word = 128'(completion(header, STATUS_BAD_OPCODE));
      return result;
    end
    hit = 0;
    for (int n = 0; n < DECODER_SLOTS && !hit; n++) begin
      decoder = decoder_at(s, decoder_version, n);
      hit     = decoder_hits(decoder, hpa);
    end
    if (!hit) begin
      result.word = 128'(completion(header, STATUS_DECODE_MISS));
      return result;
    end
    interleave(decoder, hpa, target, dpa);
    segment      = int'(dpa[33:28]);
    result.index = (int'(decoder.table_base) + 16 * segment + target) % ENTRIES;
    if (!entry_at(s, result.index, table_version, word)) begin
      result.kind = RESULT_UNKNOWN;
      return result;
    end
    secded_decode(word, data, result.ecc);
    if (result.ecc == ECC_UNCORRECTABLE) begin
      result.word = 128'(completion(header, STATUS_UNCORRECTABLE));
      return result;
    end
    descriptor = descriptor_t'(data);
    need_read  = op != OP_WRITEBACK;
    need_write = op == OP_RD_OWN || op == OP_WRITEBACK;
    if (!descriptor.valid) begin
      result.word = 128'(completion(header, STATUS_INVALID_ENTRY));
      return result;
    end
    if ((need_read && !descriptor.perm_read) || (need_write && !descriptor.perm_write)) begin
      result.word = 128'(completion(header, STATUS_PERMISSION));
      return result;
    end
    device_address = {descriptor.dev_base, 12'h000} + {24'h0, dpa[27:0]};
    result.kind    = descriptor.shared ? RESULT_SHARED : RESULT_XBAR;
    result.word    = xbar_header(device_address, header[55:52], header[71:56], descriptor.dev, descriptor.ld,
                                 header[127:85]);
    if (descriptor.shared) begin
      result.request = shared_request(header[53:52], 4'd0, descriptor.dev, device_address[51:6]);
    end
    return result;
  endfunction

  function automatic result_t translate_now(input int s, input logic [127:0] header);
    return translate(s, version_done[s], version_done[s], header);
  endfunction

  // ---------------------------------------------------------------------------
  // Reverse map
  // ---------------------------------------------------------------------------

  function automatic bit reverse_map(input int s, input logic [8:0] dev, input logic [45:0] dla,
                                     output logic [51:0] hpa);
    longint   difference;
    decoder_t decoder;
    hpa = '0;
    for (int w = 0; w < WINDOW_COUNT; w++) begin
      difference = longint'({dla, 6'b0}) - longint'({windows[s][w].dev_base, 12'h000});
      if (windows[s][w].valid && windows[s][w].dev == dev && difference >= 0 && difference < (64'd1 << 28)) begin
        decoder = decoder_at(s, version_done[s], int'(windows[s][w].decoder));
        hpa     = invert(decoder, int'(windows[s][w].target), {16'h0, windows[s][w].segment, 28'(difference)});
        return 1;
      end
    end
    return 0;
  endfunction

endpackage
