// Lane slot state and step scheduler

module rtu_lane_slots
  import rtu_pkg::*;
#(
  parameter int UNITS = BOX_UNITS
) (
  input  logic                clk,
  input  logic                rst,

  // ray arrival
  input  logic                arrival,
  input  logic                arrival_half,
  input  logic [NODE_W-1:0]   arrival_node,
  output logic [5:0]          arrival_slot,
  output logic                lane_full,

  // halves
  input  logic [1:0]          half_loaded,
  input  logic [1:0]          half_loaded_next,
  input  logic [1:0]          half_error,
  output logic [1:0]          half_occupied,

  // step issue, one cycle after the pick
  output logic                issue_valid,
  output logic [1:0]          issue_unit,
  output logic [5:0]          issue_slot,
  output logic [NODE_W-1:0]   issue_node,
  output logic                issue_half,
  output logic                issue_error,

  // retire lookup and commit
  input  logic [5:0]          lookup_slot,
  output logic                lookup_fresh,
  input  logic                retire_valid,
  input  logic                retire_commit,
  input  logic                retire_final,
  input  logic [5:0]          retire_slot,
  input  logic [NODE_W-1:0]   retire_node
);

  // per-slot state
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] in_flight;
  logic [SLOTS-1:0] fresh;
  logic [SLOTS-1:0] slot_half;
  logic [NODE_W-1:0] slot_node [SLOTS];

  // Lowest set bit of eight
  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // Lowest set bit of sixty-four, as eight groups of eight
  function automatic logic [5:0] lowest64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [7:0][2:0] group_index;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_index[g] = lowest8(bits[8*g +: 8]);
    end
    group = lowest8(group_any);
    return {group, group_index[group]};
  endfunction

  // Give an arriving ray the lowest free slot
  assign arrival_slot = lowest64(~occupied);
  assign lane_full = &occupied;

  // Map the four issue phases onto the units, spread out when there are fewer than four
  function automatic logic [2:0] phase_unit(input int phase);
    for (int u = 0; u < UNITS; u++) begin
      if ((u * 4) / UNITS == phase) begin
        return {1'b1, 2'(u)};
      end
    end
    return 3'b000;
  endfunction

  logic [1:0] phase;
  logic [2:0] phase_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_comb begin
    phase_entry = '0;
    for (int p = 0; p < 4; p++) begin
      if (phase == 2'(p)) begin
        phase_entry = phase_unit(p);
      end
    end
  end

  // Pick a ready ray round-robin from the slot after the last one issued
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] upper;
  logic [SLOTS-1:0] upper_eligible;
  logic [5:0] pointer;
  logic [5:0] pick;
  logic issue;

  // Copy each slot's half-loaded flag beside the slot
  // The pick starts from these registers, not from the two flags, whose wires reach all 64 slots.
  logic [SLOTS-1:0] slot_loaded;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (arrival && arrival_slot == 6'(i)) begin
        slot_loaded[i] <= half_loaded_next[arrival_half];
      end else begin
        slot_loaded[i] <= half_loaded_next[slot_half[i]];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      eligible[i] = occupied[i] & ~in_flight[i] & slot_loaded[i];
      upper[i] = 6'(i) >= pointer;
    end
  end

  assign upper_eligible = eligible & upper;
  assign pick = (upper_eligible != '0) ? lowest64(upper_eligible) : lowest64(eligible);
  assign issue = phase_entry[2] & (eligible != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      if (issue) begin
        pointer <= pick + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_unit <= phase_entry[1:0];
    issue_slot <= pick;
    issue_node <= slot_node[pick];
    issue_half <= slot_half[pick];
    issue_error <= half_error[slot_half[pick]];
  end

  // Update the slots on arrival, issue and retire
  // Arrivals take free slots, issue takes idle ones and retire in-flight ones, so the three never meet on one slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      in_flight <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (arrival && arrival_slot == 6'(i)) begin
          occupied[i] <= 1'b1;
          in_flight[i] <= 1'b0;
        end
        if (issue && pick == 6'(i)) begin
          in_flight[i] <= 1'b1;
        end
        if (retire_valid && retire_slot == 6'(i)) begin
          in_flight[i] <= 1'b0;
          if (retire_commit && retire_final) begin
            occupied[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (arrival && arrival_slot == 6'(i)) begin
        slot_half[i] <= arrival_half;
        slot_node[i] <= arrival_node;
        fresh[i] <= 1'b1;
      end
      if (retire_valid && retire_commit && !retire_final && retire_slot == 6'(i)) begin
        slot_node[i] <= retire_node;
        fresh[i] <= 1'b0;
      end
    end
  end

  assign lookup_fresh = fresh[lookup_slot];

  assign half_occupied[0] = |(occupied & ~slot_half);
  assign half_occupied[1] = |(occupied & slot_half);

  // Slot rules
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
      if (arrival) begin
        assert (!lane_full);
      end
      if (retire_valid) begin
        assert (occupied[retire_slot] && in_flight[retire_slot]);
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (occupied[i]) begin
          assert (slot_loaded[i] == half_loaded[slot_half[i]]);
        end
      end
    end
  end

endmodule
