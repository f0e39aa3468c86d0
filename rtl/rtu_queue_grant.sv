// Lane requests and grants

module rtu_queue_grant
  import rtu_pkg::*;
#(
  parameter int COUNT_W = 10,
  parameter int STREAM_DEPTH = 4
) (
  input  logic                           clk,
  input  logic                           rst,

  // lane ports
  input  logic [LANES-1:0]               request_valid,
  input  logic [SLOT_COUNT_W-1:0]        request_free [LANES],
  output logic [LANES-1:0]               grant_valid,
  output logic [TREELET_W-1:0]           grant_treelet [LANES],
  output logic [SLOT_COUNT_W-1:0]        grant_count [LANES],

  // pick hint and live count
  input  logic                           pick_valid,
  input  logic [TREELET_W-1:0]           pick_treelet,
  output logic [TREELETS-1:0]            read_select,
  input  logic [COUNT_W-1:0]             read_count,
  input  logic                           read_busy,
  input  logic                           increment_valid,
  input  logic [TREELET_W-1:0]           increment_treelet,
  output logic                           write_valid,
  output logic [TREELET_W-1:0]           write_treelet,
  output logic [COUNT_W-1:0]             write_count,

  // head read through the table pipeline
  output logic                           head_read_valid,
  output logic [TREELET_W-1:0]           head_read_treelet,
  input  logic                           head_write_valid,
  input  logic                           head_result_valid,
  input  logic [RAY_ID_W-1:0]            head_result_ray,
  input  logic [NODE_W-1:0]              head_result_node,

  // stream queue
  input  logic [$clog2(STREAM_DEPTH):0]  stream_count,
  output logic                           push_valid,
  output logic [TREELET_W-1:0]           push_treelet,
  output logic [SLOT_COUNT_W-1:0]        push_count,
  output logic [1:0]                     push_lane,
  output logic                           push_partial,
  output logic [RAY_ID_W-1:0]            push_ray,
  output logic [NODE_W-1:0]              push_node
);

  localparam logic [SLOT_COUNT_W-1:0] BATCH_MAX = SLOT_COUNT_W'(SLOTS);
  localparam int STREAM_COUNT_W = $clog2(STREAM_DEPTH) + 1;

  logic [LANES-1:0] request_seen;
  logic [SLOT_COUNT_W-1:0] request_seen_free [LANES];
  logic [LANES-1:0] pending;
  logic [SLOT_COUNT_W-1:0] pending_free [LANES];

  logic [1:0] last_lane;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] upper_pending;
  logic [LANES-1:0] lane_pick;
  logic [1:0] lane_index;
  logic [SLOT_COUNT_W-1:0] lane_free;
  logic check_load;

  logic check_valid;
  logic [1:0] check_lane;
  logic [SLOT_COUNT_W-1:0] check_limit;
  logic [TREELET_W-1:0] check_treelet;
  logic [TREELETS-1:0] check_select;

  logic tally_valid;
  logic [1:0] tally_lane;
  logic [SLOT_COUNT_W-1:0] tally_limit;
  logic [TREELET_W-1:0] tally_treelet;
  logic tally_busy;
  logic [COUNT_W-1:0] tally_count;
  logic [COUNT_W:0] tally_excess;
  logic tally_increment;

  logic [COUNT_W-1:0] live_plain;
  logic [COUNT_W-1:0] live_more;
  logic [COUNT_W:0] excess_plain;
  logic [COUNT_W:0] excess_more;
  logic partial_plain;
  logic partial_more;
  logic [SLOT_COUNT_W-1:0] granted_plain;
  logic [SLOT_COUNT_W-1:0] granted_more;
  logic [COUNT_W-1:0] remaining_plain;
  logic [COUNT_W-1:0] remaining_more;
  logic increment_now;
  logic partial;
  logic [SLOT_COUNT_W-1:0] granted;
  logic [STREAM_COUNT_W-1:0] streams_held;
  logic room;
  logic fire;

  logic waiting;
  logic [TREELET_W-1:0] wait_treelet;
  logic [SLOT_COUNT_W-1:0] wait_count;
  logic [1:0] wait_lane;
  logic wait_partial;

  // Register the request ports
  // Mask each request with the reset of the cycle in which it came, because its registered copy
  // is seen a cycle later, when the logic may have left reset.
  logic request_reset;

  always_ff @(posedge clk) begin
    request_seen <= request_valid;
    request_reset <= rst;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_seen_free[lane] <= request_free[lane];
    end
  end

  // Hold one request per lane
  // Drop a request for no slots, because no grant could serve it.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        pending[lane] <= 1'b0;
      end else if (request_seen[lane] & ~request_reset & (request_seen_free[lane] != '0)) begin
        pending[lane] <= 1'b1;
      end else if (fire & (tally_lane == 2'(lane))) begin
        pending[lane] <= 1'b0;
      end
      if (request_seen[lane]) begin
        pending_free[lane] <= request_seen_free[lane];
      end
    end
  end

  // Rotate over waiting lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      after_last[lane] = lane > last_lane;
    end
  end

  assign upper_pending = pending & after_last;
  assign lane_pick = (upper_pending != '0) ? upper_pending & (~upper_pending + 1'b1) : pending & (~pending + 1'b1);

  always_comb begin
    lane_index = '0;
    lane_free = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_pick[lane]) begin
        lane_index = lane_index | 2'(lane);
        lane_free = lane_free | pending_free[lane];
      end
    end
  end

  // Start a grant for a waiting lane while no other is in progress
  assign check_load = ~check_valid & ~tally_valid & pick_valid & (pending != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      tally_valid <= 1'b0;
    end else begin
      check_valid <= check_load;
      tally_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_load) begin
      check_lane <= lane_index;
      check_limit <= (lane_free > BATCH_MAX) ? BATCH_MAX : lane_free;
      check_treelet <= pick_treelet;
      check_select <= TREELETS'(1) << pick_treelet;
    end
  end

  // Read the live count and the excess over the limit
  // Keep an append that lands at this edge apart, since the read misses it.
  assign read_select = check_select;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      tally_lane <= check_lane;
      tally_limit <= check_limit;
      tally_treelet <= check_treelet;
      tally_busy <= read_busy;
      tally_count <= read_count;
      tally_excess <= {1'b0, read_count} - (COUNT_W + 1)'(check_limit);
      tally_increment <= increment_valid & (increment_treelet == check_treelet);
    end
  end

  // Work out the grant without and with an append in this cycle
  assign live_plain = tally_count + COUNT_W'(tally_increment);
  assign live_more = tally_count + COUNT_W'(tally_increment) + 1'b1;
  assign excess_plain = tally_excess + (COUNT_W + 1)'(tally_increment);
  assign excess_more = tally_excess + (COUNT_W + 1)'(tally_increment) + 1'b1;
  assign partial_plain = ~excess_plain[COUNT_W] & (excess_plain != '0);
  assign partial_more = ~excess_more[COUNT_W] & (excess_more != '0);
  assign granted_plain = partial_plain ? tally_limit : live_plain[SLOT_COUNT_W-1:0];
  assign granted_more = partial_more ? tally_limit : live_more[SLOT_COUNT_W-1:0];
  assign remaining_plain = partial_plain ? excess_plain[COUNT_W-1:0] : '0;
  assign remaining_more = partial_more ? excess_more[COUNT_W-1:0] : '0;

  // Select with the append of this cycle last, because its compare arrives late
  assign increment_now = increment_valid & (increment_treelet == tally_treelet);
  assign partial = increment_now ? partial_more : partial_plain;
  assign granted = increment_now ? granted_more : granted_plain;
  assign streams_held = stream_count + STREAM_COUNT_W'(waiting);
  assign room = streams_held < STREAM_COUNT_W'(STREAM_DEPTH);
  assign fire = tally_valid & ~tally_busy & ((tally_count != '0) | tally_increment | increment_now) & room & ~head_write_valid;

  assign write_valid = fire;
  assign write_treelet = tally_treelet;
  assign write_count = increment_now ? remaining_more : remaining_plain;

  assign head_read_valid = fire;
  assign head_read_treelet = tally_treelet;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= '0;
    end else if (fire) begin
      last_lane <= tally_lane;
    end
  end

  // Grant ports
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        grant_valid[lane] <= 1'b0;
      end else begin
        grant_valid[lane] <= fire & (tally_lane == 2'(lane));
      end
      if (fire & (tally_lane == 2'(lane))) begin
        grant_treelet[lane] <= tally_treelet;
        grant_count[lane] <= granted;
      end
    end
  end

  // Queue the stream once its head comes back from the table
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (fire) begin
      waiting <= 1'b1;
    end else if (head_result_valid) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      wait_treelet <= tally_treelet;
      wait_count <= granted;
      wait_lane <= tally_lane;
      wait_partial <= partial;
    end
  end

  assign push_valid = head_result_valid;
  assign push_treelet = wait_treelet;
  assign push_count = wait_count;
  assign push_lane = wait_lane;
  assign push_partial = wait_partial;
  assign push_ray = head_result_ray;
  assign push_node = head_result_node;

endmodule
