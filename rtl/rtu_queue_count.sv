// Per-treelet ray counts and stream masks

module rtu_queue_count
  import rtu_pkg::*;
#(
  parameter int COUNT_W = 10
) (
  input  logic                 clk,
  input  logic                 rst,

  // append path decision
  input  logic                 increment_valid,
  input  logic [TREELET_W-1:0] increment_treelet,
  output logic                 increment_empty,

  // grant read and update
  input  logic [TREELETS-1:0]  grant_read_select,
  output logic [COUNT_W-1:0]   grant_read_count,
  output logic                 grant_read_busy,
  input  logic                 grant_write_valid,
  input  logic [TREELET_W-1:0] grant_write_treelet,
  input  logic [COUNT_W-1:0]   grant_write_count,

  // end of a pop stream
  input  logic                 release_valid,
  input  logic [TREELET_W-1:0] release_treelet,

  // counts as seen by the pick, zero while a stream runs
  output logic [COUNT_W-1:0]   pick_count [TREELETS]
);

  logic [COUNT_W-1:0] count [TREELETS];
  logic [TREELETS-1:0] busy;
  logic [TREELETS-1:0] empty;

  // Read the appended treelet
  always_comb begin
    for (int treelet = 0; treelet < TREELETS; treelet++) begin
      empty[treelet] = count[treelet] == '0;
    end
  end

  assign increment_empty = empty[increment_treelet];

  // Read the picked treelet
  // Use a one-hot select, because a binary select would need a deep buffer tree on this path.
  always_comb begin
    grant_read_count = '0;
    for (int treelet = 0; treelet < TREELETS; treelet++) begin
      grant_read_count = grant_read_count | (count[treelet] & {COUNT_W{grant_read_select[treelet]}});
    end
  end

  assign grant_read_busy = (busy & grant_read_select) != '0;

  // Update counts
  // A grant of the same cycle wins, since it already includes the append. Each count has its own
  // incrementer, because a shared one behind a 128-way read does not fit the cycle.
  always_ff @(posedge clk) begin
    for (int treelet = 0; treelet < TREELETS; treelet++) begin
      if (rst) begin
        count[treelet] <= '0;
      end else if (grant_write_valid & (grant_write_treelet == TREELET_W'(treelet))) begin
        count[treelet] <= grant_write_count;
      end else if (increment_valid & (increment_treelet == TREELET_W'(treelet))) begin
        count[treelet] <= count[treelet] + 1'b1;
      end
    end
  end

  // Mask a granted treelet until its stream has ended
  always_ff @(posedge clk) begin
    for (int treelet = 0; treelet < TREELETS; treelet++) begin
      if (rst) begin
        busy[treelet] <= 1'b0;
      end else if (grant_write_valid & (grant_write_treelet == TREELET_W'(treelet))) begin
        busy[treelet] <= 1'b1;
      end else if (release_valid & (release_treelet == TREELET_W'(treelet))) begin
        busy[treelet] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int treelet = 0; treelet < TREELETS; treelet++) begin
      pick_count[treelet] = busy[treelet] ? '0 : count[treelet];
    end
  end

endmodule
