// Fullest-queue pick tree

module rtu_queue_pick
  import rtu_pkg::*;
#(
  parameter int COUNT_W = 10
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [COUNT_W-1:0]   count [TREELETS],
  output logic                 pick_valid,
  output logic [TREELET_W-1:0] pick_treelet
);

  localparam int GROUPS1 = TREELETS / 2;
  localparam int GROUPS2 = GROUPS1 / 4;
  localparam int GROUPS3 = GROUPS2 / 4;

  typedef struct packed {
    logic [COUNT_W-1:0] count;
    logic [1:0] select;
  } quad_t;

  // Pick the larger of four counts, ties to the lowest position
  function automatic quad_t quad_pick(
    input logic [COUNT_W-1:0] count0,
    input logic [COUNT_W-1:0] count1,
    input logic [COUNT_W-1:0] count2,
    input logic [COUNT_W-1:0] count3
  );
    logic low_right;
    logic high_right;
    logic take_high;
    logic [COUNT_W-1:0] low;
    logic [COUNT_W-1:0] high;
    low_right = count1 > count0;
    low = low_right ? count1 : count0;
    high_right = count3 > count2;
    high = high_right ? count3 : count2;
    take_high = high > low;
    quad_pick.count = take_high ? high : low;
    quad_pick.select = take_high ? {1'b1, high_right} : {1'b0, low_right};
  endfunction

  logic [COUNT_W-1:0] stage1_count [GROUPS1];
  logic [GROUPS1-1:0] stage1_index;
  logic [COUNT_W-1:0] stage2_count [GROUPS2];
  logic [2:0] stage2_index [GROUPS2];
  logic [COUNT_W-1:0] stage3_count [GROUPS3];
  logic [4:0] stage3_index [GROUPS3];
  logic [COUNT_W-1:0] final_count;

  logic [GROUPS1-1:0] stage1_right;
  quad_t [GROUPS2-1:0] stage2_pick;
  quad_t [GROUPS3-1:0] stage3_pick;
  quad_t final_pick;

  // Reduce 128 counts to 64
  // Give the first stage one compare level only, because the stream mask sits in front of it.
  always_comb begin
    for (int group = 0; group < GROUPS1; group++) begin
      stage1_right[group] = count[2 * group + 1] > count[2 * group];
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS1; group++) begin
      if (rst) begin
        stage1_count[group] <= '0;
      end else begin
        stage1_count[group] <= stage1_right[group] ? count[2 * group + 1] : count[2 * group];
      end
      stage1_index[group] <= stage1_right[group];
    end
  end

  // Reduce 64 to 16
  always_comb begin
    for (int group = 0; group < GROUPS2; group++) begin
      stage2_pick[group] = quad_pick(stage1_count[4 * group], stage1_count[4 * group + 1], stage1_count[4 * group + 2], stage1_count[4 * group + 3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS2; group++) begin
      if (rst) begin
        stage2_count[group] <= '0;
      end else begin
        stage2_count[group] <= stage2_pick[group].count;
      end
      stage2_index[group] <= {stage2_pick[group].select, stage1_index[4 * group + int'(stage2_pick[group].select)]};
    end
  end

  // Reduce 16 to 4
  always_comb begin
    for (int group = 0; group < GROUPS3; group++) begin
      stage3_pick[group] = quad_pick(stage2_count[4 * group], stage2_count[4 * group + 1], stage2_count[4 * group + 2], stage2_count[4 * group + 3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS3; group++) begin
      if (rst) begin
        stage3_count[group] <= '0;
      end else begin
        stage3_count[group] <= stage3_pick[group].count;
      end
      stage3_index[group] <= {stage3_pick[group].select, stage2_index[4 * group + int'(stage3_pick[group].select)]};
    end
  end

  // Reduce 4 to 1
  assign final_pick = quad_pick(stage3_count[0], stage3_count[1], stage3_count[2], stage3_count[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      final_count <= '0;
    end else begin
      final_count <= final_pick.count;
    end
    pick_treelet <= {final_pick.select, stage3_index[int'(final_pick.select)]};
  end

  assign pick_valid = final_count != '0;

endmodule
