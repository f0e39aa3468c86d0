// Lowest set bit of a wide vector, group first

module rtu_top_lowest #(
  parameter int INDEX_W = 9
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  reset_request,
  input  logic [2**INDEX_W-1:0] request,
  input  logic                  hold_off,
  output logic                  found,
  output logic [INDEX_W-1:0]    index
);

  localparam int GROUP_W = 5;
  localparam int GROUP = 2**GROUP_W;
  localparam int GROUPS_W = INDEX_W - GROUP_W;
  localparam int GROUPS = 2**GROUPS_W;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_any_q;
  logic [GROUPS-1:0] lower_any;
  logic [GROUPS-1:0] winner_line;
  logic [GROUPS_W-1:0] winner;
  logic [GROUPS_W-1:0] winner_q;
  logic [GROUP-1:0] bits;
  logic [GROUP-1:0] bits_q;
  logic [7:0] nibble_any;
  logic [1:0] nibble_index [8];
  logic [2:0] first;
  logic [GROUP_W-1:0] bit_index;

  // Mark the groups that hold a request
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |request[g*GROUP +: GROUP];
  end

  // Leave reset with the result of the vector that reset leaves behind, all bits set or all clear,
  // because a launch can read the lowest free ID soon after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_any_q <= {GROUPS{reset_request}};
    end else begin
      group_any_q <= group_any;
    end
  end

  // Pick the lowest marked group and register its bits from the current vector
  // A group marked a cycle ago may have lost its requests since; found then stays low for a cycle.
  always_comb begin
    lower_any[0] = 1'b0;
    for (int g = 1; g < GROUPS; g++) begin
      lower_any[g] = lower_any[g-1] | group_any_q[g-1];
    end
    winner_line = group_any_q & ~lower_any;
    winner = '0;
    bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      winner = winner | (GROUPS_W'(g) & {GROUPS_W{winner_line[g]}});
      bits = bits | (request[g*GROUP +: GROUP] & {GROUP{winner_line[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bits_q <= {GROUP{reset_request}};
      winner_q <= '0;
    end else begin
      bits_q <= bits;
      winner_q <= winner;
    end
  end

  // Find the lowest bit: first within each nibble, then the lowest nibble
  for (genvar n = 0; n < 8; n++) begin : g_nibble
    logic [3:0] nibble;

    assign nibble = bits_q[4*n +: 4];
    assign nibble_any[n] = |nibble;
    assign nibble_index[n][0] = ~nibble[0] & (nibble[1] | ~nibble[2]);
    assign nibble_index[n][1] = ~nibble[0] & ~nibble[1];
  end

  always_comb begin
    first = '0;
    for (int n = 7; n >= 0; n--) begin
      if (nibble_any[n]) begin
        first = 3'(n);
      end
    end
  end

  assign bit_index = {first, nibble_index[first]};

  always_ff @(posedge clk) begin
    if (rst) begin
      found <= reset_request;
      index <= '0;
    end else begin
      found <= (|nibble_any) & ~hold_off;
      index <= {winner_q, bit_index};
    end
  end

endmodule
