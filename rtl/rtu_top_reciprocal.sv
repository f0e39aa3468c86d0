// Iterative reciprocal of an FP32 significand

module rtu_top_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [22:0] fraction,
  output logic [22:0] fraction_held,
  input  logic        start,
  output logic        busy,
  output logic        last,
  output logic [22:0] quotient
);

  // Twelve radix-4 digits, two a cycle, give bits 22 to -1 of 2^47 / M
  logic [2:0] cycles_left;
  logic [23:0] remainder;
  logic [23:0] divisor;
  logic [25:0] divisor_triple;
  logic [23:0] digits;
  logic [25:0] upper;
  logic [25:0] lower;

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

  assign upper = divide_digit(remainder, divisor, divisor_triple);
  assign lower = divide_digit(upper[25:2], divisor, divisor_triple);

  // Start from 2 - M, which already holds the leading quotient bit
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_left <= '0;
    end else if (start) begin
      cycles_left <= 3'd6;
    end else if (busy) begin
      cycles_left <= cycles_left - 3'd1;
    end
  end

  assign busy = cycles_left != 3'd0;
  assign last = cycles_left == 3'd1;

  // Take the fraction with the launch record, then start from it a cycle later
  // The load enable comes from the launch port, so nothing but the capture sits behind it.
  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= {1'b1, fraction};
    end
  end

  assign fraction_held = divisor[22:0];

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 24'h80_0000 - {1'b0, divisor[22:0]};
      divisor_triple <= {divisor, 1'b0} + {2'b00, divisor};
    end else if (busy) begin
      remainder <= lower[25:2];
      digits <= {digits[19:0], upper[1:0], lower[1:0]};
    end
  end

  assign quotient = digits[23:1];

endmodule
