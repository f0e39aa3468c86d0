// Lane smoke bench: one lane, its queue handshake, AXI memory and output sinks

`timescale 1ns / 1ps

module lane_smoke_tb;

  import rtu_pkg::*;

  localparam int MAX_RAYS = 512;
  localparam int MAX_EVENTS = 8192;
  localparam int TIMEOUT = 400000;
  localparam logic [AXI_ADDR_W-12:0] TREELET_BASE = 29'h0123_4567 & 29'h1FFF_FFFF;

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

  // scoreboard
  event_t pending [MAX_RAYS][$];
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
  string directory;

  // requests not yet granted
  int request_queue [$];

  always @(posedge clk) begin
    if (!rst && request_valid) begin
      request_queue.push_back(int'(request_free));
      if (request_queue.size() > 1) begin
        fail("second request before the grant");
      end
    end
  end

  // load expectations, in grant order
  logic [TREELET_W-1:0] load_treelet_queue [$];
  bit load_error_queue [$];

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
    .mbist_en(1'b0),
    .mbist_start(1'b0),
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

  // Check one event against the head of its ray's list
  task automatic check_event(input int kind, input int ray, input int treelet, input int node, input int child,
                             input int error, input logic [127:0] payload);
    event_t want;
    seen++;
    last_event = cycle;
    if (pending[ray].size() == 0) begin
      fail($sformatf("ray %0d: unexpected event kind %0d treelet %0d node %0d", ray, kind, treelet, node));
      return;
    end
    want = pending[ray].pop_front();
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
    leaf_ready <= $urandom_range(0, 99) < ready_percent;
    exit_ready <= $urandom_range(0, 99) < ready_percent;
    done_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // Nothing is ready or requested while the lane is in reset
  always @(posedge clk) begin
    if (rst && cycle > 2 && (axi_rready || request_valid || axi_arvalid || leaf_valid || exit_valid || done_valid)) begin
      fail("lane output active during reset");
    end
  end

  // Queue side: grant each request with the next rays, then stream them
  initial begin : queue_side
    int next_ray;
    next_ray = 0;
    @(negedge rst);
    forever begin
      @(posedge clk);
      if (request_queue.size() != 0 && next_ray < ray_total) begin
        automatic int treelet = int'(rays[next_ray][267:260]);
        automatic bit error = rays[next_ray][268];
        automatic int free = request_queue.pop_front();
        automatic int count = 0;
        while (next_ray + count < ray_total && count < free
               && int'(rays[next_ray + count][267:260]) == treelet && rays[next_ray + count][268] == error) begin
          count++;
        end
        if (count == 0) begin
          fail("request with no free slot");
          continue;
        end
        repeat ($urandom_range(0, 4)) @(posedge clk);
        load_treelet_queue.push_back(TREELET_W'(treelet));
        load_error_queue.push_back(error);
        if (first_grant < 0) begin
          first_grant = cycle;
        end
        grant_valid <= 1'b1;
        grant_treelet <= TREELET_W'(treelet);
        grant_count <= SLOT_COUNT_W'(count);
        @(posedge clk);
        grant_valid <= 1'b0;
        repeat ($urandom_range(1, 6)) @(posedge clk);
        for (int i = 0; i < count; i++) begin
          ray_valid <= 1'b1;
          ray_data <= rays[next_ray + i][256:0];
          dispatched++;
          @(posedge clk);
          ray_valid <= 1'b0;
          if ($urandom_range(0, 9) == 0) begin
            repeat ($urandom_range(1, 3)) @(posedge clk);
          end
        end
        next_ray += count;
      end
    end
  end

  // Treelet memory on the AXI4 read port
  initial begin : memory_side
    @(negedge rst);
    forever begin
      automatic int treelet;
      automatic bit error;
      automatic int error_beat;
      @(posedge clk);
      if (!axi_arvalid) begin
        continue;
      end
      repeat ($urandom_range(0, 3)) @(posedge clk);
      axi_arready <= 1'b1;
      @(posedge clk);
      axi_arready <= 1'b0;
      if (load_treelet_queue.size() == 0) begin
        fail("treelet read without a grant");
        continue;
      end
      treelet = int'(load_treelet_queue.pop_front());
      error = load_error_queue.pop_front();
      error_beat = $urandom_range(0, 63);
      loads++;
      if (axi_araddr != {TREELET_BASE + 29'(treelet), 11'b0} || axi_arlen != 8'd63 || axi_arsize != 3'd5
          || axi_arburst != 2'b01 || axi_arid != '0) begin
        fail($sformatf("read address %010h len %0d size %0d burst %0d id %0d for treelet %0d", axi_araddr, axi_arlen,
                       axi_arsize, axi_arburst, axi_arid, treelet));
      end
      repeat ($urandom_range(2, 10)) @(posedge clk);
      for (int beat = 0; beat < 64; beat++) begin
        if ($urandom_range(0, 7) == 0) begin
          axi_rvalid <= 1'b0;
          repeat ($urandom_range(1, 3)) @(posedge clk);
        end
        axi_rvalid <= 1'b1;
        axi_rdata <= nodes[treelet * NODES + beat];
        axi_rresp <= (error && beat == error_beat) ? 2'b10 : 2'b00;
        axi_rlast <= beat == 63;
        @(posedge clk);
        while (!axi_rready) begin
          @(posedge clk);
        end
      end
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("scene=%s", directory)) begin
      directory = "build/lane_helper/scene1";
    end
    if ($value$plusargs("ready=%d", ready_percent)) begin
      $display("lane_smoke_tb: outputs ready %0d%% of cycles", ready_percent);
    end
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
    for (int i = 0; i < event_total; i++) begin
      pending[int'(expected[i][160:152])].push_back(expected[i]);
    end
    $display("lane_smoke_tb: %0d rays, %0d expected events, %0d ray-node steps from %s", ray_total, event_total,
             step_total, directory);

    repeat (12) @(posedge clk);
    rst <= 1'b0;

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
      if (pending[r].size() != 0) begin
        fail($sformatf("ray %0d: %0d events never came, next kind %0d", r, pending[r].size(),
                       int'(pending[r][0][167:164])));
      end
    end
    $display("lane_smoke_tb: %0d loads, %0d leaf requests, %0d exits, %0d done reports in %0d cycles", loads,
             leaves_seen, exits_seen, dones_seen, last_event - first_grant);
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
