// Lane activity counters

module rtu_top_activity
  import rtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // lane activity, registered in the lanes
  input  logic [LANES-1:0]      lane_step,
  input  logic [BOX_UNITS-1:0]  lane_busy [LANES],

  // snapshot for the register block
  input  logic                  snapshot,
  output logic [31:0]           snapshot_cycles,
  output logic [31:0]           snapshot_steps [LANES],
  output logic [31:0]           snapshot_busy [LANES]
);

  localparam int BUSY_W = $clog2(BOX_UNITS + 1);

  logic [LANES-1:0] step_seen;
  logic [BOX_UNITS-1:0] busy_seen [LANES];
  logic [BUSY_W-1:0] busy_units [LANES];
  logic [31:0] cycles;
  logic [31:0] steps [LANES];
  logic [31:0] busy [LANES];

  // Register the lane outputs next to the lane pins
  // The lanes are far from the register block, so the counters start from these flops. They need
  // no reset, because the lanes hold both outputs low through their own reset.
  always_ff @(posedge clk) begin
    step_seen <= lane_step;
    busy_seen <= lane_busy;
  end

  // Count busy units of each lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      busy_units[l] = '0;
      for (int u = 0; u < BOX_UNITS; u++) begin
        busy_units[l] = busy_units[l] + BUSY_W'(busy_seen[l][u]);
      end
    end
  end

  // Count cycles, steps and busy unit-cycles, wrapping at 2^32
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= '0;
      for (int l = 0; l < LANES; l++) begin
        steps[l] <= '0;
        busy[l] <= '0;
      end
    end else begin
      cycles <= cycles + 32'd1;
      for (int l = 0; l < LANES; l++) begin
        steps[l] <= steps[l] + 32'(step_seen[l]);
        busy[l] <= busy[l] + 32'(busy_units[l]);
      end
    end
  end

  // Take every count in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_cycles <= '0;
      for (int l = 0; l < LANES; l++) begin
        snapshot_steps[l] <= '0;
        snapshot_busy[l] <= '0;
      end
    end else if (snapshot) begin
      snapshot_cycles <= cycles;
      snapshot_steps <= steps;
      snapshot_busy <= busy;
    end
  end

endmodule
