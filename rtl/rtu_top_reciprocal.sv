// Iterative reciprocal of an FP32 significand

module rtu_top_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [22:0] fraction,
  output logic        busy,
  output logic        last,
  output logic [22:0] quotient
);

  // Eight steps of one radix-4 and one radix-2 digit give bits 22 to -1 of 2^47 / M
  logic [3:0] cycles_left;
  logic [23:0] remainder;
  logic [23:0] divisor;
  logic [25:0] divisor_triple;
  logic [23:0] digits;
  logic [25:0] upper;
  logic [24:0] lower;

  // One radix-4 digit: take the largest multiple of M that fits under four times the remainder
  function automatic logic [25:0] divide_digit(input logic [23:0] partial, input logic [23:0] single,
                                               input logic [25:0] triple);
    logic [26:0] scaled;
    logic [26:0] minus_one;
    logic [26:0] minus_two;
    logic [26:0] minus_three;
    scaled = {1'b0, partial, 2'b00};
    minus_one = scaled - {3'b000, single};
    minus_two = scaled - {2'b00, single, 1'b0};
    minus_three = scaled - {1'b0, triple};
    if (~minus_three[26]) begin
      divide_digit = {minus_three[23:0], 2'd3};
    end else if (~minus_two[26]) begin
      divide_digit = {minus_two[23:0], 2'd2};
    end else if (~minus_one[26]) begin
      divide_digit = {minus_one[23:0], 2'd1};
    end else begin
      divide_digit = {scaled[23:0], 2'd0};
    end
  endfunction

  // One radix-2 digit: subtract M from twice the remainder when it fits
  function automatic logic [24:0] divide_bit(input logic [23:0] partial, input logic [23:0] single);
    logic [25:0] scaled;
    logic [25:0] minus_one;
    scaled = {1'b0, partial, 1'b0};
    minus_one = scaled - {2'b00, single};
    if (~minus_one[25]) begin
      divide_bit = {minus_one[23:0], 1'b1};
    end else begin
      divide_bit = {scaled[23:0], 1'b0};
    end
  endfunction

  assign upper = divide_digit(remainder, divisor, divisor_triple);
  assign lower = divide_bit(upper[25:2], divisor);

  // Start from 2 - M, which already holds the leading quotient bit
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_left <= '0;
    end else if (start) begin
      cycles_left <= 4'd8;
    end else if (busy) begin
      cycles_left <= cycles_left - 4'd1;
    end
  end

  assign busy = cycles_left != 4'd0;
  assign last = cycles_left == 4'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 24'h80_0000 - {1'b0, fraction};
      divisor <= {1'b1, fraction};
      divisor_triple <= {1'b1, fraction, 1'b0} + {2'b01, fraction};
    end else if (busy) begin
      remainder <= lower[24:1];
      digits <= {digits[20:0], upper[1:0], lower[0]};
    end
  end

  assign quotient = digits[23:1];

endmodule
