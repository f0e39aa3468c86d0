// Queue partition testbench

module rtu_queue_tb;
  import rtu_pkg::*;

  localparam int SOURCES = LANES + 1;
  localparam int LAUNCH_SOURCE = LANES;

  // ray places in the model
  localparam int PLACE_FREE = 0;
  localparam int PLACE_SOURCE = 1;
  localparam int PLACE_QUEUED = 2;
  localparam int PLACE_LANE = 3;

  // Bounds in cycles. An accepted append waits for the arbiter, which rotates over five sources of
  // at most three records each and yields table slots to grants, so it is counted within SETTLE.
  // With no grant in progress a held record is taken within five arbiter turns per entry ahead of
  // it, hence APPEND_WAIT. MASK_MARGIN allows for popped entries still in the dispatch output.
  localparam int SETTLE = 64;
  localparam int PICK_AGE = 12;
  localparam int APPEND_WAIT = 16;
  localparam int APPEND_STARVE = 1000;
  localparam int REQUEST_LAG = 4;
  localparam int MASK_MARGIN = 4;
  localparam int BIST_CYCLES = 10 * 256 + 2;
  localparam int ERROR_LIMIT = 20;

  typedef struct {
    int lane;
    int treelet;
    int remaining;
  } stream_t;

  // clock
  real period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0667;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design
  logic rst;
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

  rtu_queue dut (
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
    .launch_valid(source_valid[LAUNCH_SOURCE]),
    .launch_ready(source_ready[LAUNCH_SOURCE]),
    .launch_ray(source_data[LAUNCH_SOURCE].ray),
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

  // rays
  int place [RAYS];
  int ray_treelet [RAYS];
  int ray_node [RAYS];
  int ray_source [RAYS];
  int ray_accepted [RAYS];
  int ray_lane [RAYS];
  int ray_timer [RAYS];

  // append sources, as rings of ray IDs
  int source_buffer [SOURCES][RAYS];
  int source_first [SOURCES];
  int source_size [SOURCES];
  int source_rate [SOURCES];
  int wait_any [SOURCES];
  int wait_strict [SOURCES];

  // treelets
  int accepted_total [TREELETS];
  int granted_total [TREELETS];
  int accept_cycle [TREELETS][RAYS];
  int open_stream [TREELETS];
  int last_grant [TREELETS];
  int last_dispatch [TREELETS];
  stream_t streams [$];

  // lanes
  bit request_open [LANES];
  int request_cycle [LANES];
  int request_limit [LANES];
  int lane_held [LANES];
  int lane_reserved [LANES];
  int lane_last_grant [LANES];
  int forced_request [LANES];

  // knobs
  int launch_rate;
  int exit_percent;
  int treelet_low;
  int treelet_high;
  int lane_time_max;
  bit auto_request;
  int request_rate;
  int ready_rate;
  bit phantom_requests;
  bit start_bist;

  // state of the monitor
  int cycle;
  int errors;
  bit armed;
  logic [2:0] rst_history;
  int last_activity;
  bit held_disp_valid;
  dispatch_t held_disp_data;
  int bist_state;
  int bist_start_cycle;
  int first_offers;
  int first_cycle;
  int first_taken;
  int last_lane;
  int last_treelet;
  int last_count;

  // statistics
  int total_appends;
  int total_grants;
  int total_dispatches;
  int partial_grants;
  int fullest_checked;
  int count_exact;
  int rotation_checked;
  int strict_cycles;
  int longest_wait;
  int longest_any_wait;

  localparam int BIST_IDLE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_DONE = 2;

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic int minimum(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic void fail(input string check, input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %s, cycle %0d: %s", check, cycle, message);
    end
  endfunction

  // Clear the model, as a reset of the partition clears the queues
  function automatic void clear_model();
    for (int ray = 0; ray < RAYS; ray++) begin
      place[ray] = PLACE_FREE;
    end
    for (int source = 0; source < SOURCES; source++) begin
      source_first[source] = 0;
      source_size[source] = 0;
      wait_any[source] = 0;
      wait_strict[source] = 0;
    end
    for (int treelet = 0; treelet < TREELETS; treelet++) begin
      accepted_total[treelet] = 0;
      granted_total[treelet] = 0;
      open_stream[treelet] = 0;
      last_grant[treelet] = -1000;
      last_dispatch[treelet] = -1000;
    end
    streams.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      request_open[lane] = 1'b0;
      lane_held[lane] = 0;
      lane_reserved[lane] = 0;
      lane_last_grant[lane] = -1000;
      forced_request[lane] = -1;
    end
    held_disp_valid = 1'b0;
    last_activity = cycle;
    bist_state = BIST_IDLE;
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

  function automatic void add_entry(input int source, input int ray, input int treelet, input int node);
    place[ray] = PLACE_SOURCE;
    ray_treelet[ray] = (source == LAUNCH_SOURCE) ? 0 : treelet;
    ray_node[ray] = (source == LAUNCH_SOURCE) ? 0 : node;
    source_buffer[source][(source_first[source] + source_size[source]) % RAYS] = ray;
    source_size[source]++;
  endfunction

  function automatic int source_head(input int source);
    return source_buffer[source][source_first[source]];
  endfunction

  function automatic int source_pop(input int source);
    int ray;
    ray = source_buffer[source][source_first[source]];
    source_first[source] = (source_first[source] + 1) % RAYS;
    source_size[source]--;
    return ray;
  endfunction

  function automatic int offered_total();
    int total;
    total = 0;
    for (int source = 0; source < SOURCES; source++) begin
      total += source_size[source];
    end
    return total;
  endfunction

  function automatic int busy_rays();
    int total;
    total = 0;
    for (int ray = 0; ray < RAYS; ray++) begin
      total += (place[ray] != PLACE_FREE) ? 1 : 0;
    end
    return total;
  endfunction

  // Count the ungranted appends of a treelet that were accepted at least age cycles ago
  // At most five appends are accepted per cycle, so the ring holds every recent one.
  function automatic int settled(input int treelet, input int age);
    int recent;
    recent = 0;
    for (int back = 1; back <= accepted_total[treelet] && back < RAYS; back++) begin
      if (accept_cycle[treelet][(accepted_total[treelet] - back) % RAYS] <= cycle - age) begin
        break;
      end
      recent++;
    end
    return accepted_total[treelet] - recent - granted_total[treelet];
  endfunction

  function automatic bit any_request_open();
    for (int lane = 0; lane < LANES; lane++) begin
      if (request_open[lane]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Check reset behaviour of the outputs
  function automatic void check_reset_outputs();
    // The logic is in reset at this edge when rst was high two edges ago
    if (rst_history[1] && source_ready != '0) begin
      fail("ready_in_reset", $sformatf("ready %b while the logic is in reset", source_ready));
    end
    if (rst_history[2] && (grant_valid != '0 || disp_valid)) begin
      fail("valid_in_reset", $sformatf("grant_valid %b disp_valid %0d after the logic was reset", grant_valid, disp_valid));
    end
    if (rst_history[2] && mbist_done) begin
      fail("bist_done", "mbist_done high after the logic was reset");
    end
  endfunction

  // Take the appends of this edge
  function automatic void observe_appends();
    int ray;
    int treelet;
    for (int source = 0; source < SOURCES; source++) begin
      // A record taken in reset fails ready_in_reset and stays out of the model
      if (source_valid[source] && source_ready[source] && !rst_history[1] && source_size[source] > 0) begin
        ray = source_pop(source);
        treelet = ray_treelet[ray];
        place[ray] = PLACE_QUEUED;
        ray_source[ray] = source;
        ray_accepted[ray] = cycle;
        accept_cycle[treelet][accepted_total[treelet] % RAYS] = cycle;
        accepted_total[treelet]++;
        total_appends++;
        first_taken += (cycle == first_cycle) ? 1 : 0;
      end
    end
  endfunction

  // Check a grant against the queue rules
  function automatic void observe_grant(input int lane);
    int treelet;
    int count;
    int limit;
    int upper;
    int lower;

    treelet = grant_treelet[lane];
    count = grant_count[lane];
    if (!request_open[lane]) begin
      fail("grant_request", $sformatf("grant to lane %0d, which has no request open", lane));
      return;
    end
    limit = minimum(SLOTS, request_limit[lane]);

    // Check the size, the smallest of the live count, 64 and the free slots
    upper = accepted_total[treelet] - granted_total[treelet];
    lower = settled(treelet, SETTLE);
    if (count < 1 || count > limit || count > upper) begin
      fail("grant_count", $sformatf("lane %0d got %0d rays of treelet %0d, limit %0d, at most %0d queued", lane, count, treelet, limit, upper));
    end else if (count < minimum(limit, lower)) begin
      fail("grant_count", $sformatf("lane %0d got %0d rays of treelet %0d, limit %0d, at least %0d queued", lane, count, treelet, limit, lower));
    end
    count_exact += (lower == upper) ? 1 : 0;

    // Check that a treelet is not granted again while its stream runs
    if (open_stream[treelet] >= MASK_MARGIN) begin
      fail("grant_mask", $sformatf("treelet %0d granted to lane %0d with %0d rays of its stream not dispatched", treelet, lane, open_stream[treelet]));
    end

    // Check that no treelet unmasked throughout the pick's age had more rays
    if (cycle - last_grant[treelet] > PICK_AGE) begin
      fullest_checked++;
      for (int other = 0; other < TREELETS; other++) begin
        int other_count;
        if (other == treelet || open_stream[other] != 0) begin
          continue;
        end
        if (cycle - last_grant[other] <= PICK_AGE + 2 || cycle - last_dispatch[other] <= PICK_AGE + 2) begin
          continue;
        end
        other_count = settled(other, SETTLE + PICK_AGE);
        if (other_count > upper || (other_count == upper && other_count > 0 && other < treelet)) begin
          fail("grant_fullest", $sformatf("lane %0d got treelet %0d with at most %0d rays while treelet %0d held at least %0d", lane, treelet, upper, other, other_count));
          break;
        end
      end
    end

    // Check the rotation, so a lane that waited through another lane's grant is served first
    for (int other = 0; other < LANES; other++) begin
      if (other != lane && request_open[other] && request_cycle[other] + REQUEST_LAG <= lane_last_grant[lane]) begin
        fail("grant_rotation", $sformatf("lane %0d granted again while lane %0d waited since cycle %0d", lane, other, request_cycle[other]));
      end
    end
    rotation_checked += (lane_last_grant[lane] > 0) ? 1 : 0;

    streams.push_back('{lane: lane, treelet: treelet, remaining: count});
    granted_total[treelet] += count;
    open_stream[treelet] += count;
    last_grant[treelet] = cycle;
    lane_reserved[lane] += count;
    lane_last_grant[lane] = cycle;
    request_open[lane] = 1'b0;
    last_activity = cycle;
    last_lane = lane;
    last_treelet = treelet;
    last_count = count;
    partial_grants += (count < upper) ? 1 : 0;
    total_grants++;
  endfunction

  // Check a dispatched entry against the open streams and the list order
  function automatic void observe_dispatch();
    int ray;
    int treelet;

    ray = disp_data.ray;
    if (streams.size() == 0) begin
      fail("disp_grant", $sformatf("ray %0d dispatched with no grant open", ray));
      return;
    end
    if (place[ray] != PLACE_QUEUED) begin
      fail("disp_ray", $sformatf("ray %0d dispatched while not queued (place %0d)", ray, place[ray]));
      return;
    end
    treelet = ray_treelet[ray];
    if (int'(disp_data.lane) != streams[0].lane || treelet != streams[0].treelet) begin
      fail("disp_ray", $sformatf("ray %0d of treelet %0d went to lane %0d, the open stream is lane %0d treelet %0d", ray, treelet, disp_data.lane, streams[0].lane, streams[0].treelet));
    end
    if (int'(disp_data.node) != ray_node[ray]) begin
      fail("disp_ray", $sformatf("ray %0d dispatched with node %0d, appended with node %0d", ray, disp_data.node, ray_node[ray]));
    end

    // Check that one source's appends stay in order and settled appends are not overtaken
    for (int earlier = 0; earlier < RAYS; earlier++) begin
      if (place[earlier] != PLACE_QUEUED || ray_treelet[earlier] != treelet || ray_accepted[earlier] >= ray_accepted[ray]) begin
        continue;
      end
      if (ray_source[earlier] == ray_source[ray] || ray_accepted[earlier] + SETTLE < ray_accepted[ray]) begin
        fail("disp_order", $sformatf("ray %0d (source %0d, cycle %0d) left treelet %0d before ray %0d (source %0d, cycle %0d)", ray, ray_source[ray], ray_accepted[ray], treelet, earlier, ray_source[earlier], ray_accepted[earlier]));
        break;
      end
    end

    streams[0].remaining--;
    if (streams[0].remaining == 0) begin
      void'(streams.pop_front());
    end
    open_stream[treelet]--;
    last_dispatch[treelet] = cycle;
    last_activity = cycle;
    lane_reserved[disp_data.lane]--;
    lane_held[disp_data.lane]++;
    place[ray] = PLACE_LANE;
    ray_lane[ray] = disp_data.lane;
    ray_timer[ray] = 1 + int'($urandom % lane_time_max);
    total_dispatches++;
  endfunction

  // Check the memory BIST outputs
  function automatic void observe_bist();
    if (rst_history[2]) begin
      bist_state = BIST_IDLE;
      return;
    end
    case (bist_state)
      BIST_IDLE: begin
        if (mbist_done) begin
          fail("bist_done", "mbist_done high with no run since reset");
        end
      end
      BIST_RUNNING: begin
        if (mbist_done && cycle - bist_start_cycle > 2) begin
          if (cycle - bist_start_cycle < BIST_CYCLES || cycle - bist_start_cycle > BIST_CYCLES + 2) begin
            fail("bist_done", $sformatf("run took %0d cycles, expected %0d", cycle - bist_start_cycle, BIST_CYCLES));
          end
          if (mbist_fail != '0) begin
            fail("bist_fail", $sformatf("mbist_fail %b on fault-free macros", mbist_fail));
          end
          $display("bist: done %0d cycles after the start, fail %b", cycle - bist_start_cycle, mbist_fail);
          bist_state = BIST_DONE;
        end else if (cycle - bist_start_cycle > BIST_CYCLES + 2) begin
          fail("bist_done", "no mbist_done at the end of the run");
          bist_state = BIST_DONE;
        end
      end
      default: begin
        if (!mbist_done) begin
          fail("bist_done", "mbist_done fell with no new start");
        end
      end
    endcase
  endfunction

  // Let lane rays finish, then exit or leave
  function automatic void step_lanes();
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
  endfunction

  // Drive the inputs for the next edge
  function automatic void drive();
    bit strict;
    int ray;
    int free;

    // Offer appends and hold each until it is taken
    strict = !any_request_open() && streams.size() == 0 && cycle - last_activity > 8 && !rst_history[1];
    strict_cycles += strict ? 1 : 0;
    for (int source = 0; source < SOURCES; source++) begin
      bit holding;
      holding = source_valid[source] && !source_ready[source] && !rst_history[1] && source_size[source] > 0;
      if (holding) begin
        wait_any[source]++;
        wait_strict[source] = strict ? wait_strict[source] + 1 : 0;
        if (wait_strict[source] > longest_wait) begin
          longest_wait = wait_strict[source];
        end
        if (wait_any[source] > longest_any_wait) begin
          longest_any_wait = wait_any[source];
        end
        if (wait_strict[source] == APPEND_WAIT + 1) begin
          fail("append_wait", $sformatf("source %0d waited %0d cycles with no grant in progress", source, wait_strict[source]));
        end
        if (wait_any[source] == APPEND_STARVE) begin
          fail("append_wait", $sformatf("source %0d waited %0d cycles", source, wait_any[source]));
        end
      end else if (rst_history[0]) begin
        // Offer records while the logic is in reset, which it must not take
        wait_any[source] = 0;
        wait_strict[source] = 0;
        source_valid[source] <= 1'b1;
        source_data[source] <= '{node: NODE_W'($urandom), treelet: TREELET_W'($urandom), ray: RAY_ID_W'($urandom)};
      end else if (source_size[source] > 0 && (first_offers > 0 || chance(source_rate[source]))) begin
        ray = source_head(source);
        wait_any[source] = 0;
        wait_strict[source] = 0;
        source_valid[source] <= 1'b1;
        source_data[source] <= '{node: NODE_W'(ray_node[ray]), treelet: TREELET_W'(ray_treelet[ray]), ray: RAY_ID_W'(ray)};
      end else begin
        wait_any[source] = 0;
        wait_strict[source] = 0;
        source_valid[source] <= 1'b0;
        source_data[source] <= '{node: NODE_W'($urandom), treelet: TREELET_W'($urandom), ray: RAY_ID_W'($urandom)};
      end
    end
    if (first_offers > 0) begin
      first_cycle = cycle + 1;
      first_offers--;
    end

    // Send requests, one open per lane
    for (int lane = 0; lane < LANES; lane++) begin
      free = SLOTS - lane_held[lane] - lane_reserved[lane];
      request_valid[lane] <= 1'b0;
      request_free[lane] <= SLOT_COUNT_W'($urandom);
      if (phantom_requests && !rst && rst_history[0]) begin
        if (lane == 0) begin
          $display("reset: requests on every lane in the first cycle after rst fell, cycle %0d", cycle + 1);
        end
        request_valid[lane] <= 1'b1;
        request_free[lane] <= SLOT_COUNT_W'(SLOTS / 2 + int'($urandom % (SLOTS / 2 + 1)));
      end else if (request_open[lane] || rst) begin
        continue;
      end else if (forced_request[lane] >= 0) begin
        free = forced_request[lane];
        forced_request[lane] = -1;
        request_valid[lane] <= 1'b1;
        request_free[lane] <= SLOT_COUNT_W'(free);
        request_open[lane] = 1'b1;
        request_cycle[lane] = cycle + 1;
        request_limit[lane] = free;
      end else if (auto_request && free >= SLOTS / 2 && chance(request_rate)) begin
        request_valid[lane] <= 1'b1;
        request_free[lane] <= SLOT_COUNT_W'(free);
        request_open[lane] = 1'b1;
        request_cycle[lane] = cycle + 1;
        request_limit[lane] = free;
      end
    end
    phantom_requests = phantom_requests && (rst || !rst_history[0]);

    disp_ready <= chance(ready_rate);
    mbist_start <= start_bist;
    if (start_bist) begin
      bist_start_cycle = cycle + 1;
      bist_state = BIST_RUNNING;
      start_bist = 1'b0;
    end
  endfunction

  // Monitor and driver, once per rising edge
  always @(posedge clk) begin
    cycle++;

    if (armed) begin
      check_reset_outputs();

      // Check that dispatch valid and data are held until taken
      if (held_disp_valid && !rst_history[2] && (!disp_valid || disp_data != held_disp_data)) begin
        fail("disp_hold", $sformatf("dispatch of ray %0d withdrawn or changed before it was taken", held_disp_data.ray));
      end
      held_disp_valid = disp_valid && !disp_ready && !rst_history[1];
      held_disp_data = disp_data;

      observe_appends();
      if ($countones(grant_valid) > 1) begin
        fail("grant_request", $sformatf("grants %b in one cycle", grant_valid));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant_valid[lane] && !rst_history[2]) begin
          observe_grant(lane);
        end
      end
      if (disp_valid && disp_ready && !rst_history[2]) begin
        observe_dispatch();
      end
      observe_bist();
    end

    // Clear the model at each edge in which the logic is in reset
    if (rst_history[1]) begin
      clear_model();
      armed = 1'b1;
    end

    // Offer a record on every port in the first cycle after the logic leaves reset
    if (armed && rst_history[1] && !rst_history[0] && !rst && !mbist_en) begin
      for (int source = 0; source < SOURCES; source++) begin
        int ray;
        ray = allocate();
        add_entry(source, ray, int'($urandom % TREELETS), int'($urandom % NODES));
      end
      first_offers = 1;
    end

    if (armed && !rst_history[1]) begin
      step_lanes();
      if (chance(launch_rate) && source_size[LAUNCH_SOURCE] < 4) begin
        int ray;
        ray = allocate();
        if (ray >= 0) begin
          add_entry(LAUNCH_SOURCE, ray, 0, 0);
        end
      end
    end

    drive();
    rst_history = {rst_history[1:0], rst};
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic set_defaults();
    for (int source = 0; source < SOURCES; source++) begin
      source_rate[source] = 70;
    end
    launch_rate = 20;
    exit_percent = 70;
    treelet_low = 0;
    treelet_high = TREELETS - 1;
    lane_time_max = 40;
    auto_request = 1'b1;
    request_rate = 50;
    ready_rate = 80;
  endtask

  // Hold rst for a number of edges, with a request on every lane in the first cycle after rst falls
  // The logic is still in reset at the edge that takes them, so the queue must ignore them.
  task automatic apply_reset(input int cycles, input bit phantom);
    @(negedge clk);
    rst = 1'b1;
    if (cycles > 1) begin
      run(cycles - 1);
      @(negedge clk);
    end
    phantom_requests = phantom;
    @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    run(4);
  endtask

  // Let every ray finish and check that the partition hands all of them out
  task automatic drain(input string name);
    int waited;
    launch_rate = 0;
    exit_percent = 0;
    auto_request = 1'b1;
    request_rate = 100;
    ready_rate = 100;
    lane_time_max = 4;
    waited = 0;
    while (busy_rays() != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    run(20);
    if (busy_rays() != 0) begin
      fail("drain", $sformatf("%s: %0d rays never came back, %0d streams open", name, busy_rays(), streams.size()));
    end
    $display("%s: drained after %0d cycles; appends %0d grants %0d (partial %0d) dispatches %0d errors %0d", name, waited, total_appends, total_grants, partial_grants, total_dispatches, errors);
  endtask

  // Empty the partition and serve the requests that the drain left open, one ray each
  task automatic quiesce(input string name);
    int rounds;
    drain(name);
    set_defaults();
    auto_request = 1'b0;
    launch_rate = 0;
    exit_percent = 0;
    ready_rate = 100;
    lane_time_max = 4;
    for (int source = 0; source < SOURCES; source++) begin
      source_rate[source] = 100;
    end
    rounds = 0;
    while (any_request_open() && rounds < 8) begin
      add_entry(0, allocate(), TREELETS - 1, 0);
      while (busy_rays() != 0) begin
        @(posedge clk);
      end
      run(4);
      rounds++;
    end
    run(SETTLE + PICK_AGE);
  endtask

  task automatic fill(input int treelet, input int entries);
    for (int index = 0; index < entries; index++) begin
      add_entry(index % LANES, allocate(), treelet, int'($urandom % NODES));
    end
  endtask

  // Ask for work on one lane and wait until the stream has been handed out
  task automatic ask(input int lane, input int free);
    int waited;
    int grants_before;
    grants_before = total_grants;
    forced_request[lane] = free;
    waited = 0;
    while (total_grants == grants_before && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (total_grants == grants_before) begin
      fail("grant_request", $sformatf("no grant for lane %0d after %0d cycles", lane, waited));
    end else begin
      $display("fullest: lane %0d asked for %0d, got treelet %0d count %0d", last_lane, free, last_treelet, last_count);
    end
    while (streams.size() != 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    run(PICK_AGE + 8);
  endtask

  // Fullest treelet, ties to the lower number, and the 64 and free-slot limits
  task automatic test_fullest();
    $display("fullest: start");
    quiesce("fullest setup");
    fill(40, 100);
    fill(3, 70);
    fill(9, 7);
    fill(2, 7);
    fill(5, 3);
    fill(100, 1);
    while (offered_total() != 0) begin
      @(posedge clk);
    end
    run(SETTLE + PICK_AGE + 4);
    ask(3, 34);
    ask(3, 38);
    ask(0, 64);
    ask(3, 62);
    ask(1, 64);
    ask(2, 64);
    ask(3, 35);
    ask(0, 50);
    ask(1, 33);

    // Ask from four lanes at once on several full queues
    fill(20, 90);
    fill(21, 90);
    fill(22, 80);
    fill(23, 40);
    while (offered_total() != 0) begin
      @(posedge clk);
    end
    run(SETTLE + PICK_AGE + 4);
    lane_time_max = 400;
    for (int lane = 0; lane < LANES; lane++) begin
      forced_request[lane] = 32 + int'($urandom % 33);
    end
    run(300);
    for (int lane = 0; lane < LANES; lane++) begin
      forced_request[lane] = 32 + int'($urandom % 33);
    end
    run(300);
    $display("fullest: grant checks %0d, exact counts %0d", fullest_checked, count_exact);
    drain("fullest");
  endtask

  // Fill each treelet in turn past 128 rays, or 256 on every eighth, and ask for it lane by lane
  // Each grant must read the whole count, and each request after the first meets a running stream.
  // A request is sent only while none is open, so none is left to take the next treelet early.
  task automatic test_backlog();
    int waited;
    int next_lane;
    next_lane = 0;
    $display("backlog: start");
    quiesce("backlog setup");
    for (int treelet = 0; treelet < TREELETS; treelet++) begin
      fill(treelet, (treelet % 8 == 7) ? 300 : 150);
      while (offered_total() != 0) begin
        @(posedge clk);
      end
      run(SETTLE + PICK_AGE + 4);
      waited = 0;
      while (busy_rays() != 0 && waited < 5000) begin
        if (!any_request_open() && accepted_total[treelet] > granted_total[treelet]) begin
          forced_request[next_lane] = SLOTS;
          next_lane = (next_lane + 1) % LANES;
        end
        @(posedge clk);
        waited++;
      end
      if (busy_rays() != 0) begin
        fail("drain", $sformatf("backlog of treelet %0d: %0d rays never came back", treelet, busy_rays()));
        break;
      end
    end
    $display("backlog: %0d treelets done, grants %0d (partial %0d)", TREELETS, total_grants, partial_grants);
    drain("backlog");
  endtask

  // All five sources back to back with no grant in progress
  task automatic test_storm(input int rays, input int treelets);
    int ray;
    $display("storm: start, %0d rays on %0d treelets", rays, treelets);
    quiesce("storm setup");
    for (int index = 0; index < rays; index++) begin
      ray = allocate();
      if (ray < 0) begin
        break;
      end
      add_entry(index % SOURCES, ray, int'($urandom % treelets), int'($urandom % NODES));
    end
    while (offered_total() != 0) begin
      @(posedge clk);
      if (errors > ERROR_LIMIT) begin
        break;
      end
    end
    $display("storm: all appends taken, longest wait %0d cycles over %0d strict cycles", longest_wait, strict_cycles);
    run(SETTLE);
    set_defaults();
    launch_rate = 0;
    exit_percent = 0;
    drain("storm");
  endtask

  task automatic test_random(input string name, input int cycles);
    $display("%s: start, %0d cycles", name, cycles);
    run(cycles);
    drain(name);
  endtask

  // Reset in mid-traffic, at one, two and 32 cycles, with requests at the end of each
  task automatic test_resets();
    int lengths [3] = '{1, 2, 32};
    first_taken = 0;
    foreach (lengths[index]) begin
      set_defaults();
      launch_rate = 50;
      treelet_high = 7;
      run(400 + int'($urandom % 200));
      $display("reset: %0d cycles in mid-traffic, %0d rays in the model", lengths[index], busy_rays());
      auto_request = 1'b0;
      apply_reset(lengths[index], 1'b1);
      $display("reset: %0d of 5 records offered in the first cycle after reset were taken", first_taken);
      first_taken = 0;

      // Keep the lanes quiet, so that any grant answers a request made in reset
      run(SETTLE);
      auto_request = 1'b1;
      run(600);
    end
    drain("resets");
  endtask

  // March C- run with the functional ports idle, entered and left through reset
  task automatic test_bist();
    int waited;
    $display("bist: start");
    quiesce("bist setup");
    @(negedge clk);
    rst = 1'b1;
    mbist_en = 1'b1;
    run(4);
    @(negedge clk);
    rst = 1'b0;
    run(8);
    start_bist = 1'b1;
    waited = 0;
    while (bist_state != BIST_DONE && waited < BIST_CYCLES + 100) begin
      @(posedge clk);
      waited++;
    end
    if (bist_state != BIST_DONE) begin
      fail("bist_done", $sformatf("no end of run after %0d cycles", waited));
    end
    run(50);
    @(negedge clk);
    rst = 1'b1;
    mbist_en = 1'b0;
    run(4);
    @(negedge clk);
    rst = 1'b0;
    run(20);
    set_defaults();
    test_random("after bist", 1500);
  endtask

  initial begin
    int seed;
    string test;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "queue";
    end
    void'($urandom(seed));
    $display("rtu_queue_tb: test %s, seed %0d, period %0.4f ns", test, seed, period_ns);

    rst = 1'b1;
    cycle = 0;
    errors = 0;
    armed = 1'b0;
    rst_history = '0;
    first_offers = 0;
    first_cycle = -1;
    first_taken = 0;
    phantom_requests = 1'b0;
    start_bist = 1'b0;
    total_appends = 0;
    total_grants = 0;
    total_dispatches = 0;
    partial_grants = 0;
    fullest_checked = 0;
    count_exact = 0;
    rotation_checked = 0;
    strict_cycles = 0;
    longest_wait = 0;
    longest_any_wait = 0;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    source_valid = '0;
    request_valid = '0;
    disp_ready = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      source_data[source] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      request_free[lane] = '0;
    end
    clear_model();
    set_defaults();
    run(8);
    @(negedge clk);
    rst = 1'b0;
    run(4);

    if (test == "workload") begin
      int cycles_before;
      int dispatches_before;

      // Run at the model's rates: 0.088 launches and 0.373 treelet visits per cycle
      launch_rate = 9;
      exit_percent = 76;
      lane_time_max = 300;
      ready_rate = 90;
      run(3000);
      cycles_before = cycle;
      dispatches_before = total_dispatches;
      $display("workload: start of the measured window");
      run(20000);
      $display("workload: %0d dispatches in %0d cycles, %0.3f per cycle", total_dispatches - dispatches_before, cycle - cycles_before,
               real'(total_dispatches - dispatches_before) / real'(cycle - cycles_before));
      drain("workload");
    end else begin
      test_fullest();

      set_defaults();
      test_random("random wide", 6000);

      set_defaults();
      treelet_high = 3;
      ready_rate = 50;
      exit_percent = 90;
      lane_time_max = 100;
      test_random("random narrow", 6000);

      set_defaults();
      treelet_high = 1;
      ready_rate = 30;
      launch_rate = 80;
      for (int source = 0; source < SOURCES; source++) begin
        source_rate[source] = 100;
      end
      lane_time_max = 6;
      test_random("random two treelets", 6000);

      test_backlog();
      test_storm(400, 3);
      test_resets();
      test_bist();
    end

    $display("rtu_queue_tb: appends %0d grants %0d (partial %0d) dispatches %0d, fullest checks %0d, rotation checks %0d, longest append wait %0d",
             total_appends, total_grants, partial_grants, total_dispatches, fullest_checked, rotation_checked, longest_any_wait);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs or fails early
  always @(posedge clk) begin
    if (errors > ERROR_LIMIT) begin
      $display("BENCH FAIL: more than %0d errors", ERROR_LIMIT);
      $finish;
    end
    if (cycle > 200000) begin
      $display("BENCH FAIL: time-out after %0d cycles", cycle);
      $finish;
    end
  end

endmodule
