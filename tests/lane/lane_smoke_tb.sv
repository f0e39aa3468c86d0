// Lane smoke bench

`timescale 1ns / 1ps

module lane_smoke_tb;

  import rtu_pkg::*;

  localparam int MAX_RAYS = 512;
  localparam int MAX_EVENTS = 16384;
  localparam int TIMEOUT = 400000;
  localparam int RESET_CYCLES = 16;
  localparam int BIST_TIMEOUT = 2000;
  localparam logic [AXI_ADDR_W-12:0] TREELET_BASE = 29'h0123_4567;

  typedef logic [167:0] event_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // lane ports
  logic request_valid;
  logic [SLOT_COUNT_W-1:0] request_free;
  logic grant_valid = 1'b0;
  logic [TREELET_W-1:0] grant_treelet = '0;
  logic [SLOT_COUNT_W-1:0] grant_count = '0;
  logic ray_valid = 1'b0;
  ray_record_t ray_data = '0;
  logic exit_valid;
  logic exit_ready = 1'b0;
  exit_record_t exit_data;
  logic leaf_valid;
  logic leaf_ready = 1'b0;
  leaf_request_t leaf_data;
  logic done_valid;
  logic done_ready = 1'b0;
  done_record_t done_data;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [AXI_ID_W-1:0] axi_arid;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [NODE_BITS-1:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic [AXI_ID_W-1:0] axi_rid = '0;
  logic mbist_en = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [LANE_MACROS-1:0] mbist_fail;
  logic [LANE_CHAINS-1:0] scan_out;

  // scene
  logic [NODE_BITS-1:0] nodes [TREELETS * NODES];
  logic [271:0] rays [MAX_RAYS];
  event_t expected [MAX_EVENTS];
  logic [31:0] counts [3];
  int ray_total;
  int event_total;
  int step_total;

  // scoreboard: each ray's events are contiguous in the expected list
  int ray_first [MAX_RAYS];
  int ray_count [MAX_RAYS];
  int ray_next [MAX_RAYS];
  int errors = 0;
  int seen = 0;
  int leaves_seen = 0;
  int exits_seen = 0;
  int dones_seen = 0;
  int dispatched = 0;
  int loads = 0;
  longint cycle = 0;
  longint first_grant = -1;
  longint last_event = 0;
  int ready_percent = 80;
  int reset_at = 0;
  int reset_length = 0;
  bit hold_queue = 1'b1;
  string directory;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  rtu_lane dut (
    .clk(clk),
    .rst(rst),
    .cfg_treelet_base(TREELET_BASE),
    .request_valid(request_valid),
    .request_free(request_free),
    .grant_valid(grant_valid),
    .grant_treelet(grant_treelet),
    .grant_count(grant_count),
    .ray_valid(ray_valid),
    .ray_data(ray_data),
    .exit_valid(exit_valid),
    .exit_ready(exit_ready),
    .exit_data(exit_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_data(done_data),
    .stat_step(),
    .stat_busy(),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Index every ray's expected events
  task automatic load_expectations();
    int ray;
    for (int r = 0; r < MAX_RAYS; r++) begin
      ray_first[r] = 0;
      ray_count[r] = 0;
      ray_next[r] = 0;
    end
    for (int i = 0; i < event_total; i++) begin
      ray = int'(expected[i][160:152]);
      if (ray_count[ray] == 0) begin
        ray_first[ray] = i;
      end else if (ray_first[ray] + ray_count[ray] != i) begin
        fail($sformatf("expected events of ray %0d are not contiguous", ray));
      end
      ray_count[ray]++;
    end
    seen = 0;
  endtask

  // Check one event against the head of its ray's list
  task automatic check_event(input int kind, input int ray, input int treelet, input int node, input int child,
                             input int error, input logic [127:0] payload);
    event_t want;
    seen++;
    last_event = cycle;
    if (ray_next[ray] >= ray_count[ray]) begin
      fail($sformatf("ray %0d: unexpected event kind %0d treelet %0d node %0d", ray, kind, treelet, node));
      return;
    end
    want = expected[ray_first[ray] + ray_next[ray]];
    ray_next[ray]++;
    if (int'(want[167:164]) != kind) begin
      fail($sformatf("ray %0d: event kind %0d, expected %0d (treelet %0d node %0d child %0d)", ray, kind,
                     int'(want[167:164]), treelet, node, child));
      return;
    end
    if (int'(want[151:144]) != treelet || (kind != 3 && int'(want[143:136]) != node)
        || int'(want[135:132]) != child || int'(want[131:128]) != error) begin
      fail($sformatf("ray %0d kind %0d: treelet %0d node %0d child %0d error %0d, expected %0d %0d %0d %0d", ray,
                     kind, treelet, node, child, error, int'(want[151:144]), int'(want[143:136]),
                     int'(want[135:132]), int'(want[131:128])));
    end
    if (kind == 1 && payload[31:0] != want[31:0]) begin
      fail($sformatf("ray %0d leaf: t_max %08h, expected %08h", ray, payload[31:0], want[31:0]));
    end
    if (kind == 2 && payload != want[127:0]) begin
      fail($sformatf("ray %0d exit: state %032h, expected %032h", ray, payload, want[127:0]));
    end
  endtask

  // Receiver ready as the top drives it: low after each transfer, then raised at random and held
  // until the next transfer
  function automatic logic next_ready(input logic valid, input logic ready);
    if (rst) begin
      return 1'b0;
    end
    if (valid && ready) begin
      return 1'b0;
    end
    if (ready) begin
      return 1'b1;
    end
    return $urandom_range(0, 99) < ready_percent;
  endfunction

  // Output sinks with random back-pressure
  always @(posedge clk) begin
    if (!rst) begin
      if (leaf_valid && leaf_ready) begin
        leaves_seen++;
        check_event(1, int'(leaf_data.ray), int'(leaf_data.treelet), int'(leaf_data.node),
                    int'(leaf_data.child), 0, 128'(leaf_data.t_max));
      end
      if (exit_valid && exit_ready) begin
        exits_seen++;
        check_event(2, int'(exit_data.ray), int'(exit_data.treelet), int'(exit_data.node), 0, 0,
                    exit_data.state);
      end
      if (done_valid && done_ready) begin
        dones_seen++;
        check_event(3, int'(done_data.ray), int'(done_data.treelet), 0, 0, int'(done_data.error), '0);
      end
      if (int'(leaf_valid) + int'(exit_valid) + int'(done_valid) > 1) begin
        fail("more than one output valid");
      end
    end
    leaf_ready <= next_ready(leaf_valid, leaf_ready);
    exit_ready <= next_ready(exit_valid, exit_ready);
    done_ready <= next_ready(done_valid, done_ready);
  end

  // Nothing is ready, requested or sent once the lane has registered its reset
  // The AXI4 ready and valid go low a cycle earlier, in every cycle in which the lane's logic is in reset.
  always @(posedge clk) begin
    reset_length <= rst ? reset_length + 1 : 0;
    if (rst && reset_length >= 3
        && (axi_rready || request_valid || axi_arvalid || leaf_valid || exit_valid || done_valid)) begin
      fail("lane output active during reset");
    end
    if (cycle > 0 && dut.rst_q && (axi_rready || axi_arvalid)) begin
      fail("AXI4 ready or valid high while the lane is in reset");
    end
  end

  // No control output is unknown once the lane has registered its reset
  always @(posedge clk) begin
    if (cycle > 3 && ^{request_valid, leaf_valid, exit_valid, done_valid, axi_arvalid, axi_rready,
                         mbist_done, mbist_fail, scan_out} === 1'bx) begin
      fail("control output unknown");
    end
  end

  // Issue slots used and steps replayed, read from inside the lane
  longint unit_phases = 0;
  longint issues = 0;
  longint replays_port = 0;
  longint replays_output = 0;

  always @(posedge clk) begin
    if (!rst && first_grant >= 0 && seen < event_total) begin
      unit_phases += dut.u_slots.phase_entry[2];
      issues += dut.u_slots.issue;
      if (dut.retire_valid && !dut.retire_commit) begin
        if (dut.u_retire.dec_need_word3 && dut.arrival) begin
          replays_port++;
        end else begin
          replays_output++;
        end
      end
    end
  end

  // Requests not yet granted
  int request_queue [$];

  always @(posedge clk) begin
    if (rst) begin
      request_queue.delete();
    end else if (request_valid) begin
      request_queue.push_back(int'(request_free));
      if (request_queue.size() > 1) begin
        fail("second request before the grant");
      end
    end
  end

  // Loads expected on the AXI port, in grant order
  logic [TREELET_W-1:0] load_treelet_queue [$];
  bit load_error_queue [$];

  // Queue side: grant each request with the next rays of one job, then stream them
  typedef enum {QUEUE_IDLE, QUEUE_GRANT, QUEUE_GAP, QUEUE_STREAM} queue_state_e;

  queue_state_e queue_state = QUEUE_IDLE;
  int queue_delay = 0;
  int next_ray = 0;
  int batch_end = 0;
  int batch_treelet = 0;
  bit batch_error = 1'b0;
  int batch_free = 0;
  int batch_count = 0;

  always @(posedge clk) begin
    grant_valid <= 1'b0;
    ray_valid <= 1'b0;
    if (rst) begin
      queue_state <= QUEUE_IDLE;
      next_ray <= 0;
      load_treelet_queue.delete();
      load_error_queue.delete();
    end else begin
      case (queue_state)
        QUEUE_IDLE: begin
          if (!hold_queue && request_queue.size() != 0 && next_ray < ray_total) begin
            batch_free = request_queue.pop_front();
            batch_count = 0;
            batch_treelet = int'(rays[next_ray][267:260]);
            batch_error = rays[next_ray][268];
            while (next_ray + batch_count < ray_total && batch_count < batch_free
                   && int'(rays[next_ray + batch_count][267:260]) == batch_treelet
                   && rays[next_ray + batch_count][268] == batch_error) begin
              batch_count++;
            end
            if (batch_count == 0) begin
              fail("request with no free slot");
            end
            batch_end = next_ray + batch_count;
            queue_delay = $urandom_range(0, 4);
            queue_state <= QUEUE_GRANT;
          end
        end
        QUEUE_GRANT: begin
          if (queue_delay > 0) begin
            queue_delay--;
          end else begin
            grant_valid <= 1'b1;
            grant_treelet <= TREELET_W'(batch_treelet);
            grant_count <= SLOT_COUNT_W'(batch_end - next_ray);
            load_treelet_queue.push_back(TREELET_W'(batch_treelet));
            load_error_queue.push_back(batch_error);
            if (first_grant < 0) begin
              first_grant = cycle;
            end
            queue_delay = $urandom_range(1, 6);
            queue_state <= QUEUE_GAP;
          end
        end
        QUEUE_GAP: begin
          if (queue_delay > 0) begin
            queue_delay--;
          end else begin
            queue_state <= QUEUE_STREAM;
          end
        end
        QUEUE_STREAM: begin
          if ($urandom_range(0, 9) != 0) begin
            ray_valid <= 1'b1;
            ray_data <= rays[next_ray][256:0];
            dispatched++;
            next_ray <= next_ray + 1;
            if (next_ray + 1 == batch_end) begin
              queue_state <= QUEUE_IDLE;
            end
          end
        end
        default: begin
          queue_state <= QUEUE_IDLE;
        end
      endcase
    end
  end

  // Treelet memory on the AXI4 read port
  typedef enum {MEMORY_IDLE, MEMORY_ADDRESS, MEMORY_ACCEPT, MEMORY_GAP, MEMORY_DATA} memory_state_e;

  memory_state_e memory_state = MEMORY_IDLE;
  int memory_delay = 0;
  int beat = 0;
  int memory_treelet = 0;
  bit memory_error = 1'b0;
  int error_beat = 0;
  int next_beat = 0;

  always @(posedge clk) begin
    axi_arready <= 1'b0;
    if (rst) begin
      memory_state <= MEMORY_IDLE;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end else begin
      case (memory_state)
        MEMORY_IDLE: begin
          if (axi_arvalid) begin
            memory_delay = $urandom_range(0, 3);
            memory_state <= MEMORY_ADDRESS;
          end
        end
        MEMORY_ADDRESS: begin
          if (memory_delay > 0) begin
            memory_delay--;
          end else begin
            axi_arready <= 1'b1;
            memory_state <= MEMORY_ACCEPT;
          end
        end
        MEMORY_ACCEPT: begin
          if (!axi_arvalid) begin
            fail("read address withdrawn before it was taken");
          end
          if (load_treelet_queue.size() == 0) begin
            fail("treelet read without a grant");
            memory_state <= MEMORY_IDLE;
          end else begin
            memory_treelet = int'(load_treelet_queue.pop_front());
            memory_error = load_error_queue.pop_front();
            error_beat = $urandom_range(0, 63);
            loads++;
            if (axi_araddr != {TREELET_BASE + 29'(memory_treelet), 11'b0} || axi_arlen != 8'd63
                || axi_arsize != 3'd5 || axi_arburst != 2'b01 || axi_arid != '0) begin
              fail($sformatf("read address %010h len %0d size %0d burst %0d id %0d for treelet %0d", axi_araddr,
                             axi_arlen, axi_arsize, axi_arburst, axi_arid, memory_treelet));
            end
            memory_delay = $urandom_range(2, 10);
            beat = 0;
            memory_state <= MEMORY_GAP;
          end
        end
        MEMORY_GAP: begin
          if (axi_arvalid) begin
            fail("read address held after it was taken");
          end
          if (memory_delay > 0) begin
            memory_delay--;
          end else begin
            memory_state <= MEMORY_DATA;
          end
        end
        MEMORY_DATA: begin
          if (!axi_rvalid || axi_rready) begin
            next_beat = beat + int'(axi_rvalid && axi_rready);
            beat = next_beat;
            if (next_beat == 64) begin
              axi_rvalid <= 1'b0;
              axi_rlast <= 1'b0;
              memory_state <= MEMORY_IDLE;
            end else if ($urandom_range(0, 7) == 0) begin
              axi_rvalid <= 1'b0;
            end else begin
              axi_rvalid <= 1'b1;
              axi_rdata <= nodes[memory_treelet * NODES + next_beat];
              axi_rresp <= (memory_error && next_beat == error_beat) ? 2'b10 : 2'b00;
              axi_rlast <= next_beat == 63;
            end
          end
        end
        default: begin
          memory_state <= MEMORY_IDLE;
        end
      endcase
    end
  end

  // Hold the lane's reset register until the first edge has loaded the reset pin into it
  // Its power-up value is random in a two-state simulation, and the lane's checks trust it.
  initial begin
    force dut.rst_q = 1'b1;
    @(posedge clk);
    #0.1;
    release dut.rst_q;
  end

  initial begin
    bit run_bist;
    if (!$value$plusargs("scene=%s", directory)) begin
      directory = "build/lane/scene1";
    end
    if ($value$plusargs("ready=%d", ready_percent)) begin
      $display("lane_smoke_tb: receiver ready rises in %0d%% of idle cycles", ready_percent);
    end
    void'($value$plusargs("reset_at=%d", reset_at));
    run_bist = $test$plusargs("bist");
    $readmemh({directory, "/counts.hex"}, counts);
    ray_total = int'(counts[0]);
    event_total = int'(counts[1]);
    step_total = int'(counts[2]);
    if (ray_total > MAX_RAYS || event_total > MAX_EVENTS || ray_total == 0) begin
      $display("BENCH FAIL: scene of %0d rays and %0d events does not fit the bench", ray_total, event_total);
      $finish;
    end
    $readmemh({directory, "/nodes.hex"}, nodes);
    $readmemh({directory, "/rays.hex"}, rays, 0, ray_total - 1);
    $readmemh({directory, "/expect.hex"}, expected, 0, event_total - 1);
    $display("lane_smoke_tb: %0d rays, %0d expected events, %0d ray-node steps from %s", ray_total, event_total,
             step_total, directory);

    repeat (12) @(posedge clk);
    rst <= 1'b0;

    // Run the lane's March C- pass before any traffic, with the queue side holding off
    if (run_bist) begin
      mbist_en <= 1'b1;
      @(posedge clk);
      mbist_start <= 1'b1;
      @(posedge clk);
      mbist_start <= 1'b0;
      for (int i = 0; i < BIST_TIMEOUT && !mbist_done; i++) begin
        @(posedge clk);
      end
      if (!mbist_done) begin
        fail("memory BIST never finished");
      end else if (mbist_fail != '0) begin
        fail($sformatf("memory BIST failed, fail bits %b", mbist_fail));
      end else begin
        $display("lane_smoke_tb: memory BIST passed on all %0d macros at cycle %0d", LANE_MACROS, cycle);
      end
      mbist_en <= 1'b0;
      @(posedge clk);
    end

    // Interrupt a first pass with a reset in mid-traffic, then run the whole scene again
    load_expectations();
    hold_queue = 1'b0;
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      $display("lane_smoke_tb: reset at cycle %0d with %0d rays dispatched and %0d events seen", cycle, dispatched,
               seen);
      rst <= 1'b1;
      repeat (RESET_CYCLES) @(posedge clk);
      load_expectations();
      first_grant = -1;
      rst <= 1'b0;
    end

    // Wait for every expected event, or give up
    while (seen < event_total && cycle < TIMEOUT) begin
      @(posedge clk);
      if (cycle % 20000 == 0) begin
        $display("lane_smoke_tb: cycle %0d, %0d rays dispatched, %0d of %0d events", cycle, dispatched, seen,
                 event_total);
      end
    end
    repeat (100) @(posedge clk);

    for (int r = 0; r < MAX_RAYS; r++) begin
      if (ray_next[r] != ray_count[r]) begin
        fail($sformatf("ray %0d: %0d events never came, next kind %0d", r, ray_count[r] - ray_next[r],
                       int'(expected[ray_first[r] + ray_next[r]][167:164])));
      end
    end
    $display("lane_smoke_tb: %0d loads, %0d leaf requests, %0d exits, %0d done reports in %0d cycles", loads,
             leaves_seen, exits_seen, dones_seen, last_event - first_grant);
    $display("lane_smoke_tb: %0d of %0d unit issue slots used, %0d replays for the word-3 port, %0d for a full output queue",
             issues, unit_phases, replays_port, replays_output);
    if (last_event > first_grant) begin
      $display("lane_smoke_tb: %0d ray-node steps per 1000 cycles from first grant to last event",
               longint'(step_total) * 1000 / (last_event - first_grant));
    end
    if (errors == 0 && seen == event_total) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
