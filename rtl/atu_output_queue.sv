// ============================================================================
// atu_output_queue.sv : output register with a two-entry store
// ============================================================================

module atu_output_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // Producer
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [1:0]       count,

  // Port
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0] store [2];
  logic [1:0]       store_count;
  logic             store_empty;
  logic             read_pointer;
  logic             write_pointer;
  logic             load;
  logic [1:0]       count_if_load;
  logic [1:0]       count_if_hold;
  logic [WIDTH-1:0] candidate;

  assign store_empty   = (store_count == 2'd0);
  assign load          = ~out_valid | out_ready;
  assign count_if_load = store_empty ? 2'd0 : store_count - 2'd1 + 2'(push);
  assign count_if_hold = store_count + 2'(push);
  assign candidate     = store_empty ? push_data : store[read_pointer];
  assign count         = {1'b0, out_valid} + store_count;

  // Port register
  // out_ready arrives late, so it drives only the load enable. The next
  // word is chosen from registers and the producer alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= ~store_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= candidate;
    end
  end

  // Store
  // Every push writes the store, also when it goes straight to the port, so
  // the write enable does not wait for out_ready. The count and pointers
  // choose between values made ready for both outcomes of out_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count   <= 2'd0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else if (load) begin
      store_count   <= count_if_load;
      read_pointer  <= read_pointer ^ ~store_empty;
      write_pointer <= write_pointer ^ (push & ~store_empty);
    end else begin
      store_count   <= count_if_hold;
      write_pointer <= write_pointer ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= push_data;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !push || count != 2'd3);

endmodule
