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

  localparam int GROUPS1 = TREELETS / 4;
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
  logic [1:0] stage1_index [GROUPS1];
  logic [COUNT_W-1:0] stage2_count [GROUPS2];
  logic [3:0] stage2_index [GROUPS2];
  logic [COUNT_W-1:0] stage3_count [GROUPS3];
  logic [5:0] stage3_index [GROUPS3];
  logic [COUNT_W-1:0] final_count;

  quad_t stage1_pick [GROUPS1];
  quad_t stage2_pick [GROUPS2];
  quad_t stage3_pick [GROUPS3];
  logic final_right;

  // Reduce 128 counts to 32
  always_comb begin
    for (int group = 0; group < GROUPS1; group++) begin
      stage1_pick[group] = quad_pick(count[4 * group], count[4 * group + 1], count[4 * group + 2], count[4 * group + 3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS1; group++) begin
      if (rst) begin
        stage1_count[group] <= '0;
      end else begin
        stage1_count[group] <= stage1_pick[group].count;
      end
      stage1_index[group] <= stage1_pick[group].select;
    end
  end

  // Reduce 32 to 8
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

  // Reduce 8 to 2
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

  // Pick between the last two
  assign final_right = stage3_count[1] > stage3_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      final_count <= '0;
    end else begin
      final_count <= final_right ? stage3_count[1] : stage3_count[0];
    end
    pick_treelet <= final_right ? {1'b1, stage3_index[1]} : {1'b0, stage3_index[0]};
  end

  assign pick_valid = final_count != '0;

endmodule
