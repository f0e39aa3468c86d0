// Queue partition testbench

module queue_tb;
  import rtu_pkg::*;

  localparam int SOURCES = LANES + 1;
  localparam int PLACE_FREE = 0;
  localparam int PLACE_PORT = 1;
  localparam int PLACE_QUEUED = 2;
  localparam int PLACE_LANE = 3;

  typedef struct {
    int lane;
    int treelet;
    int count;
  } grant_record_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_ready;
  append_t source_data [SOURCES];
  logic [LANES-1:0] request_valid;
  logic [SLOT_COUNT_W-1:0] request_free [LANES];
  logic [LANES-1:0] grant_valid;
  logic [TREELET_W-1:0] grant_treelet [LANES];
  logic [SLOT_COUNT_W-1:0] grant_count [LANES];
  logic disp_valid;
  logic disp_ready;
  dispatch_t disp_data;
  logic mbist_en;
  logic mbist_start;
  logic mbist_done;
  logic [QUEUE_MACROS-1:0] mbist_fail;
  logic [QUEUE_CHAINS-1:0] scan_out;

  always #1 clk = ~clk;

  rtu_queue u_dut (
    .clk(clk),
    .rst(rst),
    .append0_valid(source_valid[0]),
    .append0_ready(source_ready[0]),
    .append0_data(source_data[0]),
    .append1_valid(source_valid[1]),
    .append1_ready(source_ready[1]),
    .append1_data(source_data[1]),
    .append2_valid(source_valid[2]),
    .append2_ready(source_ready[2]),
    .append2_data(source_data[2]),
    .append3_valid(source_valid[3]),
    .append3_ready(source_ready[3]),
    .append3_data(source_data[3]),
    .launch_valid(source_valid[4]),
    .launch_ready(source_ready[4]),
    .launch_ray(source_data[4].ray),
    .request0_valid(request_valid[0]),
    .request0_free(request_free[0]),
    .request1_valid(request_valid[1]),
    .request1_free(request_free[1]),
    .request2_valid(request_valid[2]),
    .request2_free(request_free[2]),
    .request3_valid(request_valid[3]),
    .request3_free(request_free[3]),
    .grant0_valid(grant_valid[0]),
    .grant0_treelet(grant_treelet[0]),
    .grant0_count(grant_count[0]),
    .grant1_valid(grant_valid[1]),
    .grant1_treelet(grant_treelet[1]),
    .grant1_count(grant_count[1]),
    .grant2_valid(grant_valid[2]),
    .grant2_treelet(grant_treelet[2]),
    .grant2_count(grant_count[2]),
    .grant3_valid(grant_valid[3]),
    .grant3_treelet(grant_treelet[3]),
    .grant3_count(grant_count[3]),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // model state
  int place [RAYS];
  int ray_treelet [RAYS];
  int ray_node [RAYS];
  int ray_source [RAYS];
  int ray_sequence [RAYS];
  int ray_lane [RAYS];
  int ray_timer [RAYS];
  int source_buffer [SOURCES][RAYS];
  int source_first [SOURCES];
  int source_size [SOURCES];
  int source_sequence [SOURCES];
  int last_sequence [TREELETS][SOURCES];
  int queued_on [TREELETS];
  int granted_on [TREELETS];
  grant_record_t grants [$];
  int lane_held [LANES];
  int lane_reserved [LANES];
  bit lane_pending [LANES];
  int lane_pending_free [LANES];
  int manual_request [LANES];

  // knobs
  int source_rate;
  int launch_rate;
  int exit_percent;
  int treelet_low;
  int treelet_high;
  int lane_time_max;
  bit auto_request;
  int request_rate;
  int request_threshold;
  int free_cap;
  int ready_rate;

  // statistics
  int cycle;
  int errors;
  int total_appends;
  int total_grants;
  int total_dispatches;
  int stall_cycles;
  int phase_grants;
  int last_grant_lane;
  int last_grant_treelet;
  int last_grant_count;

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic int allocate();
    int start;
    start = int'($urandom % RAYS);
    for (int offset = 0; offset < RAYS; offset++) begin
      int ray;
      ray = (start + offset) % RAYS;
      if (place[ray] == PLACE_FREE) begin
        return ray;
      end
    end
    return -1;
  endfunction

  // Per-source queues of rays waiting for the port
  function automatic void source_push(input int source, input int ray);
    source_buffer[source][(source_first[source] + source_size[source]) % RAYS] = ray;
    source_size[source]++;
  endfunction

  function automatic int source_pop(input int source);
    int ray;
    ray = source_buffer[source][source_first[source]];
    source_first[source] = (source_first[source] + 1) % RAYS;
    source_size[source]--;
    return ray;
  endfunction

  function automatic void add_entry(input int source, input int ray, input int treelet, input int node);
    place[ray] = PLACE_PORT;
    ray_treelet[ray] = treelet;
    ray_node[ray] = node;
    source_push(source, ray);
  endfunction

  function automatic void clear_model();
    for (int ray = 0; ray < RAYS; ray++) begin
      place[ray] = PLACE_FREE;
    end
    for (int source = 0; source < SOURCES; source++) begin
      source_first[source] = 0;
      source_size[source] = 0;
    end
    for (int treelet = 0; treelet < TREELETS; treelet++) begin
      queued_on[treelet] = 0;
      granted_on[treelet] = 0;
      for (int source = 0; source < SOURCES; source++) begin
        last_sequence[treelet][source] = -1;
      end
    end
    grants.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_held[lane] = 0;
      lane_reserved[lane] = 0;
      lane_pending[lane] = 1'b0;
      manual_request[lane] = -1;
    end
  endfunction

  // Observe the ports and drive the next inputs
  always @(posedge clk) begin
    bit in_reset;
    cycle++;
    in_reset = rst | u_dut.local_reset;

    if (u_dut.local_reset && source_ready != '0) begin
      fail("ready asserted while the partition is in reset");
    end

    if (in_reset) begin
      clear_model();
      source_valid <= '0;
      request_valid <= '0;
    end else begin
      // accepted appends
      for (int source = 0; source < SOURCES; source++) begin
        if (source_valid[source] && source_ready[source]) begin
          int ray;
          ray = source_pop(source);
          if (source_data[source].ray != RAY_ID_W'(ray)) begin
            fail($sformatf("source %0d presented ray %0d, model expected %0d (queue %0d)", source, source_data[source].ray, ray, source_size[source]));
          end
          place[ray] = PLACE_QUEUED;
          ray_source[ray] = source;
          ray_sequence[ray] = source_sequence[source];
          source_sequence[source]++;
          queued_on[ray_treelet[ray]]++;
          total_appends++;
        end
      end

      // grants
      if ($countones(grant_valid) > 1) begin
        fail("two grants in one cycle");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant_valid[lane]) begin
          int treelet;
          int count;
          treelet = grant_treelet[lane];
          count = grant_count[lane];
          if (!lane_pending[lane]) begin
            fail($sformatf("grant to lane %0d without a request", lane));
          end
          if (count < 1 || count > lane_pending_free[lane] || count > SLOTS) begin
            fail($sformatf("grant of %0d rays to lane %0d, which asked for %0d", count, lane, lane_pending_free[lane]));
          end
          if (count > queued_on[treelet] - granted_on[treelet]) begin
            fail($sformatf("grant of %0d rays on treelet %0d, which holds %0d ungranted", count, treelet, queued_on[treelet] - granted_on[treelet]));
          end
          grants.push_back('{lane: lane, treelet: treelet, count: count});
          granted_on[treelet] += count;
          lane_reserved[lane] += count;
          lane_pending[lane] = 1'b0;
          total_grants++;
          phase_grants++;
          last_grant_lane = lane;
          last_grant_treelet = treelet;
          last_grant_count = count;
        end
      end

      // dispatched entries
      if (disp_valid && !disp_ready) begin
        stall_cycles++;
      end
      if (disp_valid && disp_ready) begin
        int ray;
        ray = disp_data.ray;
        if (grants.size() == 0) begin
          fail($sformatf("ray %0d dispatched with no grant open", ray));
        end else if (place[ray] != PLACE_QUEUED) begin
          fail($sformatf("ray %0d dispatched while not queued (place %0d)", ray, place[ray]));
        end else begin
          int treelet;
          treelet = ray_treelet[ray];
          if (int'(disp_data.lane) != grants[0].lane || treelet != grants[0].treelet) begin
            fail($sformatf("ray %0d of treelet %0d went to lane %0d, open grant is lane %0d treelet %0d", ray, treelet, disp_data.lane, grants[0].lane, grants[0].treelet));
          end
          if (int'(disp_data.node) != ray_node[ray]) begin
            fail($sformatf("ray %0d dispatched with node %0d, appended with %0d", ray, disp_data.node, ray_node[ray]));
          end
          if (ray_sequence[ray] <= last_sequence[treelet][ray_source[ray]]) begin
            fail($sformatf("ray %0d overtook an earlier append of source %0d on treelet %0d", ray, ray_source[ray], treelet));
          end
          last_sequence[treelet][ray_source[ray]] = ray_sequence[ray];
          grants[0].count--;
          granted_on[treelet]--;
          queued_on[treelet]--;
          lane_reserved[disp_data.lane]--;
          lane_held[disp_data.lane]++;
          place[ray] = PLACE_LANE;
          ray_lane[ray] = disp_data.lane;
          ray_timer[ray] = 1 + int'($urandom % lane_time_max);
          total_dispatches++;
          if (grants[0].count == 0) begin
            void'(grants.pop_front());
          end
        end
      end

      // lanes: rays leave through an exit or finish
      for (int ray = 0; ray < RAYS; ray++) begin
        if (place[ray] == PLACE_LANE) begin
          ray_timer[ray]--;
          if (ray_timer[ray] <= 0) begin
            lane_held[ray_lane[ray]]--;
            if (chance(exit_percent)) begin
              add_entry(ray_lane[ray], ray, treelet_low + int'($urandom % (treelet_high - treelet_low + 1)), int'($urandom % NODES));
            end else begin
              place[ray] = PLACE_FREE;
            end
          end
        end
      end

      // launches
      if (chance(launch_rate) && source_size[LANES] < 4) begin
        int ray;
        ray = allocate();
        if (ray >= 0) begin
          add_entry(LANES, ray, 0, 0);
        end
      end

      // requests
      for (int lane = 0; lane < LANES; lane++) begin
        int free;
        free = SLOTS - lane_held[lane] - lane_reserved[lane];
        if (free > free_cap) begin
          free = free_cap;
        end
        request_valid[lane] <= 1'b0;
        if (manual_request[lane] >= 0) begin
          request_valid[lane] <= 1'b1;
          request_free[lane] <= SLOT_COUNT_W'(manual_request[lane]);
          lane_pending[lane] = 1'b1;
          lane_pending_free[lane] = manual_request[lane];
          manual_request[lane] = -1;
        end else if (auto_request && !lane_pending[lane] && free >= request_threshold && free > 0 && chance(request_rate)) begin
          request_valid[lane] <= 1'b1;
          request_free[lane] <= SLOT_COUNT_W'(free);
          lane_pending[lane] = 1'b1;
          lane_pending_free[lane] = free;
        end
      end

      // present appends, holding each until it is taken
      for (int source = 0; source < SOURCES; source++) begin
        bit holding;
        holding = source_valid[source] && !source_ready[source];
        if (source_size[source] > 0 && (holding || chance(source_rate))) begin
          int ray;
          ray = source_buffer[source][source_first[source]];
          source_valid[source] <= 1'b1;
          source_data[source] <= '{node: NODE_W'(ray_node[ray]), treelet: TREELET_W'(ray_treelet[ray]), ray: RAY_ID_W'(ray)};
        end else begin
          source_valid[source] <= 1'b0;
        end
      end
    end

    disp_ready <= chance(ready_rate);
  end

  // Count the rays the model still holds anywhere
  function automatic int busy_rays();
    int total;
    total = 0;
    for (int ray = 0; ray < RAYS; ray++) begin
      total += (place[ray] != PLACE_FREE) ? 1 : 0;
    end
    return total;
  endfunction

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic set_defaults();
    source_rate = 70;
    launch_rate = 30;
    exit_percent = 70;
    treelet_low = 0;
    treelet_high = TREELETS - 1;
    lane_time_max = 40;
    auto_request = 1'b1;
    request_rate = 50;
    request_threshold = 32;
    free_cap = SLOTS;
    ready_rate = 80;
  endtask

  // Let every ray finish and check that the partition is empty
  task automatic drain(input string name);
    int waited;
    launch_rate = 0;
    exit_percent = 0;
    auto_request = 1'b1;
    request_rate = 100;
    request_threshold = 1;
    ready_rate = 100;
    lane_time_max = 4;
    waited = 0;
    while (busy_rays() != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    run(20);
    if (busy_rays() != 0) begin
      fail($sformatf("%s: %0d rays never came back", name, busy_rays()));
    end
    for (int treelet = 0; treelet < TREELETS; treelet++) begin
      if (u_dut.u_count.count[treelet] != 0 || u_dut.u_count.busy[treelet]) begin
        fail($sformatf("%s: treelet %0d left with count %0d busy %0d", name, treelet, u_dut.u_count.count[treelet], u_dut.u_count.busy[treelet]));
      end
    end
    if (u_dut.u_pop.active || u_dut.u_pop.stream_count != 0 || u_dut.u_grant.waiting) begin
      fail($sformatf("%s: a stream is still open", name));
    end
    $display("%s: drained after %0d cycles; appends %0d grants %0d dispatches %0d errors %0d", name, waited, total_appends, total_grants, total_dispatches, errors);
  endtask

  // Quiet the bench so that directed steps see a settled queue
  task automatic quiesce(input string name);
    int rounds;
    drain(name);
    set_defaults();
    auto_request = 1'b0;
    launch_rate = 0;
    exit_percent = 0;
    ready_rate = 100;
    source_rate = 100;
    lane_time_max = 4;

    // serve the requests that the drain left open, one ray each
    rounds = 0;
    while (lane_pending.or() && rounds < 16) begin
      add_entry(0, allocate(), 50, 0);
      while (busy_rays() != 0) begin
        @(posedge clk);
      end
      run(10);
      rounds++;
    end
    if (lane_pending.or()) begin
      fail($sformatf("%s: lane requests still open", name));
    end
  endtask

  task automatic request_and_expect(input int lane, input int free, input int treelet, input int count);
    int waited;
    phase_grants = 0;
    manual_request[lane] = free;
    waited = 0;
    while (phase_grants == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (phase_grants == 0) begin
      fail($sformatf("no grant for lane %0d", lane));
    end else if (last_grant_lane != lane || last_grant_treelet != treelet || last_grant_count != count) begin
      fail($sformatf("lane %0d asked; lane %0d got treelet %0d count %0d, expected treelet %0d count %0d", lane, last_grant_lane, last_grant_treelet, last_grant_count, treelet, count));
    end else begin
      $display("fullest: lane %0d granted treelet %0d count %0d after %0d cycles", lane, treelet, count, waited);
    end
    // wait for the stream and a settled pick
    waited = 0;
    while (grants.size() != 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    run(12);
  endtask

  task automatic fill(input int treelet, input int entries);
    for (int index = 0; index < entries; index++) begin
      add_entry(index % LANES, allocate(), treelet, int'($urandom % NODES));
    end
  endtask

  // Fullest treelet, ties to the lower number, and the 64 and free-slot limits
  task automatic test_fullest();
    $display("fullest: start");
    quiesce("fullest setup");
    fill(5, 3);
    fill(9, 7);
    fill(2, 7);
    fill(100, 1);
    fill(3, 70);
    run(150);
    request_and_expect(0, 64, 3, 64);
    request_and_expect(1, 64, 2, 7);
    request_and_expect(2, 64, 9, 7);
    request_and_expect(3, 4, 3, 4);
    request_and_expect(0, 64, 5, 3);
    request_and_expect(1, 64, 3, 2);
    request_and_expect(2, 64, 100, 1);
    drain("fullest");
  endtask

  // One-entry queues with back-to-back requests from every lane
  task automatic test_single_entries();
    int ray;
    $display("single entries: start");
    quiesce("single entries setup");
    auto_request = 1'b1;
    request_rate = 100;
    request_threshold = 1;
    lane_time_max = 2000;
    run(10);
    phase_grants = 0;
    add_entry(0, allocate(), 127, 5);
    run(80);
    if (phase_grants != 1 || last_grant_treelet != 127 || last_grant_count != 1) begin
      fail($sformatf("single entry: %0d grants, last treelet %0d count %0d", phase_grants, last_grant_treelet, last_grant_count));
    end
    $display("single entries: one ray on treelet 127, all lanes asking: %0d grant", phase_grants);
    phase_grants = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      add_entry(lane, allocate(), 10 * (lane + 1), lane);
    end
    run(100);
    if (phase_grants != 4) begin
      fail($sformatf("four single entries: %0d grants", phase_grants));
    end
    $display("single entries: four treelets of one ray: %0d grants", phase_grants);
    lane_time_max = 6;
    for (int step = 0; step < 200; step++) begin
      if (step % 3 == 0) begin
        ray = allocate();
        if (ray >= 0) begin
          add_entry(step % SOURCES == LANES ? 0 : step % SOURCES, ray, 127, step % NODES);
        end
      end
      @(posedge clk);
    end
    drain("single entries");
  endtask

  // Appends to one treelet in every cycle of its stream
  task automatic test_collisions();
    for (int partial = 0; partial < 2; partial++) begin
      for (int delay = 0; delay < 14; delay++) begin
        quiesce("collision setup");
        fill(9, 4);
        run(30);
        manual_request[delay % LANES] = partial ? 2 : SLOTS;
        repeat (delay) @(posedge clk);
        for (int step = 0; step < 12; step++) begin
          add_entry(1, allocate(), 9, step);
          if (step % 2 == 0) begin
            add_entry(2, allocate(), 9, 40 + step);
          end
          @(posedge clk);
        end
        run(40);
      end
      drain(partial ? "collisions on partial streams" : "collisions on draining streams");
    end
  endtask

  task automatic test_random(input string name, input int cycles);
    $display("%s: start, %0d cycles", name, cycles);
    run(cycles);
    drain(name);
  endtask

  task automatic test_reset();
    $display("reset: start");
    set_defaults();
    launch_rate = 60;
    run(700);
    @(negedge clk);
    rst = 1'b1;
    run(3);
    @(negedge clk);
    rst = 1'b0;
    $display("reset: applied for 3 cycles in mid-traffic");
    run(1500);
    drain("reset");
  endtask

  task automatic test_bist();
    int waited;
    $display("bist: start");
    quiesce("bist setup");
    @(negedge clk);
    mbist_en = 1'b1;
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    waited = 0;
    while (!mbist_done && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!mbist_done || mbist_fail != '0) begin
      fail($sformatf("BIST done %0d fail %b after %0d cycles", mbist_done, mbist_fail, waited));
    end
    $display("bist: done after %0d cycles, fail %b", waited, mbist_fail);
    @(negedge clk);
    mbist_en = 1'b0;
    run(5);
    set_defaults();
    test_random("after bist", 1500);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("queue_tb: seed %0d", seed);
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    source_valid = '0;
    request_valid = '0;
    disp_ready = 1'b0;
    clear_model();
    set_defaults();
    run(5);
    @(negedge clk);
    rst = 1'b0;

    test_fullest();
    test_single_entries();
    test_collisions();

    set_defaults();
    test_random("random wide", 4000);

    set_defaults();
    treelet_low = 0;
    treelet_high = 3;
    ready_rate = 50;
    request_threshold = 1;
    free_cap = 6;
    exit_percent = 90;
    lane_time_max = 10;
    test_random("random narrow", 4000);

    set_defaults();
    treelet_low = 0;
    treelet_high = 1;
    ready_rate = 30;
    launch_rate = 80;
    source_rate = 100;
    request_threshold = 1;
    free_cap = 20;
    lane_time_max = 6;
    test_random("random two treelets", 4000);

    test_reset();
    test_bist();

    if (errors == 0) begin
      $display("BENCH PASS: appends %0d grants %0d dispatches %0d stalled cycles %0d", total_appends, total_grants, total_dispatches, stall_cycles);
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #4000000;
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule

bind rtu_queue rtu_queue_check #(
  .STREAM_DEPTH(4)
) u_check (
  .clk(clk),
  .rst(rst),
  .local_reset(local_reset),
  .mbist_en(mbist_en),
  .table_write_enable(table_write_enable),
  .table_write_addr(table_write_addr),
  .table_write_data(table_write_data),
  .table_write_mask(table_write_mask),
  .link_ce(link_ce),
  .link_we(link_we),
  .link_addr(link_addr),
  .link_wdata(link_wdata),
  .count(u_count.count),
  .busy(u_count.busy),
  .increment_valid(u_append.increment_valid),
  .increment_treelet(u_append.increment_treelet),
  .increment_empty(u_append.increment_empty),
  .append_ray(u_append.read_ray),
  .append_node(u_append.read_node),
  .read_valid(u_append.read_valid),
  .read_op(u_append.read_op),
  .read_treelet(u_append.read_treelet),
  .write_head(u_append.write_head),
  .write_tail(u_append.write_tail),
  .write_treelet(u_append.write_treelet),
  .pop_issue(u_pop.issue),
  .pop_conflict(u_pop.conflict),
  .pop_ray(u_pop.entry_ray),
  .pop_node(u_pop.entry_node),
  .pop_treelet(u_pop.treelet),
  .pop_active(u_pop.active),
  .pop_writing_head(u_pop.writing_head),
  .pop_partial(u_pop.partial),
  .pop_remaining(u_pop.remaining),
  .queued_treelet(u_pop.queued_treelet),
  .queued_count(u_pop.queued_count),
  .queued_partial(u_pop.queued_partial),
  .queued_ray(u_pop.queued_ray),
  .queued_node(u_pop.queued_node),
  .queued_read_pointer(u_pop.read_pointer),
  .stream_count(u_pop.stream_count),
  .grant_fire(u_grant.fire),
  .grant_increment_now(u_grant.increment_now),
  .grant_decide_valid(u_grant.tally_valid),
  .grant_decide_busy(u_grant.tally_busy),
  .grant_treelet(u_grant.tally_treelet),
  .grant_granted(u_grant.granted),
  .grant_limit(u_grant.tally_limit),
  .grant_waiting(u_grant.waiting),
  .wait_treelet(u_grant.wait_treelet),
  .wait_count(u_grant.wait_count),
  .wait_partial(u_grant.wait_partial)
);
