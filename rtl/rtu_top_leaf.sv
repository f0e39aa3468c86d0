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
  output logic [LANES-1:0]    request_counted,

  // outstanding-leaf count: lookup for the next check, and the increment
  output logic [RAY_ID_W-1:0] count_ray,
  output logic [RAY_ID_W-1:0] count_ray_next,
  input  logic                count_full,
  input  logic                count_limit,
  input  logic [1:0]          lowered,
  input  logic [7:0]          lowered_address [2],
  output logic                count_up,
  output logic [RAY_ID_W-1:0] count_up_ray,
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
  localparam int SLOTS_W = 2;
  localparam int DEPTH = 2**SLOTS_W;

  typedef struct packed {
    logic [RAY_ID_W-1:0] ray;
    logic [LEAF_REF_W-1:0] leaf_ref;
    logic [31:0] t_max;
  } leaf_tag_t;

  logic [1:0] pointer;
  logic [LANES-1:0] parked;
  leaf_tag_t park [LANES];
  leaf_tag_t offer [LANES];
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] busy;
  logic [LANES-1:0] busy_next;
  logic [1:0] next_lane;
  logic next_any;
  logic select_valid;
  logic [1:0] select_lane;
  logic check_valid;
  logic [1:0] check_lane;
  logic check_full;
  logic check_limit;
  leaf_tag_t check_tag;
  logic [LANES-1:0] awake;
  logic room;
  logic [1:0] free_slot;
  logic granted;
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] slot_reading;
  leaf_tag_t slot [DEPTH];
  logic [DEPTH-1:0] waiting;
  logic issue_valid;
  logic [1:0] issue_slot;
  logic [DEPTH-1:0] others;
  logic [1:0] other_slot;
  logic other_any;
  logic [2:1] stage_valid;
  logic [1:0] stage_slot [2:1];
  leaf_tag_t landing;
  logic output_free;
  logic [223:0] word;

  // Offer each lane's oldest uncounted request: a parked one once it may pass, else the one in its
  // lane port
  for (genvar n = 0; n < LANES; n++) begin : g_offer
    always_comb begin
      if (parked[n]) begin
        offer[n] = park[n];
      end else begin
        offer[n].ray = request_data[n].ray;
        offer[n].leaf_ref = {request_data[n].treelet, request_data[n].node, request_data[n].child};
        offer[n].t_max = request_data[n].t_max;
      end
    end
  end

  // Select one lane's request a cycle, round robin, into the select register
  // A lane whose request is in the select or check register is left out, so each lane's requests
  // are counted in order. The lanes that the two registers hold next cycle are decoded a cycle
  // ahead, so the selection starts from flops.
  assign candidates = ((parked & awake) | (~parked & request_valid)) & ~busy;

  always_comb begin
    busy_next = '0;
    if (next_any) begin
      busy_next[next_lane] = 1'b1;
    end
    if (select_valid) begin
      busy_next[select_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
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

  // Take the request from its lane port as it moves on to the check, so the check reads it there
  // or from the park, and no select register holds a copy
  always_comb begin
    request_take = '0;
    request_take[select_lane] = select_valid & ~parked[select_lane];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      check_valid <= 1'b0;
      pointer <= '0;
    end else begin
      select_valid <= next_any;
      check_valid <= select_valid;
      if (next_any) begin
        pointer <= next_lane;
      end
    end
  end

  // Check the count a cycle after the selection
  // The selection registers the ray ID itself, so the count lookup starts from a flop. An increment
  // still on its way into the table counts as taken, so the check errs towards full.
  assign count_ray_next = offer[next_lane].ray;

  always_ff @(posedge clk) begin
    select_lane <= next_lane;
    count_ray <= count_ray_next;
    check_lane <= select_lane;
    check_tag <= offer[select_lane];
    check_full <= count_full | (count_up & (count_up_ray == count_ray));
    check_limit <= count_limit;
  end

  assign room = ~&slot_valid;
  assign count_up = check_valid & ~check_full & room & release_ready[check_tag.ray[0]];
  assign count_up_ray = check_tag.ray;

  always_comb begin
    request_counted = '0;
    request_counted[check_lane] = count_up;
  end

  // Park a request that is not counted, so that it holds back only its own lane
  // One whose ray was at the limit of 7 waits until a response lowers that ray's count, so that it
  // does not take turns from the other lanes meanwhile. Any other refusal is tried again at once.
  function automatic logic lowers(input logic [RAY_ID_W-1:0] ray, input logic [1:0] fall,
                                  input logic [7:0] fall_address [2]);
    lowers = fall[ray[0]] & (fall_address[ray[0]] == ray[RAY_ID_W-1:1]);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      parked <= '0;
      awake <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (lowers(park[n].ray, lowered, lowered_address)) begin
          awake[n] <= 1'b1;
        end
      end
      if (select_valid) begin
        parked[select_lane] <= 1'b0;
      end
      if (check_valid & ~count_up) begin
        parked[check_lane] <= 1'b1;
        awake[check_lane] <= ~check_limit | lowers(check_tag.ray, lowered, lowered_address);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid & ~count_up) begin
      park[check_lane] <= check_tag;
    end
  end

  // Keep each counted leaf in a slot until its record has landed
  // A record that finds the output busy leaves its slot waiting, and the slot is read again.
  always_comb begin
    free_slot = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (~slot_valid[k]) begin
        free_slot = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_up) begin
      slot[free_slot] <= check_tag;
    end
  end

  // Read the waiting slots round robin
  // The slot that requests the bank is chosen a cycle ahead, with the next one ready behind it, so
  // the request comes from registers. A leaf counted while no slot waits is chosen at once.
  assign waiting = slot_valid & ~slot_reading;

  always_comb begin
    others = waiting;
    if (issue_valid) begin
      others[issue_slot] = 1'b0;
    end
    other_slot = issue_slot;
    other_any = 1'b0;
    for (int step = DEPTH; step >= 1; step--) begin
      if (others[2'(issue_slot + 2'(step))]) begin
        other_slot = 2'(issue_slot + 2'(step));
        other_any = 1'b1;
      end
    end
  end

  assign granted = |grant;
  assign bank_request[0] = issue_valid & ~slot[issue_slot].ray[0];
  assign bank_request[1] = issue_valid & slot[issue_slot].ray[0];
  assign address = slot[issue_slot].ray[RAY_ID_W-1:1];

  // Follow the read through the command and data cycles, and land the record or wait again
  assign landing = slot[stage_slot[2]];
  assign word = origin_rdata[landing.ray[0]][223:0];
  assign output_free = ~leaf_valid | leaf_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_reading <= '0;
      issue_valid <= 1'b0;
      issue_slot <= '0;
      stage_valid <= '0;
      leaf_valid <= 1'b0;
    end else begin
      if (count_up) begin
        slot_valid[free_slot] <= 1'b1;
      end
      if (granted) begin
        slot_reading[issue_slot] <= 1'b1;
      end
      if (~issue_valid | granted) begin
        issue_valid <= other_any | count_up;
        issue_slot <= other_any ? other_slot : free_slot;
      end
      if (stage_valid[2]) begin
        slot_reading[stage_slot[2]] <= 1'b0;
        if (output_free) begin
          slot_valid[stage_slot[2]] <= 1'b0;
        end
      end
      stage_valid <= {stage_valid[1], granted};
      leaf_valid <= stage_valid[2] | ~output_free;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1] <= issue_slot;
    stage_slot[2] <= stage_slot[1];
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      leaf_data <= '0;
      leaf_data[223:0] <= word;
      leaf_data[LEAF_TMAX_LSB +: 32] <= landing.t_max;
      leaf_data[LEAF_REF_LSB +: LEAF_REF_W] <= landing.leaf_ref;
      leaf_data[LEAF_RAY_LSB +: RAY_ID_W] <= landing.ray;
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

  slot_free_when_counted: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !(count_up & slot_valid[free_slot]));
  park_free_when_parking: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !(check_valid & ~count_up & parked[check_lane]));

endmodule
