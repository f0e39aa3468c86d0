// Box-test unit

module rtu_box_unit
  import rtu_pkg::*;
#(
  parameter int CONTEXT_W = 24
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       load,
  input  logic [NODE_BITS-1:0]       node,
  input  logic [3*ORIGIN_FIX_W-1:0]  origin,
  input  logic [3*INV_RP_W-1:0]      inv,
  input  logic [CONTEXT_W-1:0]       step_context,
  output logic                       busy,
  output logic                       finishing,
  output logic [CONTEXT_W-1:0]       finishing_context,
  output logic                       done,
  output logic [3:0]                 hit,
  output logic [3:0][T_RP_W-1:0]     entry,
  output logic [3:0][1:0]            kind,
  output logic [3:0][NODE_REF_W-1:0] child_ref,
  output logic [CONTEXT_W-1:0]       done_context
);

  localparam int DISTANCE_W = 26;
  localparam int CHILD_BOUNDS_W = 6 * NODE_BOUND_W;
  localparam int PLANE_STEPS_W = 3 * (2 * NODE_BOUND_W + 1);

  typedef struct packed {
    logic valid;
    logic [1:0] child;
    logic [1:0] kind;
    logic [NODE_REF_W-1:0] child_ref;
    logic [CONTEXT_W-1:0] step_context;
  } side_t;

  typedef struct packed {
    logic hit;
    logic [T_RP_W-1:0] entry;
    logic [1:0] kind;
    logic [NODE_REF_W-1:0] child_ref;
  } result_t;

  // step register
  logic step_active;
  logic [1:0] step_child;
  logic [2:0][DISTANCE_W-1:0] near_base;
  logic [2:0][DISTANCE_W-1:0] far_base;
  logic [2:0] direction_negative;
  logic [2:0][8:0] step_fraction;
  logic [2:0][7:0] step_exponent;
  logic [2:0][3:0] step_shift;
  logic [3:0][PLANE_STEPS_W-1:0] step_planes;
  logic [3:0][1:0] step_kind;
  logic [3:0][NODE_REF_W-1:0] step_ref;
  logic [CONTEXT_W-1:0] step_context_q;

  // Offset the grid origin by the ray origin once per step
  // Near base is 16p - o - 1 for a positive direction and o - 16p for a negative one, far base one more.
  logic [2:0][DISTANCE_W-1:0] base_first;
  logic [2:0][DISTANCE_W-1:0] base_second;
  logic [2:0] load_negative;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      load_negative[a] = inv[INV_RP_W*a + INV_RP_W - 1];
      if (load_negative[a]) begin
        base_first[a] = DISTANCE_W'(origin[ORIGIN_FIX_W*a +: ORIGIN_FIX_W]);
        base_second[a] = DISTANCE_W'({node[NODE_P_LSB + 16*a +: 16], 4'b0000});
      end else begin
        base_first[a] = DISTANCE_W'({node[NODE_P_LSB + 16*a +: 16], 4'b0000});
        base_second[a] = DISTANCE_W'(origin[ORIGIN_FIX_W*a +: ORIGIN_FIX_W]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int a = 0; a < 3; a++) begin
        near_base[a] <= base_first[a] + ~base_second[a] + DISTANCE_W'(load_negative[a]);
        far_base[a] <= base_first[a] - base_second[a] + DISTANCE_W'(load_negative[a]);
        direction_negative[a] <= load_negative[a];
        step_fraction[a] <= inv[INV_RP_W*a +: 9];
        step_exponent[a] <= inv[INV_RP_W*a + 9 +: 8];
        step_shift[a] <= node[NODE_SHIFT_LSB + 4*a +: 4];
      end
      step_context_q <= step_context;
    end
  end

  // Queue the four children so the current one is always in place 0
  // The upper plane count qhi + 1 is formed here, off the path of the distance adders.
  logic [3:0][PLANE_STEPS_W-1:0] load_planes;

  for (genvar c = 0; c < 4; c++) begin : g_load_child
    for (genvar a = 0; a < 3; a++) begin : g_load_axis
      assign load_planes[c][11*a +: 5] = node[NODE_BOUNDS_LSB + CHILD_BOUNDS_W*c + 10*a +: 5];
      assign load_planes[c][11*a + 5 +: 6] = 6'(node[NODE_BOUNDS_LSB + CHILD_BOUNDS_W*c + 10*a + 5 +: 5]) + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step_planes <= load_planes;
      for (int c = 0; c < 4; c++) begin
        step_kind[c] <= node[NODE_KIND_LSB + 2*c +: 2];
        step_ref[c] <= node[NODE_REF_LSB + NODE_REF_W*c +: NODE_REF_W];
      end
    end else begin
      step_planes <= {PLANE_STEPS_W'(0), step_planes[3:1]};
      step_kind <= {2'b00, step_kind[3:1]};
      step_ref <= {NODE_REF_W'(0), step_ref[3:1]};
    end
  end

  // Feed one child per cycle for four cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      step_active <= 1'b0;
      step_child <= '0;
    end else if (load) begin
      step_active <= 1'b1;
      step_child <= '0;
    end else if (step_active) begin
      step_child <= step_child + 2'd1;
      step_active <= step_child != 2'd3;
    end
  end

  assign busy = step_active;

  // Signed plane distances of the current child
  logic [PLANE_STEPS_W-1:0] child_planes;
  logic [2:0][DISTANCE_W-1:0] low_plane;
  logic [2:0][DISTANCE_W-1:0] high_plane;
  logic [2:0][DISTANCE_W-1:0] near_term;
  logic [2:0][DISTANCE_W-1:0] far_term;
  logic [5:0][DISTANCE_W-1:0] distance;
  logic [2:0][8:0] distance_fraction;
  logic [2:0][7:0] distance_exponent;
  side_t side1;

  assign child_planes = step_planes[0];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      low_plane[a] = DISTANCE_W'({child_planes[11*a +: 5], 4'b0000}) << step_shift[a];
      high_plane[a] = DISTANCE_W'({child_planes[11*a + 5 +: 6], 4'b0000}) << step_shift[a];
      near_term[a] = direction_negative[a] ? ~high_plane[a] : low_plane[a];
      far_term[a] = direction_negative[a] ? ~low_plane[a] : high_plane[a];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      distance[a] <= near_base[a] + near_term[a] + DISTANCE_W'(direction_negative[a]);
      distance[a + 3] <= far_base[a] + far_term[a] + DISTANCE_W'(direction_negative[a]);
    end
    distance_fraction <= step_fraction;
    distance_exponent <= step_exponent;
    side1.child <= step_child;
    side1.kind <= step_kind[0];
    side1.child_ref <= step_ref[0];
    side1.step_context <= step_context_q;
    side1.valid <= step_active;
    if (rst) begin
      side1.valid <= 1'b0;
    end
  end

  // Slab bounds, near for x, y, z then far
  logic [5:0][T_RP_W-1:0] bound_key;

  for (genvar b = 0; b < 6; b++) begin : g_bound
    rtu_lane_bound #(
      .FAR(b >= 3)
    ) u_bound (
      .clk(clk),
      .distance(distance[b]),
      .fraction(distance_fraction[b % 3]),
      .exponent(distance_exponent[b % 3]),
      .key(bound_key[b])
    );
  end

  // Carry the child's fields alongside the bound pipeline
  side_t side2;
  side_t side3;
  side_t side4;
  side_t side5;
  side_t side6;

  always_ff @(posedge clk) begin
    side2 <= side1;
    side3 <= side2;
    side4 <= side3;
    side5 <= side4;
    side6 <= side5;
    if (rst) begin
      side2.valid <= 1'b0;
      side3.valid <= 1'b0;
      side4.valid <= 1'b0;
      side5.valid <= 1'b0;
      side6.valid <= 1'b0;
    end
  end

  // Compare every near bound with every far bound, and take the entry
  logic near_below_far;
  logic exit_nonnegative;
  logic near0_top;
  logic near1_top;
  logic [T_RP_W-1:0] entry_max;
  result_t result;

  always_comb begin
    near_below_far = 1'b1;
    for (int i = 0; i < 3; i++) begin
      for (int j = 3; j < 6; j++) begin
        near_below_far = near_below_far & (bound_key[i] <= bound_key[j]);
      end
    end
  end

  assign exit_nonnegative = bound_key[3][T_RP_W-1] & bound_key[4][T_RP_W-1] & bound_key[5][T_RP_W-1];
  assign near0_top = (bound_key[0] >= bound_key[1]) & (bound_key[0] >= bound_key[2]);
  assign near1_top = (bound_key[1] > bound_key[0]) & (bound_key[1] >= bound_key[2]);
  assign entry_max = near0_top ? bound_key[0] : near1_top ? bound_key[1] : bound_key[2];

  logic result_valid;
  logic [1:0] result_child;
  logic [CONTEXT_W-1:0] result_context;

  always_ff @(posedge clk) begin
    result.hit <= (side6.kind != CHILD_EMPTY) & near_below_far & exit_nonnegative;
    result.entry <= entry_max;
    result.kind <= side6.kind;
    result.child_ref <= side6.child_ref;
    result_child <= side6.child;
    result_context <= side6.step_context;
    result_valid <= side6.valid;
    if (rst) begin
      result_valid <= 1'b0;
    end
  end

  // Hold children 0 to 2 while child 3 finishes
  // The four children of a step leave on consecutive cycles, so a plain shift chain lines them up.
  result_t held2;
  result_t held1;
  result_t held0;

  always_ff @(posedge clk) begin
    held2 <= result;
    held1 <= held2;
    held0 <= held1;
  end

  assign finishing = side6.valid & (side6.child == 2'd3);
  assign finishing_context = side6.step_context;
  assign done = result_valid & (result_child == 2'd3);
  assign done_context = result_context;

  assign hit = {result.hit, held2.hit, held1.hit, held0.hit};
  assign entry = {result.entry, held2.entry, held1.entry, held0.entry};
  assign kind = {result.kind, held2.kind, held1.kind, held0.kind};
  assign child_ref = {result.child_ref, held2.child_ref, held1.child_ref, held0.child_ref};

  // Steps are four cycles apart at least
  // Arm the checks after eight cycles of reset, so that a random power-up state and the
  // random reset values ahead of the synchronizer are not judged
  logic [3:0] reset_run = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_run <= '0;
    end else if (!reset_run[3]) begin
      reset_run <= reset_run + 4'd1;
    end
    if (reset_run[3]) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!load || !step_active || step_child == 2'd3);
    end
  end

endmodule
