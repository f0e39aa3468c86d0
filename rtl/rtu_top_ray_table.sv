// Per-ray flags and outstanding-leaf counts

module rtu_top_ray_table
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // allocation and freeing, and the lowest free ID
  input  logic                alloc_valid,
  input  logic [RAY_ID_W-1:0] alloc_ray,
  input  logic                free_valid,
  input  logic [RAY_ID_W-1:0] free_ray,
  output logic                free_found,
  output logic [RAY_ID_W-1:0] free_lowest,

  // done reports and the lowest ray ready to finish
  input  logic                done_valid,
  output logic                done_ready,
  input  logic [RAY_ID_W-1:0] done_ray,
  input  logic                done_error,
  input  logic                finish_hold_off,
  output logic                finish_found,
  output logic [RAY_ID_W-1:0] finish_ray,
  input  logic [RAY_ID_W-1:0] error_ray,
  output logic                error_failed,

  // hit-since-dispatch: one write a bank a cycle (set by a hit update, cleared by a dispatch read)
  input  logic [1:0]          hit_since_write,
  input  logic [7:0]          hit_since_address [2],
  input  logic [1:0]          hit_since_value,
  input  logic [7:0]          hit_since_read_address [2],
  output logic [1:0]          hit_since_read,

  // outstanding-leaf counts: a lookup for the leaf check, and one change a bank a cycle, a
  // counted leaf before a queued release
  input  logic [RAY_ID_W-1:0] count_ray,
  input  logic [RAY_ID_W-1:0] count_ray_next,
  output logic                count_full,
  output logic                count_limit,
  output logic [1:0]          lowered,
  output logic [7:0]          lowered_address [2],
  input  logic                count_up,
  input  logic [RAY_ID_W-1:0] count_up_ray,
  input  logic [1:0]          release_valid,
  output logic [1:0]          release_ready,
  input  logic [7:0]          release_address [2],
  input  logic                response_valid,
  input  logic [RAY_ID_W-1:0] response_ray
);

  // Ray state, two bits a ray: free, in flight, done, done with an error
  localparam logic [1:0] RAY_FREE = 2'b00;
  localparam logic [1:0] RAY_FLYING = 2'b01;
  localparam logic [1:0] RAY_DONE = 2'b11;
  localparam logic [1:0] RAY_FAILED = 2'b10;

  logic [1:0] state [RAYS];
  logic [RAYS-1:0] hit_since;
  logic [2:0] count [RAYS];
  logic [RAYS-1:0] free;
  logic [RAYS-1:0] ready_to_finish;
  logic [RAYS-1:0] failed;

  logic alloc_held;
  logic [RAY_ID_W-1:0] alloc_held_ray;
  logic alloc_taken;
  logic [RAY_ID_W-1:0] alloc_taken_ray;
  logic state_write;
  logic [RAY_ID_W-1:0] state_ray;
  logic [1:0] state_value;

  logic [RAYS-1:0] full;
  logic pending_valid;
  logic [RAY_ID_W-1:0] pending_ray;
  logic [1:0] flag_write;
  logic [7:0] flag_address [2];
  logic [1:0] flag_value;
  logic [1:0] choose_up;
  logic [1:0] change_valid;
  logic [1:0] change_up;
  logic [7:0] change_address [2];
  logic [7:0] applied_address [2];
  logic [1:0] queued [2];
  logic [7:0] queued_address [2][2];
  logic [1:0] queue_push;
  logic [1:0] queue_pop;

  // Share one state write a cycle: frees first, then allocations, then done reports
  // An allocation is written a cycle after the launch takes it, from a register, and one that
  // meets a free waits another cycle. Launches come at least eight cycles apart, so the search has
  // settled before the next one reads it.
  assign state_write = free_valid | alloc_held | alloc_taken | done_valid;
  assign done_ready = ~free_valid & ~alloc_held & ~alloc_taken;

  always_comb begin
    if (free_valid) begin
      state_ray = free_ray;
      state_value = RAY_FREE;
    end else if (alloc_held) begin
      state_ray = alloc_held_ray;
      state_value = RAY_FLYING;
    end else if (alloc_taken) begin
      state_ray = alloc_taken_ray;
      state_value = RAY_FLYING;
    end else begin
      state_ray = done_ray;
      state_value = done_error ? RAY_FAILED : RAY_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_taken <= 1'b0;
      alloc_held <= 1'b0;
    end else begin
      alloc_taken <= alloc_valid;
      alloc_held <= (alloc_taken | alloc_held) & free_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_taken_ray <= alloc_ray;
    if (alloc_taken) begin
      alloc_held_ray <= alloc_taken_ray;
    end
  end

  // Predecoded select lines, three ID bits a group
  // Reset drives every line of the state and flag ports high with a zero value, so that their
  // per-ray logic needs no reset term of its own.
  function automatic logic [7:0] one_hot(input logic [2:0] value);
    one_hot = 8'd1 << value;
  endfunction

  logic [7:0] state_line [3];
  logic [7:0] flag_line [2][3];
  logic [7:0] change_line [2][3];
  logic [1:0] state_next;
  logic [1:0] flag_next;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      state_line[k] = rst ? 8'hFF : one_hot(state_ray[3*k +: 3]);
    end
    state_line[0] = state_line[0] & {8{state_write | rst}};
    state_next = rst ? RAY_FREE : state_value;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 3; k++) begin
        flag_line[b][k] = rst ? 8'hFF : one_hot(3'(flag_address[b] >> (3*k)));
      end
      flag_line[b][2][7:4] = '0;
      flag_line[b][0] = flag_line[b][0] & {8{flag_write[b] | rst}};
      flag_next[b] = flag_value[b] & ~rst;
    end
  end

  // Update each ray
  for (genvar i = 0; i < RAYS; i++) begin : g_ray
    localparam int B = i % 2;
    localparam int A = i / 2;
    logic state_select;
    logic flag_select;
    logic change_select;
    logic [2:0] count_next;

    assign state_select = state_line[0][i % 8] & state_line[1][(i / 8) % 8] & state_line[2][i / 64];
    assign flag_select = flag_line[B][0][A % 8] & flag_line[B][1][(A / 8) % 8] & flag_line[B][2][A / 64];
    assign change_select = change_line[B][0][A % 8] & change_line[B][1][(A / 8) % 8] & change_line[B][2][A / 64];

    always_ff @(posedge clk) begin
      if (state_select) begin
        state[i] <= state_next;
      end
      if (flag_select) begin
        hit_since[i] <= flag_next[B];
      end
    end

    // Count a leaf up or a release down
    // Reset masks the next value instead of taking a branch of its own, which maps to fewer gates.
    always_comb begin
      count_next = count[i];
      if (change_select) begin
        count_next = change_up[B] ? count[i] + 3'd1 : count[i] - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      count[i] <= count_next & {3{~rst}};
    end

    assign free[i] = state[i] == RAY_FREE;
    assign ready_to_finish[i] = state[i][1] & (count[i] == 3'd0);
    assign failed[i] = ~state[i][0];
    assign full[i] = count[i] == 3'd7;
  end

  // Look up the count for the leaf check
  // Each group of 64 rays keeps its own copy of the low ID bits, loaded only when the next ray is
  // one of its own, so that the lookup's select wires stay inside the group and synthesis cannot
  // merge the copies. The high ID bits then choose among the eight groups. A counted leaf reaches
  // the count two cycles later, through the select lines of its bank, so the lookup sees the ray
  // as full while its increment is still on the way.
  localparam int GROUPS = 8;
  localparam int GROUP_W = RAY_ID_W - 3;

  logic [GROUP_W-1:0] group_ray [GROUPS];
  logic [GROUPS-1:0] group_full;

  for (genvar g = 0; g < GROUPS; g++) begin : g_lookup
    always_ff @(posedge clk) begin
      if (count_ray_next[RAY_ID_W-1 -: 3] == 3'(g)) begin
        group_ray[g] <= count_ray_next[GROUP_W-1:0];
      end
    end

    assign group_full[g] = full[{3'(g), group_ray[g]}];
  end

  assign count_limit = group_full[count_ray[RAY_ID_W-1 -: 3]];
  assign count_full = count_limit | (pending_valid & (pending_ray == count_ray));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= count_up;
    end
  end

  always_ff @(posedge clk) begin
    pending_ray <= count_up_ray;
  end

  // Arm the checks at the first reset, because every register holds an arbitrary value before it
  // The flag feeds only the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Queue the releases of each bank, two deep, and choose one change a bank whenever no counted leaf takes the port
  // A queued release only delays the count's fall, which is safe. A full queue refuses the next
  // release and stops the leaf path from counting leaves of its bank, so that it drains. The
  // chosen change is decoded into registered select lines and applied in the next cycle.
  for (genvar b = 0; b < 2; b++) begin : g_change
    assign choose_up[b] = count_up & (count_up_ray[0] == 1'(b));
    assign release_ready[b] = ~queued[b][1];
    assign queue_push[b] = release_valid[b] & release_ready[b];
    assign queue_pop[b] = queued[b][0] & ~choose_up[b];
    assign change_address[b] = choose_up[b] ? count_up_ray[RAY_ID_W-1:1] : queued_address[b][0];

    always_ff @(posedge clk) begin
      if (rst) begin
        change_valid[b] <= 1'b0;
      end else begin
        change_valid[b] <= choose_up[b] | queue_pop[b];
      end
    end

    always_ff @(posedge clk) begin
      change_up[b] <= choose_up[b];
      applied_address[b] <= change_address[b];
      for (int k = 0; k < 3; k++) begin
        change_line[b][k] <= one_hot(3'(change_address[b] >> (3*k)));
      end
      change_line[b][0] <= one_hot(change_address[b][2:0]) & {8{choose_up[b] | queue_pop[b]}};
      change_line[b][2][7:4] <= '0;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queued[b] <= '0;
      end else if (queue_pop[b]) begin
        queued[b] <= {queue_push[b] & queued[b][1], queue_push[b] | queued[b][1]};
      end else if (queue_push[b]) begin
        queued[b] <= {queued[b][0], 1'b1};
      end
    end

    always_ff @(posedge clk) begin
      if (queue_pop[b]) begin
        queued_address[b][0] <= queued[b][1] ? queued_address[b][1] : release_address[b];
      end else if (queue_push[b] & ~queued[b][0]) begin
        queued_address[b][0] <= release_address[b];
      end
      if (queue_push[b] & (queue_pop[b] ? queued[b][1] : queued[b][0])) begin
        queued_address[b][1] <= release_address[b];
      end
    end

    // Tell the leaf path which count falls in this cycle
    assign lowered[b] = change_valid[b] & ~change_up[b];
    assign lowered_address[b] = applied_address[b];

    never_below_zero: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
      !(change_valid[b] & ~change_up[b] & (count[{applied_address[b], 1'(b)}] == 3'd0)));
    never_above_seven: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
      !(change_valid[b] & change_up[b] & (count[{applied_address[b], 1'(b)}] == 3'd7)));
  end

  // Write each flag a cycle after the bank's grant, from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_write <= '0;
    end else begin
      flag_write <= hit_since_write;
    end
  end

  always_ff @(posedge clk) begin
    flag_address <= hit_since_address;
    flag_value <= hit_since_value;
  end

  // Read the flag that decides how an exit is written, taking a write that is still registered
  for (genvar b = 0; b < 2; b++) begin : g_bank_read
    always_comb begin
      if (flag_write[b] & (flag_address[b] == hit_since_read_address[b])) begin
        hit_since_read[b] = flag_value[b];
      end else begin
        hit_since_read[b] = hit_since[{hit_since_read_address[b], 1'(b)}];
      end
    end
  end

  // Look for the lowest free ID and the lowest ray ready to finish
  rtu_top_lowest #(.INDEX_W(RAY_ID_W)) u_free_lowest (
    .clk,
    .rst,
    .reset_request(1'b1),
    .request(free),
    .hold_off(1'b0),
    .found(free_found),
    .index(free_lowest)
  );

  rtu_top_lowest #(.INDEX_W(RAY_ID_W)) u_finish_lowest (
    .clk,
    .rst,
    .reset_request(1'b0),
    .request(ready_to_finish),
    .hold_off(finish_hold_off),
    .found(finish_found),
    .index(finish_ray)
  );

  // Read the error flag of the ray that the finish path has taken
  assign error_failed = failed[error_ray];

  // Check the state port and the hit responses
  lookup_copy_current: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    group_ray[count_ray[RAY_ID_W-1 -: 3]] == count_ray[GROUP_W-1:0]);
  one_held_allocation: assert property (@(posedge clk) disable iff (rst | ~checks_armed) !(alloc_held & alloc_valid));
  allocate_only_free: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !(alloc_valid & ~free[alloc_ray]));
  free_only_allocated: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !(free_valid & free[free_ray]));
  done_only_when_flying: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !(done_valid & done_ready & (state[done_ray] != RAY_FLYING)));
  response_matches_leaf: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !(response_valid & (count[response_ray] == 3'd0)));

endmodule
