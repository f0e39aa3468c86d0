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

  // resolved product stage
  logic [PRODUCT_W-1:0] product;
  logic whole_negative;
  logic whole_zero;
  logic whole_up;
  logic whole_infinite;
  logic [7:0] whole_exponent;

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

  // Resolve the carry-save pair
  always_ff @(posedge clk) begin
    product <= product_sum + product_carry;
    whole_negative <= product_negative;
    whole_zero <= product_zero;
    whole_up <= product_up;
    whole_infinite <= product_infinite;
    whole_exponent <= product_exponent;
  end

  // Add ceil(product / 256) for an upward bound
  logic [VALUE_W-1:0] upward_term;
  logic upward_carry;

  assign upward_term = whole_up ? VALUE_W'(product >> 8) : '0;
  assign upward_carry = whole_up & (product[7:0] != '0);

  always_ff @(posedge clk) begin
    value <= VALUE_W'(product) + upward_term + VALUE_W'(upward_carry);
    value_negative <= whole_negative;
    value_zero <= whole_zero;
    value_up <= whole_up;
    value_infinite <= whole_infinite;
    value_exponent <= whole_exponent;
  end

  // Normalise: count leading zeros, shift, and take the sticky bit below the mantissa in parallel
  function automatic logic [5:0] leading_zeros(input logic [VALUE_W-1:0] bits);
    logic [8:0] nibble_any;
    logic [8:0][1:0] nibble_zeros;
    logic [3:0] nibble;
    logic [3:0] first;
    nibble_zeros = '0;
    for (int n = 0; n < 9; n++) begin
      nibble = bits[VALUE_W - 4*n - 1 -: 4];
      nibble_any[n] = nibble != '0;
      nibble_zeros[n] = nibble[3] ? 2'd0 : nibble[2] ? 2'd1 : nibble[1] ? 2'd2 : 2'd3;
    end
    first = 4'd9;
    for (int n = 8; n >= 0; n--) begin
      if (nibble_any[n]) begin
        first = 4'(n);
      end
    end
    return (first == 4'd9) ? 6'd36 : {first, 2'b00} + 6'(nibble_zeros[first]);
  endfunction

  logic [5:0] leading;
  logic [VALUE_W-1:0] normal;
  logic [VALUE_W-1:0] below_mantissa;

  assign leading = leading_zeros(value);
  assign normal = value << leading;

  // Mark the bits that fall below the 12-bit mantissa once shifted
  always_comb begin
    for (int i = 0; i < VALUE_W; i++) begin
      below_mantissa[i] = 7'(i) + 7'(leading) < 7'd23;
    end
  end

  // Rebias the exponent of value * 2^(E - 140) for a leading one at bit 35
  always_ff @(posedge clk) begin
    normal_mantissa <= normal[34:23];
    normal_sticky <= (value & below_mantissa) != '0;
    normal_exponent <= 10'(value_exponent) + 10'd22 - 10'(leading);
    normal_negative <= value_negative;
    normal_zero <= value_zero;
    normal_up <= value_up;
    normal_infinite <= value_infinite;
  end

  // Round, clamp to the T21 range and form the compare key
  // The clamp flags come from the unrounded exponent, so they do not wait for the mantissa carry.
  logic increment;
  logic [12:0] rounded_mantissa;
  logic carry_out;
  logic exponent_high;
  logic exponent_top;
  logic exponent_low;
  logic exponent_zero;
  logic overflow;
  logic underflow;
  logic [7:0] rounded_exponent;
  logic [19:0] magnitude;
  logic magnitude_zero;
  logic result_negative;

  assign increment = normal_up & normal_sticky;
  assign rounded_mantissa = {1'b0, normal_mantissa} + 13'(increment);
  assign carry_out = rounded_mantissa[12];
  assign exponent_high = ~normal_exponent[9] & (normal_exponent[8:0] > 9'd254);
  assign exponent_top = normal_exponent == 10'd254;
  assign exponent_low = normal_exponent[9];
  assign exponent_zero = normal_exponent == '0;
  assign overflow = exponent_high | (exponent_top & carry_out);
  assign underflow = exponent_low | (exponent_zero & ~carry_out);
  assign rounded_exponent = normal_exponent[7:0] + 8'(carry_out);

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
      magnitude = {rounded_exponent, rounded_mantissa[11:0]};
    end
  end

  // A zero distance with an infinite inverse gives -infinity near and +infinity far
  assign magnitude_zero = ~normal_infinite & (normal_zero | (underflow & ~normal_up));
  assign result_negative = (normal_infinite & normal_zero) ? ~FAR : normal_negative & ~magnitude_zero;

  always_ff @(posedge clk) begin
    key <= result_negative ? {1'b0, ~magnitude} : {1'b1, magnitude};
  end

endmodule
