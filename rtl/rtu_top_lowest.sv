// Two-stage lowest set bit

module rtu_top_lowest #(
  parameter int INDEX_W = 9
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [2**INDEX_W-1:0] request,
  input  logic [2**INDEX_W-1:0] tag,
  input  logic                  hold_off,
  output logic                  found,
  output logic [INDEX_W-1:0]    index,
  output logic                  found_tag
);

  localparam int GROUP_W = 5;
  localparam int GROUP = 2**GROUP_W;
  localparam int GROUPS = 2**(INDEX_W - GROUP_W);

  logic [GROUPS-1:0] group_any;
  logic [GROUP_W-1:0] group_index [GROUPS];
  logic [GROUPS-1:0] group_tag;
  logic [GROUPS-1:0] group_any_q;
  logic [GROUP_W-1:0] group_index_q [GROUPS];
  logic [GROUPS-1:0] group_tag_q;
  logic [INDEX_W-GROUP_W-1:0] winner;
  logic winner_any;

  // Find the lowest request of each group: first within each nibble, then the lowest nibble
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0] nibble_any;
    logic [1:0] nibble_index [8];
    logic [7:0] nibble_tag;
    logic [2:0] first;

    for (genvar n = 0; n < 8; n++) begin : g_nibble
      logic [3:0] bits;
      logic [3:0] tags;

      assign bits = request[g*GROUP + 4*n +: 4];
      assign tags = tag[g*GROUP + 4*n +: 4];
      assign nibble_any[n] = |bits;
      assign nibble_index[n][0] = ~bits[0] & (bits[1] | ~bits[2]);
      assign nibble_index[n][1] = ~bits[0] & ~bits[1];
      assign nibble_tag[n] = tags[nibble_index[n]];
    end

    always_comb begin
      first = '0;
      for (int n = 7; n >= 0; n--) begin
        if (nibble_any[n]) begin
          first = 3'(n);
        end
      end
    end

    assign group_any[g] = |nibble_any;
    assign group_index[g] = {first, nibble_index[first]};
    assign group_tag[g] = nibble_tag[first];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_any_q <= '0;
    end else begin
      group_any_q <= group_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_index_q[g] <= group_index[g];
    end
    group_tag_q <= group_tag;
  end

  // Pick the lowest group
  always_comb begin
    winner = '0;
    winner_any = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any_q[g]) begin
        winner = (INDEX_W - GROUP_W)'(g);
        winner_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found <= 1'b0;
    end else begin
      found <= winner_any & ~hold_off;
    end
  end

  always_ff @(posedge clk) begin
    index <= {winner, group_index_q[winner]};
    found_tag <= group_tag_q[winner];
  end

endmodule
