// Box-test slab bound

module rtu_lane_bound #(
  parameter bit FAR = 1'b0
) (
  input  logic        clk,
  input  logic [25:0] distance,
  input  logic [8:0]  fraction,
  input  logic [7:0]  exponent,
  output logic [20:0] key
);

  localparam int PRODUCT_W = 35;
  localparam int VALUE_W = 36;
  localparam int ROWS = 11;

  // carry-save product stage
  logic [PRODUCT_W-1:0] product_sum;
  logic [PRODUCT_W-1:0] product_carry;
  logic product_negative;
  logic product_zero;
  logic product_up;
  logic product_infinite;
  logic [7:0] product_exponent;

  // magnitude stage
  logic [VALUE_W-1:0] value;
  logic value_negative;
  logic value_zero;
  logic value_up;
  logic value_infinite;
  logic [7:0] value_exponent;

  // normalised stage
  logic [11:0] normal_mantissa;
  logic normal_sticky;
  logic [9:0] normal_exponent;
  logic normal_negative;
  logic normal_zero;
  logic normal_up;
  logic normal_infinite;

  // Carry-save adder step
  function automatic logic [2*PRODUCT_W-1:0] compress(input logic [PRODUCT_W-1:0] a,
                                                      input logic [PRODUCT_W-1:0] b,
                                                      input logic [PRODUCT_W-1:0] c);
    logic [PRODUCT_W-1:0] sum;
    logic [PRODUCT_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Form partial products of |N| times {1, fraction}
  // A negative N enters as its ones' complement, and one extra row of the multiplier adds the missing unit.
  logic negative;
  logic zero;
  logic round_up;
  logic [24:0] ones_magnitude;
  logic [9:0] multiplier;
  logic [PRODUCT_W-1:0] rows [ROWS];

  assign negative = distance[25];
  assign zero = distance == '0;
  assign round_up = FAR ? ~negative : negative;
  assign ones_magnitude = distance[24:0] ^ {25{negative}};
  assign multiplier = {1'b1, fraction};

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rows[i] = multiplier[i] ? PRODUCT_W'(ones_magnitude) << i : '0;
    end
    rows[10] = negative ? PRODUCT_W'(multiplier) : '0;
  end

  // Reduce eleven rows to two
  logic [PRODUCT_W-1:0] level1 [8];
  logic [PRODUCT_W-1:0] level2 [6];
  logic [PRODUCT_W-1:0] level3 [4];
  logic [PRODUCT_W-1:0] level4 [3];
  logic [PRODUCT_W-1:0] level5 [2];

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    level1[7] = rows[10];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    product_sum <= level5[0];
    product_carry <= level5[1];
    product_negative <= negative;
    product_zero <= zero;
    product_up <= round_up;
    product_infinite <= exponent == 8'hFF;
    product_exponent <= exponent;
  end

  // Add the product, and for an upward bound also ceil(product / 256)
  // Both terms come from the carry-save pair. The low byte's carry and its non-zero flag fill the free
  // low bits of the two carry rows, so one carry-propagate adder serves the upward value.
  logic [8:0] low_byte;
  logic [PRODUCT_W-1:0] product;
  logic [VALUE_W-1:0] sum_wide;
  logic [VALUE_W-1:0] carry_wide;
  logic [VALUE_W-1:0] sum_high;
  logic [VALUE_W-1:0] carry_high;
  logic [VALUE_W-1:0] first_sum;
  logic [VALUE_W-1:0] first_majority;
  logic [VALUE_W-1:0] first_carry;
  logic [VALUE_W-1:0] second_sum;
  logic [VALUE_W-1:0] second_majority;
  logic [VALUE_W-1:0] second_carry;
  logic [VALUE_W-1:0] upward;

  assign low_byte = {1'b0, product_sum[7:0]} + {1'b0, product_carry[7:0]};
  assign product = product_sum + product_carry;
  assign sum_wide = VALUE_W'(product_sum);
  assign carry_wide = VALUE_W'(product_carry);
  assign sum_high = sum_wide >> 8;
  assign carry_high = carry_wide >> 8;
  assign first_sum = sum_wide ^ carry_wide ^ sum_high;
  assign first_majority = (sum_wide & carry_wide) | (sum_wide & sum_high) | (carry_wide & sum_high);
  assign first_carry = {first_majority[VALUE_W-2:0], low_byte[8]};
  assign second_sum = first_sum ^ first_carry ^ carry_high;
  assign second_majority = (first_sum & first_carry) | (first_sum & carry_high) | (first_carry & carry_high);
  assign second_carry = {second_majority[VALUE_W-2:0], |low_byte[7:0]};
  assign upward = second_sum + second_carry;

  always_ff @(posedge clk) begin
    value <= product_up ? upward : VALUE_W'(product);
    value_negative <= product_negative;
    value_zero <= product_zero;
    value_up <= product_up;
    value_infinite <= product_infinite;
    value_exponent <= product_exponent;
  end

  // Normalise in six shift steps, most significant first
  logic [VALUE_W-1:0] shifted [7];
  logic [5:0] leading;

  always_comb begin
    shifted[0] = value;
    leading[5] = shifted[0][35:4] == '0;
    shifted[1] = leading[5] ? shifted[0] << 32 : shifted[0];
    leading[4] = shifted[1][35:20] == '0;
    shifted[2] = leading[4] ? shifted[1] << 16 : shifted[1];
    leading[3] = shifted[2][35:28] == '0;
    shifted[3] = leading[3] ? shifted[2] << 8 : shifted[2];
    leading[2] = shifted[3][35:32] == '0;
    shifted[4] = leading[2] ? shifted[3] << 4 : shifted[3];
    leading[1] = shifted[4][35:34] == '0;
    shifted[5] = leading[1] ? shifted[4] << 2 : shifted[4];
    leading[0] = ~shifted[5][35];
    shifted[6] = leading[0] ? shifted[5] << 1 : shifted[5];
  end

  // Biased exponent of value * 2^(E - 140) with the leading one at bit 35
  always_ff @(posedge clk) begin
    normal_mantissa <= shifted[6][34:23];
    normal_sticky <= |shifted[6][22:0];
    normal_exponent <= 10'(value_exponent) + 10'd22 - 10'(leading);
    normal_negative <= value_negative;
    normal_zero <= value_zero;
    normal_up <= value_up;
    normal_infinite <= value_infinite;
  end

  // Round, clamp to the T21 range and form the compare key
  logic [21:0] rounded;
  logic [9:0] rounded_exponent;
  logic overflow;
  logic underflow;
  logic [19:0] magnitude;
  logic result_negative;

  assign rounded = {normal_exponent, normal_mantissa} + 22'(normal_up & normal_sticky);
  assign rounded_exponent = rounded[21:12];
  assign overflow = ~rounded_exponent[9] & (rounded_exponent[8:0] > 9'd254);
  assign underflow = rounded_exponent[9] | (rounded_exponent == '0);

  always_comb begin
    if (normal_infinite) begin
      magnitude = {8'hFF, 12'h000};
    end else if (normal_zero) begin
      magnitude = '0;
    end else if (overflow) begin
      magnitude = normal_up ? {8'hFF, 12'h000} : {8'hFE, 12'hFFF};
    end else if (underflow) begin
      magnitude = normal_up ? {8'h01, 12'h000} : '0;
    end else begin
      magnitude = {rounded_exponent[7:0], rounded[11:0]};
    end
  end

  // A zero distance with an infinite inverse gives -infinity near and +infinity far
  assign result_negative = (normal_infinite & normal_zero) ? ~FAR : normal_negative & (magnitude != '0);

  always_ff @(posedge clk) begin
    key <= result_negative ? {1'b0, ~magnitude} : {1'b1, magnitude};
  end

endmodule
