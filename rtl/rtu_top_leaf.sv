// Leaf request counting and leaf records

module rtu_top_leaf
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // leaf requests held at the lane ports
  input  logic [LANES-1:0]    request_valid,
  input  leaf_request_t       request_data [LANES],
  output logic [LANES-1:0]    request_take,

  // outstanding-leaf count of the selected ray
  output logic [RAY_ID_W-1:0] count_ray,
  input  logic                count_full,
  output logic                count_up,
  input  logic [1:0]          release_ready,

  // bank request
  output logic [1:0]          bank_request,
  output logic [7:0]          address,
  input  logic [1:0]          grant,
  input  logic [ORIGIN_WORD_W-1:0] origin_rdata [2],

  // triangle unit
  output logic                leaf_valid,
  input  logic                leaf_ready,
  output logic [LEAF_W-1:0]   leaf_data
);

  localparam int LEAF_REF_W = TREELET_W + NODE_W + 2;
  localparam int RETRY = 3;

  typedef struct packed {
    logic [RAY_ID_W-1:0] ray;
    logic [LEAF_REF_W-1:0] leaf_ref;
    logic [31:0] t_max;
  } leaf_tag_t;

  logic selected;
  logic [1:0] selected_lane;
  logic [1:0] pointer;
  logic [1:0] next_lane;
  logic next_any;
  logic [LANES-1:0] candidates;
  logic stay;
  logic new_leaf;
  logic granted;
  leaf_tag_t chosen;
  leaf_tag_t issue;
  logic [RAY_ID_W-1:0] issue_ray;
  logic [2:1] stage_valid;
  leaf_tag_t stage [2:1];
  logic [RETRY-1:0] retry_valid;
  leaf_tag_t retry [RETRY];
  logic retry_issue;
  logic retry_pop;
  logic retry_push;
  logic land;
  logic [223:0] word;

  // Select one lane's request a cycle, round robin
  // A request that lost the bank or waits behind a replay stays selected. Otherwise the next pick
  // skips the selected lane, whose request is either taken now or refused at the count limit, so
  // the pick does not wait for the count check. A refused request stays at its lane port and is
  // tried again on a later turn.
  always_comb begin
    candidates = request_valid;
    if (selected) begin
      candidates[selected_lane] = 1'b0;
    end
  end

  always_comb begin
    next_lane = pointer;
    next_any = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (candidates[2'(pointer + 2'(step))]) begin
        next_lane = 2'(pointer + 2'(step));
        next_any = 1'b1;
      end
    end
  end

  assign stay = selected & (retry_issue | (~count_full & ~granted));

  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= 1'b0;
      pointer <= '0;
    end else begin
      selected <= stay | next_any;
      if (~stay & next_any) begin
        pointer <= next_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~stay) begin
      selected_lane <= next_lane;
      count_ray <= request_data[next_lane].ray;
    end
  end

  assign chosen.ray = count_ray;
  assign chosen.leaf_ref = {request_data[selected_lane].treelet, request_data[selected_lane].node, request_data[selected_lane].child};
  assign chosen.t_max = request_data[selected_lane].t_max;

  // Read the origin word, replaying first any record that found the output busy
  // A new leaf is counted only while no replay is waiting, so the three replay entries always suffice.
  assign retry_issue = retry_valid[0];
  // Count no leaf of a bank whose release queue is full, so that the queue drains
  assign new_leaf = ~retry_issue & selected & ~count_full & release_ready[count_ray[0]];
  assign issue = retry_issue ? retry[0] : chosen;
  assign issue_ray = issue.ray;
  assign bank_request[0] = (retry_issue | new_leaf) & ~issue_ray[0];
  assign bank_request[1] = (retry_issue | new_leaf) & issue_ray[0];
  assign address = issue_ray[RAY_ID_W-1:1];
  assign granted = |grant;
  assign count_up = new_leaf & granted;
  assign retry_pop = retry_issue & granted;

  always_comb begin
    request_take = '0;
    request_take[selected_lane] = count_up;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1], granted};
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= issue;
    stage[2] <= stage[1];
  end

  // Land the record in the output register, or queue it for another read
  assign word = origin_rdata[stage[2].ray[0]][223:0];
  assign land = stage_valid[2] & (~leaf_valid | leaf_ready);
  assign retry_push = stage_valid[2] & ~land;

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_valid <= 1'b0;
    end else if (land) begin
      leaf_valid <= 1'b1;
    end else if (leaf_ready) begin
      leaf_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      leaf_data <= '0;
      leaf_data[223:0] <= word;
      leaf_data[LEAF_TMAX_LSB +: 32] <= stage[2].t_max;
      leaf_data[LEAF_REF_LSB +: LEAF_REF_W] <= stage[2].leaf_ref;
      leaf_data[LEAF_RAY_LSB +: RAY_ID_W] <= stage[2].ray;
    end
  end

  // Replay entries, oldest first
  for (genvar k = 0; k < RETRY; k++) begin : g_retry
    logic shifted_valid;
    leaf_tag_t shifted;
    logic load;

    if (k + 1 < RETRY) begin : g_inner
      assign shifted_valid = retry_pop ? retry_valid[k+1] : retry_valid[k];
      assign shifted = retry_pop ? retry[k+1] : retry[k];
    end else begin : g_last
      assign shifted_valid = retry_pop ? 1'b0 : retry_valid[k];
      assign shifted = retry[k];
    end

    if (k == 0) begin : g_head
      assign load = retry_push & ~shifted_valid;
    end else begin : g_tail
      assign load = retry_push & ~shifted_valid & g_retry[k-1].shifted_valid;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        retry_valid[k] <= 1'b0;
      end else begin
        retry_valid[k] <= shifted_valid | load;
      end
    end

    always_ff @(posedge clk) begin
      retry[k] <= load ? stage[2] : shifted;
    end
  end

  // Arm the checks at the first reset, because every register holds an arbitrary value before it
  // The flag feeds only the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  never_lose_a_record: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !(retry_push & g_retry[RETRY-1].shifted_valid));

endmodule
