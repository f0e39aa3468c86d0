// Bowsaw-RTU testbench probes

`timescale 1ns / 1ps

// Signals of one lane that the probes read
module rtu_tb_lane_taps
  import rtu_pkg::*;
(
  input  logic                 rst,
  input  logic [BOX_UNITS-1:0] stat_busy,
  input  logic                 request_valid,
  input  logic                 grant_valid,
  input  logic [SLOT_COUNT_W-1:0] grant_count,
  input  logic                 ray_valid,
  input  logic [2:0]           phase_entry,
  input  logic [SLOTS-1:0]     eligible,
  input  logic [SLOTS-1:0]     occupied,
  input  logic [SLOTS-1:0]     in_flight,
  input  logic                 retire_valid,
  input  logic                 retire_commit
);
endmodule

// The top-level testbench with probes inside the design. The bench itself reaches only the ports;
// this wrapper fills the probe variables of rtu_tb_pkg once per core clock cycle.
module rtu_tb_probed;

  import rtu_pkg::*;
  import rtu_tb_pkg::*;

  // A unit's busy output follows its issue slot by this many cycles: issue, slot read, unit load,
  // the unit's first child, and the lane's activity register
  localparam int BUSY_DELAY = 5;
  localparam int SETTLE = 64;
  localparam int ARMED_AFTER = 16;

  rtu_tb tb ();

  rtu_tb_lane_taps u_taps0 (
    .rst(tb.dut.u_lane0.u_slots.rst),
    .stat_busy(tb.dut.u_lane0.stat_busy),
    .request_valid(tb.dut.u_lane0.request_valid),
    .grant_valid(tb.dut.u_lane0.grant_valid),
    .grant_count(tb.dut.u_lane0.grant_count),
    .ray_valid(tb.dut.u_lane0.ray_valid),
    .phase_entry(tb.dut.u_lane0.u_slots.phase_entry),
    .eligible(tb.dut.u_lane0.u_slots.eligible),
    .occupied(tb.dut.u_lane0.u_slots.occupied),
    .in_flight(tb.dut.u_lane0.u_slots.in_flight),
    .retire_valid(tb.dut.u_lane0.u_slots.retire_valid),
    .retire_commit(tb.dut.u_lane0.u_slots.retire_commit)
  );

  rtu_tb_lane_taps u_taps1 (
    .rst(tb.dut.u_lane1.u_slots.rst),
    .stat_busy(tb.dut.u_lane1.stat_busy),
    .request_valid(tb.dut.u_lane1.request_valid),
    .grant_valid(tb.dut.u_lane1.grant_valid),
    .grant_count(tb.dut.u_lane1.grant_count),
    .ray_valid(tb.dut.u_lane1.ray_valid),
    .phase_entry(tb.dut.u_lane1.u_slots.phase_entry),
    .eligible(tb.dut.u_lane1.u_slots.eligible),
    .occupied(tb.dut.u_lane1.u_slots.occupied),
    .in_flight(tb.dut.u_lane1.u_slots.in_flight),
    .retire_valid(tb.dut.u_lane1.u_slots.retire_valid),
    .retire_commit(tb.dut.u_lane1.u_slots.retire_commit)
  );

  rtu_tb_lane_taps u_taps2 (
    .rst(tb.dut.u_lane2.u_slots.rst),
    .stat_busy(tb.dut.u_lane2.stat_busy),
    .request_valid(tb.dut.u_lane2.request_valid),
    .grant_valid(tb.dut.u_lane2.grant_valid),
    .grant_count(tb.dut.u_lane2.grant_count),
    .ray_valid(tb.dut.u_lane2.ray_valid),
    .phase_entry(tb.dut.u_lane2.u_slots.phase_entry),
    .eligible(tb.dut.u_lane2.u_slots.eligible),
    .occupied(tb.dut.u_lane2.u_slots.occupied),
    .in_flight(tb.dut.u_lane2.u_slots.in_flight),
    .retire_valid(tb.dut.u_lane2.u_slots.retire_valid),
    .retire_commit(tb.dut.u_lane2.u_slots.retire_commit)
  );

  rtu_tb_lane_taps u_taps3 (
    .rst(tb.dut.u_lane3.u_slots.rst),
    .stat_busy(tb.dut.u_lane3.stat_busy),
    .request_valid(tb.dut.u_lane3.request_valid),
    .grant_valid(tb.dut.u_lane3.grant_valid),
    .grant_count(tb.dut.u_lane3.grant_count),
    .ray_valid(tb.dut.u_lane3.ray_valid),
    .phase_entry(tb.dut.u_lane3.u_slots.phase_entry),
    .eligible(tb.dut.u_lane3.u_slots.eligible),
    .occupied(tb.dut.u_lane3.u_slots.occupied),
    .in_flight(tb.dut.u_lane3.u_slots.in_flight),
    .retire_valid(tb.dut.u_lane3.u_slots.retire_valid),
    .retire_commit(tb.dut.u_lane3.u_slots.retire_commit)
  );

  // Queue appends and grants at the queue partition's ports
  logic [LANES:0] append_taken;
  logic [TREELET_W-1:0] append_treelet [LANES+1];
  logic [LANES-1:0] grant_seen;
  logic [TREELET_W-1:0] grant_treelet [LANES];
  logic [SLOT_COUNT_W-1:0] grant_count [LANES];

  assign append_taken[0] = tb.dut.u_queue.append0_valid & tb.dut.u_queue.append0_ready;
  assign append_taken[1] = tb.dut.u_queue.append1_valid & tb.dut.u_queue.append1_ready;
  assign append_taken[2] = tb.dut.u_queue.append2_valid & tb.dut.u_queue.append2_ready;
  assign append_taken[3] = tb.dut.u_queue.append3_valid & tb.dut.u_queue.append3_ready;
  assign append_taken[4] = tb.dut.u_queue.launch_valid & tb.dut.u_queue.launch_ready;
  assign append_treelet[0] = tb.dut.u_queue.append0_data.treelet;
  assign append_treelet[1] = tb.dut.u_queue.append1_data.treelet;
  assign append_treelet[2] = tb.dut.u_queue.append2_data.treelet;
  assign append_treelet[3] = tb.dut.u_queue.append3_data.treelet;
  assign append_treelet[4] = '0;
  assign grant_seen = {tb.dut.u_queue.grant3_valid, tb.dut.u_queue.grant2_valid, tb.dut.u_queue.grant1_valid,
                       tb.dut.u_queue.grant0_valid};
  assign grant_treelet = '{tb.dut.u_queue.grant0_treelet, tb.dut.u_queue.grant1_treelet, tb.dut.u_queue.grant2_treelet,
                           tb.dut.u_queue.grant3_treelet};
  assign grant_count = '{tb.dut.u_queue.grant0_count, tb.dut.u_queue.grant1_count, tb.dut.u_queue.grant2_count,
                         tb.dut.u_queue.grant3_count};

  // queue model: appends accepted per treelet, with the cycle of each recent one, and rays granted
  int accepted [TREELETS];
  int granted [TREELETS];
  longint accept_cycle [TREELETS][RAYS];
  bit lane_granted [LANES];
  bit lane_deep [LANES];

  // lane state for the idle causes
  bit request_open [LANES];
  int rays_expected [LANES];
  int last_cause [LANES][BOX_UNITS];
  int cause_delay [LANES][BOX_UNITS][BUSY_DELAY];
  int armed [LANES];

  // running totals
  int unsigned steps_total [LANES];
  int unsigned busy_total [LANES];
  int unsigned idle_total [CAUSES];
  int unsigned replays_total [LANES];
  bit committed [LANES];
  int unsigned misaligned_total;

  initial begin
    probe_attached = 1;
    foreach (accepted[t]) begin
      accepted[t] = 0;
      granted[t] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_granted[lane] = 0;
      lane_deep[lane] = 0;
      request_open[lane] = 0;
      rays_expected[lane] = 0;
      armed[lane] = 0;
      steps_total[lane] = 0;
      busy_total[lane] = 0;
      replays_total[lane] = 0;
      committed[lane] = 0;
      for (int u = 0; u < BOX_UNITS; u++) begin
        last_cause[lane][u] = CAUSE_ISSUED;
        for (int d = 0; d < BUSY_DELAY; d++) begin
          cause_delay[lane][u][d] = CAUSE_ISSUED;
        end
      end
    end
    foreach (idle_total[c]) begin
      idle_total[c] = 0;
    end
    misaligned_total = 0;
  end

  // Count the rays that a treelet's appends had brought at least `age` cycles ago, less its grants
  function automatic int settled(int treelet, int age);
    int recent;
    recent = 0;
    for (int back = 1; back <= accepted[treelet] && back < RAYS; back++) begin
      if (accept_cycle[treelet][(accepted[treelet] - back) % RAYS] <= cycle - age) begin
        break;
      end
      recent++;
    end
    return accepted[treelet] - recent - granted[treelet];
  endfunction

  // Classify an issue slot in which the unit took no ray
  function automatic int idle_cause(int lane, logic [SLOTS-1:0] occupied, logic [SLOTS-1:0] in_flight);
    if (occupied == '0) begin
      if (rays_expected[lane] > 0) begin
        return CAUSE_DISPATCH_WAIT;
      end
      return request_open[lane] ? CAUSE_GRANT_WAIT : CAUSE_NO_REQUEST;
    end
    if ((occupied & ~in_flight) != '0) begin
      return CAUSE_LOAD_WAIT;
    end
    return CAUSE_ALL_STEPPING;
  endfunction

  always @(posedge tb.clk) begin
    bit rst [LANES];
    bit commit [LANES];
    logic [BOX_UNITS-1:0] busy [LANES];
    bit request [LANES];
    bit grant [LANES];
    int count [LANES];
    bit ray [LANES];
    logic [2:0] phase [LANES];
    logic [SLOTS-1:0] eligible [LANES];
    logic [SLOTS-1:0] occupied [LANES];
    logic [SLOTS-1:0] in_flight [LANES];
    bit replay [LANES];
    int lower;
    int upper;
    int treelet;
    int cause;
    bit deep;

    if (probe_first_cycle < 0) begin
      probe_first_cycle = cycle;
    end

    // Read every lane's taps
    rst = '{u_taps0.rst, u_taps1.rst, u_taps2.rst, u_taps3.rst};
    commit = '{u_taps0.retire_valid & u_taps0.retire_commit, u_taps1.retire_valid & u_taps1.retire_commit,
              u_taps2.retire_valid & u_taps2.retire_commit, u_taps3.retire_valid & u_taps3.retire_commit};
    busy = '{u_taps0.stat_busy, u_taps1.stat_busy, u_taps2.stat_busy, u_taps3.stat_busy};
    request = '{u_taps0.request_valid, u_taps1.request_valid, u_taps2.request_valid, u_taps3.request_valid};
    grant = '{u_taps0.grant_valid, u_taps1.grant_valid, u_taps2.grant_valid, u_taps3.grant_valid};
    count = '{int'(u_taps0.grant_count), int'(u_taps1.grant_count), int'(u_taps2.grant_count), int'(u_taps3.grant_count)};
    ray = '{u_taps0.ray_valid, u_taps1.ray_valid, u_taps2.ray_valid, u_taps3.ray_valid};
    phase = '{u_taps0.phase_entry, u_taps1.phase_entry, u_taps2.phase_entry, u_taps3.phase_entry};
    eligible = '{u_taps0.eligible, u_taps1.eligible, u_taps2.eligible, u_taps3.eligible};
    occupied = '{u_taps0.occupied, u_taps1.occupied, u_taps2.occupied, u_taps3.occupied};
    in_flight = '{u_taps0.in_flight, u_taps1.in_flight, u_taps2.in_flight, u_taps3.in_flight};
    replay = '{u_taps0.retire_valid & ~u_taps0.retire_commit, u_taps1.retire_valid & ~u_taps1.retire_commit,
               u_taps2.retire_valid & ~u_taps2.retire_commit, u_taps3.retire_valid & ~u_taps3.retire_commit};

    // Queue model, cleared with the core reset
    if (!tb.rst_n) begin
      foreach (accepted[t]) begin
        accepted[t] = 0;
        granted[t] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_granted[lane] = 0;
        lane_deep[lane] = 0;
      end
    end
    for (int source = 0; source <= LANES; source++) begin
      if (append_taken[source]) begin
        treelet = int'(append_treelet[source]);
        accept_cycle[treelet][accepted[treelet] % RAYS] = cycle;
        accepted[treelet]++;
      end
    end

    // A grant counts for the window when the queue surely held 64 rays: appends that are at
    // least SETTLE cycles old, less earlier grants
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant_seen[lane]) begin
        treelet = int'(grant_treelet[lane]);
        lower = settled(treelet, SETTLE);
        upper = accepted[treelet] - granted[treelet];
        lane_granted[lane] = 1;
        lane_deep[lane] = lower >= DEEP_QUEUE;
        probe_grants++;
        probe_deep_grants += (lower >= DEEP_QUEUE) ? 1 : 0;
        probe_unsure_grants += (lower < DEEP_QUEUE && upper >= DEEP_QUEUE) ? 1 : 0;
        probe_grant_hist[(upper < 16) ? 0 : (upper < 32) ? 1 : (upper < 64) ? 2 : 3]++;
        granted[treelet] += int'(grant_count[lane]);
      end
    end
    deep = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      deep = deep && lane_granted[lane] && lane_deep[lane];
    end
    probe_deep.push_back(deep);

    // Lanes: requests, grants and rays at the lane ports, issue slots and busy units
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst[lane]) begin
        request_open[lane] = 0;
        rays_expected[lane] = 0;
        armed[lane] = 0;
      end else if (armed[lane] < ARMED_AFTER) begin
        armed[lane]++;
      end
      if (request[lane]) begin
        request_open[lane] = 1;
      end
      if (grant[lane]) begin
        request_open[lane] = 0;
        rays_expected[lane] += count[lane];
      end
      if (ray[lane] && rays_expected[lane] > 0) begin
        rays_expected[lane]--;
      end

      for (int u = 0; u < BOX_UNITS; u++) begin
        if (phase[lane][2] && int'(phase[lane][1:0]) == u) begin
          last_cause[lane][u] = (eligible[lane] != '0) ? CAUSE_ISSUED : idle_cause(lane, occupied[lane], in_flight[lane]);
        end
        cause = cause_delay[lane][u][BUSY_DELAY-1];
        for (int d = BUSY_DELAY - 1; d > 0; d--) begin
          cause_delay[lane][u][d] = cause_delay[lane][u][d-1];
        end
        cause_delay[lane][u][0] = last_cause[lane][u];
        if (!busy[lane][u]) begin
          idle_total[cause]++;
        end
        if (armed[lane] >= ARMED_AFTER && busy[lane][u] != (cause == CAUSE_ISSUED)) begin
          misaligned_total++;
        end
      end

      // Count each committed step a cycle late, as the lane registers its activity
      steps_total[lane] += committed[lane] ? 1 : 0;
      committed[lane] = commit[lane] && !rst[lane];
      busy_total[lane] += $countones(busy[lane]);
      replays_total[lane] += replay[lane] ? 1 : 0;
      probe_steps[lane].push_back(steps_total[lane]);
      probe_busy[lane].push_back(busy_total[lane]);
      probe_replays[lane].push_back(replays_total[lane]);
    end
    for (int cause_index = 0; cause_index < CAUSES; cause_index++) begin
      probe_idle.push_back(idle_total[cause_index]);
    end
    probe_misaligned.push_back(misaligned_total);
  end

endmodule
