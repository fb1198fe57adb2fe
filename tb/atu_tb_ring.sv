// ============================================================================
// atu_tb_ring.sv : register ring master for the testbenches
// ============================================================================

module atu_tb_ring
  import atu_tb_pkg::*;
#(
  parameter int FIRST_HOP = 1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam int CHECK_NONE  = 0;
  localparam int CHECK_STORE = 1;
  localparam int CHECK_OK    = 2;

  typedef struct {
    int          ticket;
    int          port;
    bit          write;
    logic [15:0] address;
    logic [63:0] data;
    int          timeout;
    int          check;
  } command_t;

  logic [15:0] outbox    [$];
  packet_t     inbox     [$];
  packet_t     assembly;
  int          flits;
  int          reset_edges;
  bit          powered;
  int          accesses;
  int          lost;

  // Tests post commands; the server below runs them one at a time, because
  // software keeps one request on the ring.
  command_t    commands  [$];
  int          posted;
  int          finished;
  int          result_status   [int];
  int          result_expected [int];
  logic [63:0] result_data     [int];
  command_t    current;
  bit          running;
  int          waited;
  int          expected;
  decoder_t    saved_staging;
  bit          saved_staged [4];
  window_t     saved_window;

  initial begin
    in_valid    = 1'b0;
    in_data     = '0;
    assembly    = '0;
    flits       = 0;
    reset_edges = 0;
    powered     = 0;
    accesses    = 0;
    lost        = 0;
    posted      = 0;
    finished    = 0;
    running     = 0;
    waited      = 0;
    expected    = 0;
  end

  // ---------------------------------------------------------------------------
  // Flits out and in
  // ---------------------------------------------------------------------------

  // Data between packets is random, so that a node that samples it without
  // valid is seen.
  always @(posedge ring_clk) begin
    if (outbox.size() > 0) begin
      in_valid <= 1'b1;
      in_data  <= outbox.pop_front();
    end else begin
      in_valid <= 1'b0;
      in_data  <= 16'(random64());
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      reset_edges++;
      flits = 0;
      if (reset_edges >= 2 && (powered || reset_edges >= 4) && out_valid !== 1'b0) begin
        fail("ring_out_valid high while the ring domain is in reset");
      end
    end else begin
      powered     = powered || reset_edges > 0;
      reset_edges = 0;
      if (powered && $isunknown(out_valid)) begin
        fail("ring_out_valid unknown after reset");
      end
      if (out_valid === 1'b1) begin
        assembly[flits] = out_data;
        flits++;
        if (flits == 6) begin
          inbox.push_back(assembly);
          flits = 0;
        end
      end else if (flits != 0) begin
        fail($sformatf("ring packet cut after %0d flits", flits));
        flits = 0;
      end
    end
  end

  always @(negedge ring_rst_n) begin
    outbox.delete();
  end

  // ---------------------------------------------------------------------------
  // Packets
  // ---------------------------------------------------------------------------

  function automatic packet_t make_packet(input int hop, input int command, input logic [15:0] address,
                                          input logic [63:0] data);
    packet_t packet;
    packet[0] = {4'(hop), 2'(command), 2'b00, 8'h00};
    packet[1] = address;
    packet[2] = data[15:0];
    packet[3] = data[31:16];
    packet[4] = data[47:32];
    packet[5] = data[63:48];
    return packet;
  endfunction

  function automatic void send_packet(input packet_t packet);
    for (int f = 0; f < 6; f++) begin
      outbox.push_back(packet[f]);
    end
  endfunction

  task automatic receive_packet(output packet_t packet, output bit received, input int timeout);
    int count;
    count = 0;
    while (inbox.size() == 0 && count < timeout) begin
      @(posedge ring_clk);
      count++;
    end
    received = inbox.size() > 0;
    packet   = received ? inbox.pop_front() : '0;
  endtask

  function automatic int hop_of(input int port);
    return port < 0 ? 0 : FIRST_HOP + port;
  endfunction

  // ---------------------------------------------------------------------------
  // Server
  // ---------------------------------------------------------------------------

  // A write to a partition makes a new version of its store, kept only when
  // the partition answers OK.
  function automatic void start(input command_t command);
    current  = command;
    running  = 1;
    waited   = 0;
    expected = RING_OK;
    if (inbox.size() != 0) begin
      fail($sformatf("%0d ring packets arrived with no request", inbox.size()));
      inbox.delete();
    end
    if (command.port >= 0) begin
      if (command.write) begin
        saved_staging = staging[command.port][command.address[7:4]];
        saved_window  = windows[command.port][command.address[5:2]];
        for (int f = 0; f < 4; f++) begin
          saved_staged[f] = staged[command.port][command.address[7:4]][f];
        end
        store_begin(command.port);
        expected = store_write(command.port, command.address, command.data);
      end
      table_busy[command.port] = table_access(command.address);
    end
    send_packet(make_packet(hop_of(command.port), command.write ? 1 : 0, command.address, command.data));
  endfunction

  function automatic void check(input int status, input logic [63:0] data);
    logic [63:0] value;
    logic [63:0] mask;
    bit          known;
    int          reference;
    string       what;
    what = $sformatf("ring %s %h at node %0d", current.write ? "write" : "read", current.address,
                     hop_of(current.port));
    if (current.check == CHECK_OK && status != RING_OK) begin
      fail($sformatf("%s: status %0d", what, status));
    end else if (current.check == CHECK_STORE && current.write && status != expected) begin
      fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
    end else if (current.check == CHECK_STORE && !current.write) begin
      reference = current.port < 0 ? RING_OK : store_read(current.port, current.address, value, mask, known);
      if (current.port < 0) begin
        known = 0;
      end
      if (status != reference) begin
        fail($sformatf("%s: status %0d, expected %0d", what, status, reference));
      end else if (status == RING_OK && known && (data & mask) !== (value & mask)) begin
        fail($sformatf("%s: %h, expected %h", what, data & mask, value & mask));
      end
    end
  endfunction

  function automatic void complete(input int status, input logic [63:0] data);
    if (current.port >= 0) begin
      table_busy[current.port] = 0;
      if (current.write) begin
        if (status != RING_OK) begin
          if (current.address < REG_WINDOW) begin
            staging[current.port][current.address[7:4]] = saved_staging;
            for (int f = 0; f < 4; f++) begin
              staged[current.port][current.address[7:4]][f] = saved_staged[f];
            end
          end else if (current.address < REG_WINDOW + 16'd64) begin
            windows[current.port][current.address[5:2]] = saved_window;
          end
        end
        store_end(current.port, status == RING_OK);
      end
    end
    check(status, data);
    accesses++;
    result_status[current.ticket]   = status;
    result_expected[current.ticket] = expected;
    result_data[current.ticket]     = data;
    finished = current.ticket;
    running  = 0;
  endfunction

  // A decoder commit to a held store waits, because it may move a header
  // that is offered but not yet taken to another entry.
  function automatic void serve();
    packet_t response;
    if (!running) begin
      if (commands.size() > 0 && !(commit_waiting(commands[0].port) && store_hold[commands[0].port])) begin
        start(commands.pop_front());
      end
      return;
    end
    if (inbox.size() > 0) begin
      response = inbox.pop_front();
      if (response[0][11:10] != 2'd2 || response[0][7:0] != 8'h00 || response[1] != current.address) begin
        fail($sformatf("ring response %h %h to %s of %h at node %0d", response[0], response[1],
                       current.write ? "write" : "read", current.address, hop_of(current.port)));
        complete(RING_LOST, 'x);
      end else begin
        complete(int'(response[0][9:8]), {response[5], response[4], response[3], response[2]});
      end
    end else if (waited >= current.timeout) begin
      lost++;
      complete(RING_LOST, 'x);
    end else begin
      waited++;
    end
  endfunction

  always @(posedge ring_clk) begin
    serve();
  end

  // ---------------------------------------------------------------------------
  // Accesses
  // ---------------------------------------------------------------------------

  function automatic int post(input int port, input bit write, input logic [15:0] address, input logic [63:0] data,
                              input int timeout, input int check);
    command_t command;
    posted++;
    command.ticket  = posted;
    command.port    = port;
    command.write   = write;
    command.address = address;
    command.data    = data;
    command.timeout = timeout;
    command.check   = check;
    commands.push_back(command);
    return posted;
  endfunction

  function automatic bit commit_waiting(input int port);
    return !running && commands.size() > 0 && commands[0].write && commands[0].port == port && port >= 0 &&
           decoder_commit(commands[0].address);
  endfunction

  task automatic wait_for(input int ticket);
    while (finished < ticket) begin
      @(posedge ring_clk);
    end
  endtask

  function automatic void take(input int ticket, output int status, output logic [63:0] data, output int reference);
    status    = result_status[ticket];
    data      = result_data[ticket];
    reference = result_expected[ticket];
    result_status.delete(ticket);
    result_data.delete(ticket);
    result_expected.delete(ticket);
  endfunction

  task automatic collect(input int ticket, output int status, output logic [63:0] data);
    int reference;
    wait_for(ticket);
    take(ticket, status, data, reference);
  endtask

  // Status of a write, with the status that the store expects
  task automatic write(input int port, input logic [15:0] address, input logic [63:0] data, output int status,
                       output int reference, input int timeout = 400);
    int          ticket;
    logic [63:0] unused;
    ticket = post(port, 1, address, data, timeout, CHECK_NONE);
    wait_for(ticket);
    take(ticket, status, unused, reference);
  endtask

  task automatic write_expect(input int port, input logic [15:0] address, input logic [63:0] data);
    int          status;
    logic [63:0] unused;
    collect(post(port, 1, address, data, 400, CHECK_STORE), status, unused);
  endtask

  task automatic read(input int port, input logic [15:0] address, output int status, output logic [63:0] data,
                      input int timeout = 400);
    collect(post(port, 0, address, '0, timeout, CHECK_NONE), status, data);
  endtask

  // Compares a register with the store where the store knows it
  task automatic read_expect(input int port, input logic [15:0] address);
    int          status;
    logic [63:0] data;
    collect(post(port, 0, address, '0, 400, CHECK_STORE), status, data);
  endtask

  task automatic read_value(input int port, input logic [15:0] address, output logic [63:0] data);
    int status;
    collect(post(port, 0, address, '0, 400, CHECK_OK), status, data);
  endtask

endmodule
