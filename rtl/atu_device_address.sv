// ============================================================================
// atu_device_address.sv : device address within the target, stage 4
// ============================================================================

module atu_device_address (
  input  logic        by_three,
  input  logic [2:0]  k,
  input  logic [2:0]  gran,
  input  logic [9:0]  keep,
  input  logic [27:0] hpa,
  input  logic [9:0]  offset,
  input  logic [27:0] remainder,
  output logic [33:0] address
);

  // With 3 x 2^k ways, q << (g+k) is floor(upper / 3) with its low g+k bits
  // cleared, because those bits only hold floor(r x 2^(g+k) / 3) for the
  // remainder r. Removing the k target bits is then a right shift by k.

  function automatic logic [1:0] divide3(input logic [1:0] carry, input logic [1:0] digit);
    divide3 = 2'({carry, digit} / 4'd3);
  endfunction

  logic [37:8] upper;
  logic [35:8] quotient;
  logic [37:8] shifted;

  assign upper = {offset, hpa[27:18], hpa[17:8] & keep};

  // Quotient digits, low g+k bits cleared
  always_comb begin
    for (int m = 0; m < 14; m++) begin
      quotient[2*m+8 +: 2] = divide3(remainder[2*m +: 2], upper[2*m+8 +: 2]);
    end
    quotient[17:8] = quotient[17:8] & keep;
  end

  assign shifted = by_three ? {2'b00, quotient} : upper;

  // Target bits removed, granule offset restored
  always_comb begin
    address[7:0] = hpa[7:0];
    case (k)
      3'd1:    address[33:8] = shifted[34:9];
      3'd2:    address[33:8] = shifted[35:10];
      3'd3:    address[33:8] = shifted[36:11];
      3'd4:    address[33:8] = shifted[37:12];
      default: address[33:8] = shifted[33:8];
    endcase
    for (int b = 8; b < 14; b++) begin
      address[b] = address[b] | (hpa[b] & (3'(b - 8) < gran));
    end
  end

endmodule
