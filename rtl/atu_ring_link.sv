// ============================================================================
// atu_ring_link.sv : ring-domain half of the ring node
// ============================================================================

module atu_ring_link
  import atu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,

  // Access request, held while request is high
  output logic        request,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [63:0] access_wdata,

  // Core domain, synchronized
  input  logic        ack_synced,
  input  logic        core_running,

  // Core domain, held while its acknowledge is high
  input  logic [63:0] core_rdata,
  input  logic [1:0]  core_status
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    RELEASE,
    SEND
  } state_t;

  state_t      state;
  logic [2:0]  in_flit;
  logic        consume;
  logic [2:0]  count;
  logic [1:0]  response_status;
  logic [63:0] response_rdata;

  logic        header;
  logic [3:0]  hop;
  logic        is_access;
  logic        take;
  logic        consumed;
  logic        capture;
  logic        forward_valid;
  logic [15:0] forward_data;
  logic        ring_idle;
  logic        send_flit;
  logic [15:0] response_flit;

  // ---------------------------------------------------------------------------
  // Incoming packets
  // ---------------------------------------------------------------------------

  assign header    = in_valid & (in_flit == 3'd0);
  assign hop       = in_data[15:12];
  assign is_access = (in_data[11:10] == RING_READ) | (in_data[11:10] == RING_WRITE);
  assign take      = header & is_access & (hop == 4'd0);
  assign consumed  = header ? take : consume;
  assign capture   = in_valid & consumed & (state == IDLE);

  // The framing restarts at every gap in the flits. A packet cut short by
  // a reset upstream then cannot shift the framing of the next one.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_flit <= 3'd0;
      consume <= 1'b0;
    end else begin
      if (!in_valid || in_flit == 3'(RING_FLITS - 1)) begin
        in_flit <= 3'd0;
      end else begin
        in_flit <= in_flit + 3'd1;
      end
      if (header) begin
        consume <= take;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  assign forward_valid = in_valid & ~consumed;
  assign forward_data  = (header & is_access) ? {hop - 4'd1, in_data[11:0]} : in_data;

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else if (capture) begin
      case (in_flit)
        3'd0:    access_write        <= (in_data[11:10] == RING_WRITE);
        3'd1:    access_addr         <= in_data;
        3'd2:    access_wdata[15:0]  <= in_data;
        3'd3:    access_wdata[31:16] <= in_data;
        3'd4:    access_wdata[47:32] <= in_data;
        default: access_wdata[63:48] <= in_data;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // The response waits two cycles after the capture of the core's answer.
  // A core reset that began before that capture, and so may have cleared the
  // answer during it, has by then passed the reset synchronizer and turns the
  // status into core in reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state           <= IDLE;
      request         <= 1'b0;
      count           <= 3'd0;
      response_status <= RING_OK;
      response_rdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (capture && in_flit == 3'(RING_FLITS - 1)) begin
            state           <= REQUEST;
            response_status <= RING_OK;
            response_rdata  <= '0;
          end
        end

        REQUEST: begin
          if (!core_running) begin
            state           <= RELEASE;
            response_status <= RING_CORE_RESET;
          end else begin
            state   <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (!core_running) begin
            state           <= RELEASE;
            request         <= 1'b0;
            response_status <= RING_CORE_RESET;
          end else if (ack_synced) begin
            state           <= RELEASE;
            request         <= 1'b0;
            count           <= 3'd2;
            response_status <= core_status;
            if (!access_write) begin
              response_rdata <= core_rdata;
            end
          end
        end

        RELEASE: begin
          if (!core_running) begin
            response_status <= RING_CORE_RESET;
            response_rdata  <= '0;
          end
          if (count != 3'd0) begin
            count <= count - 3'd1;
          end else if (!ack_synced) begin
            state <= SEND;
          end
        end

        default: begin
          if (send_flit) begin
            if (count == 3'(RING_FLITS - 1)) begin
              state <= IDLE;
              count <= 3'd0;
            end else begin
              count <= count + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response packet
  // ---------------------------------------------------------------------------

  assign ring_idle = ~in_valid & (in_flit == 3'd0);
  assign send_flit = (state == SEND) & ((count != 3'd0) | ring_idle);

  always_comb begin
    case (count)
      3'd0:    response_flit = {4'd0, RING_RESPONSE, response_status, 8'd0};
      3'd1:    response_flit = access_addr;
      3'd2:    response_flit = response_rdata[15:0];
      3'd3:    response_flit = response_rdata[31:16];
      3'd4:    response_flit = response_rdata[47:32];
      default: response_flit = response_rdata[63:48];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= send_flit | forward_valid;
      out_data  <= send_flit ? response_flit : forward_data;
    end
  end

endmodule
