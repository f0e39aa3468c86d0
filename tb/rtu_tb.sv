// Bowsaw-RTU top-level testbench

`timescale 1ns / 1ps

module rtu_tb;

  import rtu_pkg::*;
  import rtu_tb_pkg::*;

  localparam int WATCHDOG_IDLE = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam int READY_TIMEOUT = 200;

  // The paced round offers its first launch this many cycles after its core reset, and every
  // treelet read starts this many cycles after its address
  localparam int PACE_START = 1000;
  localparam int PACE_AXI_LATENCY = 8;

  // A sustained cycle has at least this many rays in flight; a finished ray's ID is taken again a few
  // cycles after its finish record
  localparam int SUSTAINED_LIVE = RAYS - 32;

  // Steps that a box unit may hold between its last busy cycle and its completion
  localparam int STEPS_IN_UNIT = 8;

  // clocks and resets
  real period_ns = 1.0667;
  real csr_period_ns = 10.0;
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;

  // shader and triangle ports
  logic launch_valid;
  logic launch_ready;
  logic [LAUNCH_W-1:0] launch_data;
  logic finish_valid;
  logic finish_ready;
  logic [FINISH_W-1:0] finish_data;
  logic leaf_valid;
  logic leaf_ready;
  logic [LEAF_W-1:0] leaf_data;
  logic hit_valid;
  logic hit_ready;
  logic [HIT_W-1:0] hit_data;

  // treelet reads
  logic axi_arvalid [LANES];
  logic axi_arready [LANES];
  logic [AXI_ADDR_W-1:0] axi_araddr [LANES];
  logic [7:0] axi_arlen [LANES];
  logic [2:0] axi_arsize [LANES];
  logic [1:0] axi_arburst [LANES];
  logic [AXI_ID_W-1:0] axi_arid [LANES];
  logic axi_rvalid [LANES];
  logic axi_rready [LANES];
  logic [255:0] axi_rdata [LANES];
  logic [1:0] axi_rresp [LANES];
  logic axi_rlast [LANES];
  logic [AXI_ID_W-1:0] axi_rid [LANES];
  int axi_loads [LANES];

  // register port, scan and BIST
  logic csr_req;
  logic csr_ack;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic [CHIP_CHAINS-1:0] scan_in = '0;
  logic [CHIP_CHAINS-1:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  // bench state
  int presented_index;
  int triangle_pending;
  int reset_low = 0;
  longint last_progress = 0;
  bit invalid_seen = 0;
  int max_live = 0;
  longint max_cycles = 300000;
  longint released = 0;

  // activity snapshots, with the cycles in which the snapshot write was made
  typedef struct {
    longint write_start;
    longint write_end;
    realtime write_start_ns;
    realtime write_end_ns;
    logic [31:0] cycles;
    logic [31:0] steps [LANES];
    logic [31:0] busy [LANES];
  } snapshot_t;

  snapshot_t snapshots [$];

  // cycles in which nearly every ray ID was in flight and launches were still waiting, from the first cycle
  longint sustained_first = -1;
  bit sustained [$];

  //--------------------------------------------------------------------------
  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(3.1);
    forever begin
      #(csr_period_ns / 2.0) csr_clk = ~csr_clk;
    end
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
  end

  //--------------------------------------------------------------------------
  // Design and bench components

  rtu_top dut (
    .clk(clk),
    .csr_clk(csr_clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_data(launch_data),
    .finish_valid(finish_valid),
    .finish_ready(finish_ready),
    .finish_data(finish_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .axi0_arvalid(axi_arvalid[0]),
    .axi0_arready(axi_arready[0]),
    .axi0_araddr(axi_araddr[0]),
    .axi0_arlen(axi_arlen[0]),
    .axi0_arsize(axi_arsize[0]),
    .axi0_arburst(axi_arburst[0]),
    .axi0_arid(axi_arid[0]),
    .axi0_rvalid(axi_rvalid[0]),
    .axi0_rready(axi_rready[0]),
    .axi0_rdata(axi_rdata[0]),
    .axi0_rresp(axi_rresp[0]),
    .axi0_rlast(axi_rlast[0]),
    .axi0_rid(axi_rid[0]),
    .axi1_arvalid(axi_arvalid[1]),
    .axi1_arready(axi_arready[1]),
    .axi1_araddr(axi_araddr[1]),
    .axi1_arlen(axi_arlen[1]),
    .axi1_arsize(axi_arsize[1]),
    .axi1_arburst(axi_arburst[1]),
    .axi1_arid(axi_arid[1]),
    .axi1_rvalid(axi_rvalid[1]),
    .axi1_rready(axi_rready[1]),
    .axi1_rdata(axi_rdata[1]),
    .axi1_rresp(axi_rresp[1]),
    .axi1_rlast(axi_rlast[1]),
    .axi1_rid(axi_rid[1]),
    .axi2_arvalid(axi_arvalid[2]),
    .axi2_arready(axi_arready[2]),
    .axi2_araddr(axi_araddr[2]),
    .axi2_arlen(axi_arlen[2]),
    .axi2_arsize(axi_arsize[2]),
    .axi2_arburst(axi_arburst[2]),
    .axi2_arid(axi_arid[2]),
    .axi2_rvalid(axi_rvalid[2]),
    .axi2_rready(axi_rready[2]),
    .axi2_rdata(axi_rdata[2]),
    .axi2_rresp(axi_rresp[2]),
    .axi2_rlast(axi_rlast[2]),
    .axi2_rid(axi_rid[2]),
    .axi3_arvalid(axi_arvalid[3]),
    .axi3_arready(axi_arready[3]),
    .axi3_araddr(axi_araddr[3]),
    .axi3_arlen(axi_arlen[3]),
    .axi3_arsize(axi_arsize[3]),
    .axi3_arburst(axi_arburst[3]),
    .axi3_arid(axi_arid[3]),
    .axi3_rvalid(axi_rvalid[3]),
    .axi3_rready(axi_rready[3]),
    .axi3_rdata(axi_rdata[3]),
    .axi3_rresp(axi_rresp[3]),
    .axi3_rlast(axi_rlast[3]),
    .axi3_rid(axi_rid[3]),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  rtu_tb_shader u_shader (
    .clk(clk),
    .rst_n(rst_n),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_data(launch_data),
    .finish_valid(finish_valid),
    .finish_ready(finish_ready),
    .presented_index(presented_index)
  );

  rtu_tb_triangle u_triangle (
    .clk(clk),
    .rst_n(rst_n),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .pending(triangle_pending)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_memory
    rtu_tb_axi_slave u_memory (
      .clk(clk),
      .rst_n(rst_n),
      .lane(2'(lane)),
      .arvalid(axi_arvalid[lane]),
      .arready(axi_arready[lane]),
      .araddr(axi_araddr[lane]),
      .arlen(axi_arlen[lane]),
      .arsize(axi_arsize[lane]),
      .arburst(axi_arburst[lane]),
      .arid(axi_arid[lane]),
      .rvalid(axi_rvalid[lane]),
      .rready(axi_rready[lane]),
      .rdata(axi_rdata[lane]),
      .rresp(axi_rresp[lane]),
      .rlast(axi_rlast[lane]),
      .rid(axi_rid[lane]),
      .loads(axi_loads[lane])
    );
  end

  rtu_tb_csr u_csr (
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  //--------------------------------------------------------------------------
  // Port monitor: every transfer of a cycle is checked here, in a fixed order

  always @(posedge clk) begin
    bit busy;
    int id;

    if (!rst_n) begin
      if (reset_low == 0) begin
        board_clear();
        invalid_seen = 0;
        error_treelets.delete();
        error_cycles.delete();
      end
      reset_low++;

      // Nothing may move once the reset has reached the ports
      if (reset_low > RESET_ENTRY) begin
        busy = launch_ready || hit_ready || finish_valid || leaf_valid;
        for (int lane = 0; lane < LANES; lane++) begin
          busy = busy || axi_arvalid[lane] || axi_rready[lane];
        end
        if (busy) begin
          fail($sformatf("ready or valid asserted %0d cycles into rst_n: launch_ready %0d hit_ready %0d finish_valid %0d leaf_valid %0d",
                         reset_low, launch_ready, hit_ready, finish_valid, leaf_valid));
        end
      end
    end else begin
      if (reset_low > 0) begin
        board_clear();
      end
      reset_low = 0;

      // Finish before hits, so that a hit accepted in the finish cycle counts as outstanding
      if (finish_valid && finish_ready) begin
        id = int'(finish_data[FINISH_RAY_LSB +: RAY_ID_W]);
        board_finish(finish_data, leaf_valid && leaf_data[LEAF_RAY_LSB +: RAY_ID_W] == RAY_ID_W'(id), cycle);
        last_progress = cycle;
      end
      if (hit_valid && hit_ready) begin
        board_hit(hit_data);
        last_progress = cycle;
      end
      if (leaf_valid && leaf_ready) begin
        board_leaf(leaf_data);
        last_progress = cycle;
      end

      // Launch takes the lowest free ID
      if (launch_ready && lowest_free(cycle) < 0) begin
        fail("launch_ready is high while every ray ID is in flight");
      end
      if (launch_valid && launch_ready) begin
        board_launch(presented_index, cycle);
        if (scene_expected[presented_index][71:68] != 0) begin
          invalid_seen = 1;
        end
        last_progress = cycle;
      end
      if (live_count > max_live) begin
        max_live = live_count;
      end
    end

    // Record whether nearly every ray ID is busy while launches wait
    if (sustained_first < 0) begin
      sustained_first = cycle;
    end
    sustained.push_back(rst_n && live_count >= SUSTAINED_LIVE && launch_taken < launch_order.size());

    // Watchdogs
    if (live_count == 0 && !launch_valid) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > WATCHDOG_IDLE) begin
      fail($sformatf("watchdog: %0d rays in flight, launch_valid %0d, and no transfer for %0d cycles", live_count,
                     launch_valid, WATCHDOG_IDLE));
      end_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
      end_run();
    end
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      end_run();
    end
  end

  //--------------------------------------------------------------------------
  // Scan enable

  // Fail every cycle in which scan_en is not 0. Every run of this bench is functional, and the
  // functional and BIST constraints time no setup from scan_in because scan_en is held at 0.
  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      fail($sformatf("scan_en is %b in a functional run", scan_en));
    end
  end

  //--------------------------------------------------------------------------
  // Run helpers

  function automatic void end_run();
    $display("launched %0d, finished %0d (%0d with error, %0d by AXI error), lost to reset %0d, leaf records %0d (%0d repeated), hit responses %0d, most in flight %0d",
             launched, finished, finished_error, finished_axi_error, lost_to_reset, leaf_records, leaf_repeats, hit_responses,
             max_live);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endfunction

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic csr_cycles(int count);
    repeat (count) @(posedge csr_clk);
  endtask

  // Resets change at falling edges, half a cycle away from the design's sampling edge

  task automatic hold_rst(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hold_csr_rst(int cycles);
    @(negedge csr_clk);
    csr_rst_n = 1'b0;
    csr_cycles(cycles);
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
  endtask

  task automatic pulse_rst();
    hold_rst(RESET_CYCLES);
  endtask

  task automatic pulse_csr_rst();
    hold_csr_rst(CSR_RESET_CYCLES);
  endtask

  // Assert both resets from time zero, each for its minimum length
  task automatic power_up();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    fork
      begin
        clk_cycles(RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        csr_cycles(CSR_RESET_CYCLES);
        @(negedge csr_clk);
        csr_rst_n = 1'b1;
      end
    join
  endtask

  // Launch port opens after reset, with every output idle
  task automatic expect_idle_after_reset(bit functional);
    int count;
    count = 0;
    @(posedge clk);
    while (functional && !launch_ready && count < READY_TIMEOUT) begin
      @(posedge clk);
      count++;
    end
    if (functional && !launch_ready) begin
      fail($sformatf("launch_ready still low %0d cycles after reset", READY_TIMEOUT));
    end
    if (finish_valid || leaf_valid || csr_ack || mbist_done || mbist_fail) begin
      fail($sformatf("outputs not idle after reset: finish_valid %0d leaf_valid %0d csr_ack %0d mbist_done %0d mbist_fail %0d",
                     finish_valid, leaf_valid, csr_ack, mbist_done, mbist_fail));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (axi_arvalid[lane]) begin
        fail($sformatf("lane %0d arvalid high after reset with no ray launched", lane));
      end
    end
  endtask

  task automatic wait_drained(int limit, string phase);
    longint start;
    start = cycle;
    @(posedge clk);
    while (!(launch_taken == launch_order.size() && live_count == 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (live_count != 0 || launch_taken != launch_order.size()) begin
      fail($sformatf("%s: %0d rays in flight and %0d not launched after %0d cycles", phase, live_count,
                     launch_order.size() - launch_taken, limit));
    end
    $display("%s: drained at cycle %0d, %0d launched, %0d finished", phase, cycle, launched, finished);
  endtask

  task automatic wait_live(int count, int limit);
    longint start;
    start = cycle;
    while (live_count < count && cycle - start < limit) begin
      @(posedge clk);
    end
  endtask

  function automatic void order_rays(int count, int first);
    for (int i = 0; i < count; i++) begin
      launch_order.push_back((first + i) % ray_count);
    end
  endfunction

  // Launch `count` rays from scene index `first` on, going round a span of `span` rays
  function automatic void order_span(int count, int first, int span);
    for (int i = 0; i < count; i++) begin
      launch_order.push_back((first + i % span) % ray_count);
    end
  endfunction

  // CAPABILITY and the treelet base
  task automatic check_capability();
    logic [31:0] value;
    u_csr.read(REG_CAPABILITY, value);
    if (value[31:16] != CAPABILITY_ID || value[15:8] != 8'(SLOTS) || value[7:4] != 4'(LANES) ||
        value[3:0] != 4'(BOX_UNITS)) begin
      fail($sformatf("CAPABILITY reads %h", value));
    end
  endtask

  task automatic program_base(bit random_base);
    logic [39:0] base;
    logic [31:0] low;
    base = '0;
    if (random_base) begin
      base = {8'($urandom_range(254)), 32'($urandom)};
      base[10:0] = '0;
    end
    low = base[31:0] | 32'($urandom_range(2047));
    u_csr.write(REG_BASE_LO, low);
    u_csr.write(REG_BASE_HI, {24'h0, base[39:32]});
    u_csr.expect_value(REG_BASE_LO, 32'hFFFF_FFFF, base[31:0], "TREELET_BASE_LO");
    u_csr.expect_value(REG_BASE_HI, 32'h0000_00FF, {24'h0, base[39:32]}, "TREELET_BASE_HI");
    treelet_base = base;
  endtask

  // Sticky error flags, then clear them
  task automatic check_error_status(bit expect_axi, bit expect_invalid);
    logic [31:0] value;
    u_csr.read(REG_ERROR_STATUS, value);
    if (value[0] != expect_axi || value[1] != expect_invalid) begin
      fail($sformatf("ERROR_STATUS reads %h, expected AXI error %0d and invalid launch %0d", value, expect_axi,
                     expect_invalid));
    end
    if (expect_axi && error_treelets.size() > 0 && value[14:8] != 7'(error_treelets[0])) begin
      fail($sformatf("ERROR_STATUS holds treelet %0d, the first failing load was treelet %0d", value[14:8],
                     error_treelets[0]));
    end
    u_csr.write(REG_ERROR_STATUS, 32'h0000_0003);
    u_csr.expect_value(REG_ERROR_STATUS, 32'h0000_0003, 32'h0, "ERROR_STATUS after clearing");
  endtask

  task automatic check_in_flight(int expected);
    u_csr.expect_value(REG_RAYS_IN_FLIGHT, 32'h0000_03FF, 32'(expected), "RAYS_IN_FLIGHT");
  endtask

  //--------------------------------------------------------------------------
  // Tests

  task automatic set_stalls();
    launch_gap_pct = 30;
    finish_ready_pct = 50;
    leaf_ready_pct = 50;
    hit_gap_pct = 30;
    hit_latency_min = 0;
    hit_latency_max = 60;
    ar_ready_pct = 40;
    axi_latency_min = 0;
    axi_latency_max = 80;
    beat_gap_pct = 30;
  endtask

  task automatic set_moderate();
    launch_gap_pct = 10;
    finish_ready_pct = 80;
    leaf_ready_pct = 80;
    hit_gap_pct = 10;
    hit_latency_min = 0;
    hit_latency_max = 20;
    ar_ready_pct = 70;
    axi_latency_min = 2;
    axi_latency_max = 24;
    beat_gap_pct = 10;
  endtask

  // Snapshot the activity counts and read them; the snapshot falls inside the write's handshake
  task automatic take_snapshot();
    snapshot_t snapshot;
    snapshot.write_start = cycle;
    snapshot.write_start_ns = $realtime;
    u_csr.write(REG_ACTIVITY_CONTROL, 32'h1);
    snapshot.write_end = cycle;
    snapshot.write_end_ns = $realtime;
    u_csr.read(REG_ACTIVITY_CYCLES, snapshot.cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      u_csr.read(REG_STEPS_LANE0 + 8'(REG_LANE_STRIDE * lane), snapshot.steps[lane]);
      u_csr.read(REG_BUSY_LANE0 + 8'(REG_LANE_STRIDE * lane), snapshot.busy[lane]);
    end
    snapshots.push_back(snapshot);
  endtask

  // True when `history` holds 1 for every cycle from first to last
  function automatic bit held_throughout(ref bit history [$], input longint history_first, input longint first,
                                         input longint last);
    if (history_first < 0 || first < history_first || last - history_first >= history.size()) begin
      return 0;
    end
    for (longint at = first; at <= last; at++) begin
      if (!history[at - history_first]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Longest run of consecutive snapshot intervals that qualify; returns the first and last snapshot
  function automatic void longest_run(bit qualified [$], output int first, output int last);
    int run_start;
    first = -1;
    last = -1;
    run_start = -1;
    for (int interval = 0; interval < qualified.size(); interval++) begin
      if (!qualified[interval]) begin
        run_start = -1;
        continue;
      end
      if (run_start < 0) begin
        run_start = interval;
      end
      if (last < 0 || interval + 1 - run_start > last - first) begin
        first = run_start;
        last = interval + 1;
      end
    end
  endfunction

  function automatic longint snapshot_difference(logic [31:0] later, logic [31:0] earlier);
    return longint'(later - earlier);
  endfunction

  // Steps, busy unit-cycles and cycles between two snapshots
  function automatic void window_counts(int first, int last, output longint cycles, output longint steps,
                                        output longint busy);
    cycles = snapshot_difference(snapshots[last].cycles, snapshots[first].cycles);
    steps = 0;
    busy = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      steps += snapshot_difference(snapshots[last].steps[lane], snapshots[first].steps[lane]);
      busy += snapshot_difference(snapshots[last].busy[lane], snapshots[first].busy[lane]);
    end
  endfunction

  // Check the snapshots against what the ports show. The cycle count starts when the core reset
  // ends, which the synchronizer and the reset registers delay by up to RESET_ENTRY cycles, and each
  // snapshot falls inside its own write. A step keeps its unit busy for four cycles before it
  // completes, so a lane's busy count is at least four times its step count. A replayed attempt
  // is busy without being a step, and the ports do not show replays, so the bench bounds the
  // busy count from above only by the unit-cycles since reset; the probed build bounds it closer.
  function automatic void check_activity(int units);
    longint cycles;
    longint least;
    longint most;
    longint over;
    least = snapshots[0].write_start - released - RESET_ENTRY;
    most = snapshots[0].write_end - released;
    if (longint'(snapshots[0].cycles) < least || longint'(snapshots[0].cycles) > most) begin
      fail($sformatf("first activity snapshot holds cycle count %0d, the ports allow %0d to %0d since rst_n rose",
                     snapshots[0].cycles, least, most));
    end
    foreach (snapshots[i]) begin
      if (i > 0) begin
        cycles = snapshot_difference(snapshots[i].cycles, snapshots[i - 1].cycles);
        least = snapshots[i].write_start - snapshots[i - 1].write_end;
        most = snapshots[i].write_end - snapshots[i - 1].write_start;
        if (cycles < least || cycles > most) begin
          fail($sformatf("activity snapshots %0d and %0d: the cycle count grows by %0d, the writes lie %0d to %0d cycles apart",
                         i - 1, i, cycles, least, most));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        over = longint'(snapshots[i].busy[lane]) - 4 * longint'(snapshots[i].steps[lane]);
        if (over < 0 || longint'(snapshots[i].busy[lane]) > longint'(units) * longint'(snapshots[i].cycles)) begin
          fail($sformatf("activity snapshot %0d, lane %0d: %0d steps and %0d busy unit-cycles in %0d cycles", i, lane,
                         snapshots[i].steps[lane], snapshots[i].busy[lane], snapshots[i].cycles));
        end
      end
    end
  endfunction

  // Find the bench cycle at which each snapshot's counts stand, from the first snapshot, and check
  // that every snapshot equals the bench's own count of committed steps and of stat_busy there.
  // Every attempt, committed or replayed, keeps its unit busy four cycles before it retires, so
  // the busy count lies above four per attempt by at most the STEPS_IN_UNIT attempts a unit may
  // still hold. Returns the offset from the snapshot's cycle count to the probe's index, or -1.
  function automatic longint check_snapshots(int units);
    longint offset;
    longint index;
    longint best_offset;
    longint over;
    int best_agreeing;
    int agreeing;
    bit equal;
    best_offset = -1;
    best_agreeing = -1;
    for (longint at = snapshots[0].write_start - 8; at <= snapshots[0].write_end; at++) begin
      offset = at - probe_first_cycle - longint'(snapshots[0].cycles);
      agreeing = 0;
      foreach (snapshots[i]) begin
        index = longint'(snapshots[i].cycles) + offset;
        if (index < 0 || index >= probe_steps[0].size()) begin
          continue;
        end
        equal = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          equal = equal && probe_steps[lane][index] == snapshots[i].steps[lane] &&
                  probe_busy[lane][index] == snapshots[i].busy[lane];
        end
        agreeing += equal ? 1 : 0;
      end
      if (agreeing > best_agreeing) begin
        best_agreeing = agreeing;
        best_offset = offset;
      end
    end
    $display("activity snapshots: %0d of %0d equal the bench's own counts of committed steps and stat_busy, at cycle count + %0d",
             best_agreeing, snapshots.size(), best_offset + probe_first_cycle);
    foreach (snapshots[i]) begin
      index = longint'(snapshots[i].cycles) + best_offset;
      if (index < 0 || index >= probe_steps[0].size()) begin
        fail($sformatf("activity snapshot %0d: cycle count %0d lies outside the run", i, snapshots[i].cycles));
        continue;
      end
      if (index + probe_first_cycle < snapshots[i].write_start - 8 || index + probe_first_cycle > snapshots[i].write_end) begin
        fail($sformatf("activity snapshot %0d stands at cycle %0d, outside its write (cycles %0d to %0d)", i,
                       index + probe_first_cycle, snapshots[i].write_start, snapshots[i].write_end));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (probe_steps[lane][index] != snapshots[i].steps[lane] || probe_busy[lane][index] != snapshots[i].busy[lane]) begin
          fail($sformatf("activity snapshot %0d, lane %0d: steps %0d and busy %0d, the bench counted %0d and %0d", i, lane,
                         snapshots[i].steps[lane], snapshots[i].busy[lane], probe_steps[lane][index],
                         probe_busy[lane][index]));
        end
        over = longint'(snapshots[i].busy[lane]) - 4 * (longint'(snapshots[i].steps[lane]) +
                                                        longint'(probe_replays[lane][index]));
        if (over < 0 || over > 4 * STEPS_IN_UNIT * units) begin
          fail($sformatf("activity snapshot %0d, lane %0d: %0d busy unit-cycles for %0d steps and %0d replayed attempts",
                         i, lane, snapshots[i].busy[lane], snapshots[i].steps[lane], probe_replays[lane][index]));
        end
      end
    end
    return best_offset;
  endfunction

  // Throughput over the sustained window, counted by the design's activity counters. The window is
  // made of whole intervals between snapshots in which every ray ID stayed in flight with launches
  // waiting. With the probes attached, each of these intervals must also meet the requirement's
  // condition, that every lane's last grant came from a queue of at least 64 rays.
  task automatic test_workload(int count, int first, int span);
    logic [31:0] capability;
    bit drained;
    bit queue_ok [$];
    bit sustained_ok [$];
    int window_first;
    int window_last;
    int queue_first;
    int queue_last;
    longint cycles;
    longint steps;
    longint busy;
    longint idle;
    longint offset;
    longint from_index;
    longint to_index;
    longint classified;
    longint counted;
    real rate;

    u_csr.read(REG_CAPABILITY, capability);
    $display("FIGURE box_units %0d", capability[3:0]);

    // Snapshot registers hold their reset value until the first snapshot
    u_csr.expect_value(REG_ACTIVITY_CONTROL, 32'hFFFF_FFFF, 32'h0, "ACTIVITY_CONTROL");
    u_csr.expect_value(REG_ACTIVITY_CYCLES, 32'hFFFF_FFFF, 32'h0, "ACTIVITY_CYCLES before a snapshot");
    for (int lane = 0; lane < LANES; lane++) begin
      u_csr.expect_value(REG_STEPS_LANE0 + 8'(REG_LANE_STRIDE * lane), 32'hFFFF_FFFF, 32'h0, "STEPS before a snapshot");
      u_csr.expect_value(REG_BUSY_LANE0 + 8'(REG_LANE_STRIDE * lane), 32'hFFFF_FFFF, 32'h0, "BUSY before a snapshot");
    end
    order_span(count, first, span);
    drained = 0;
    fork
      begin
        while (!drained) begin
          take_snapshot();
        end
      end
      begin
        wait_drained(max_cycles, "workload");
        drained = 1;
      end
    join
    take_snapshot();
    check_activity(int'(capability[3:0]));

    // The queue serves waiting lanes in turn, so no lane may fall far behind the others in loads
    $display("treelet loads by lane: %0d %0d %0d %0d", axi_loads[0], axi_loads[1], axi_loads[2], axi_loads[3]);
    for (int lane = 0; lane < LANES; lane++) begin
      if (16 * axi_loads[lane] < load_count) begin
        fail($sformatf("lane %0d made %0d of %0d treelet loads, below a quarter of its share", lane, axi_loads[lane],
                       load_count));
      end
    end

    // Intervals between consecutive snapshots, each from the start of one write to the end of the next
    for (int i = 0; i + 1 < snapshots.size(); i++) begin
      sustained_ok.push_back(held_throughout(sustained, sustained_first, snapshots[i].write_start,
                                             snapshots[i + 1].write_end));
      queue_ok.push_back(probe_attached && held_throughout(probe_deep, probe_first_cycle, snapshots[i].write_start,
                                                             snapshots[i + 1].write_end));
    end
    $display("activity snapshots: %0d, %0d intervals with %0d rays in flight and launches waiting", snapshots.size(),
             sustained_ok.sum() with (int'(item)), SUSTAINED_LIVE);
    longest_run(sustained_ok, window_first, window_last);
    if (window_first < 0) begin
      fail($sformatf("the sustained window is empty: no interval between snapshots kept %0d rays in flight (at most %0d)",
                     SUSTAINED_LIVE, max_live));
      return;
    end
    window_counts(window_first, window_last, cycles, steps, busy);
    idle = longint'(LANES * capability[3:0]) * cycles - busy;
    rate = 1000.0 * real'(steps) / real'(cycles);
    $display("sustained window: snapshots %0d to %0d, %0d cycles (cycles %0d to %0d of the run)", window_first, window_last, cycles,
             snapshots[window_first].write_end, snapshots[window_last].write_end);
    $display("sustained window: %0d ray-node steps, %0d busy and %0d idle unit-cycles of %0d", steps, busy, idle,
             longint'(LANES * capability[3:0]) * cycles);
    $display("FIGURE window_cycles %0d", cycles);
    // Round the figure down, so that it never claims more than the counts give. A cast from real
    // alone rounds to the nearest integer.
    $display("FIGURE node_steps_per_kcycle %0d", longint'($floor(rate)));
    $display("FIGURE sustained_start_ns %0d", longint'(snapshots[window_first].write_end_ns));
    $display("FIGURE sustained_end_ns %0d", longint'(snapshots[window_last].write_end_ns));
    $display("FIGURE treelet_loads %0d", load_count);
    if (step_count > 0 && visit_count > 0) begin
      $display("FIGURE steps_per_visit %0.2f", real'(step_count) / real'(visit_count));
    end
    if (!probe_attached) begin
      $display("sustained window: probes not attached, so the queue condition and the idle causes are not observed in this build");
      return;
    end

    // Probed build: the design's counts against the bench's own, and the window's idle causes
    offset = check_snapshots(int'(capability[3:0]));
    from_index = longint'(snapshots[window_first].cycles) + offset;
    to_index = longint'(snapshots[window_last].cycles) + offset;
    classified = 0;
    for (int cause = 0; cause < CAUSES; cause++) begin
      counted = probe_idle_at(cause, to_index) - probe_idle_at(cause, from_index);
      classified += counted;
      if (cause == CAUSE_ISSUED && counted == 0) begin
        continue;
      end
      $display("idle unit-cycles: %6d (%4.1f%%) %s", counted, 100.0 * real'(counted) / real'(cycles * LANES * capability[3:0]),
               cause_name(cause));
    end
    counted = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      counted += longint'(probe_replays[lane][to_index] - probe_replays[lane][from_index]);
    end
    $display("replayed attempts: %0d, besides the %0d counted steps, for a full output queue or a busy slot word (%0d busy unit-cycles)",
             counted, steps, 4 * counted);
    if (classified != idle) begin
      fail($sformatf("idle causes add up to %0d unit-cycles, the snapshots give %0d", classified, idle));
    end
    if (probe_misaligned[to_index] != probe_misaligned[from_index]) begin
      fail($sformatf("%0d unit-cycles in the window where the unit's busy output disagrees with its issue slot",
                     probe_misaligned[to_index] - probe_misaligned[from_index]));
    end

    // The requirement's condition over the window, and the longest run of intervals that meets it
    $display("grants: %0d, %0d from a queue that surely held 64 rays, %0d unsure; live count below 16, 32, 64, and above: %0d %0d %0d %0d",
             probe_grants, probe_deep_grants, probe_unsure_grants, probe_grant_hist[0], probe_grant_hist[1],
             probe_grant_hist[2], probe_grant_hist[3]);
    for (int interval = window_first; interval < window_last; interval++) begin
      if (!queue_ok[interval]) begin
        fail($sformatf("sustained window interval %0d (cycles %0d to %0d): some lane's last grant came from a queue of fewer than 64 rays",
                       interval, snapshots[interval].write_start, snapshots[interval + 1].write_end));
      end
    end
    longest_run(queue_ok, queue_first, queue_last);
    if (queue_first < 0) begin
      fail("no interval between snapshots in which every lane's last grant came from a queue of 64 rays");
      return;
    end
    window_counts(queue_first, queue_last, cycles, steps, busy);
    $display("queue window: snapshots %0d to %0d, %0d cycles, %0d steps, %0.0f steps per kilocycle", queue_first,
             queue_last, cycles, steps, 1000.0 * real'(steps) / real'(cycles));
  endtask

  task automatic test_one_entry(int count);
    int third;
    third = count / 3;
    axi_latency_min = 0;
    axi_latency_max = 2;
    hit_latency_min = 0;
    hit_latency_max = 3;

    // One ray at a time, so every queue holds a single entry while idle lanes request
    in_flight_cap = 1;
    order_rays(third, 0);
    wait_drained(max_cycles, "one ray in flight");

    // Trickled launches appending to the root queue while it drains
    in_flight_cap = 4;
    launch_gap_pct = 80;
    order_rays(third, third);
    wait_drained(max_cycles, "trickled launches");

    // Bursts from an empty design
    in_flight_cap = RAYS;
    launch_gap_pct = 0;
    for (int burst = 0; burst < 8; burst++) begin
      order_rays(1 + burst % 3, 2 * third + 3 * burst);
      wait_drained(max_cycles, $sformatf("burst %0d", burst));
      clk_cycles(burst * 3);
    end
  endtask

  task automatic test_all512(int count);
    finish_hold = 1;
    order_rays(count, 0);
    wait_live(RAYS, 100000);
    if (live_count != RAYS) begin
      fail($sformatf("only %0d rays in flight with finishes held", live_count));
    end

    // Every ID taken: launch stays closed while finishes are held
    clk_cycles(300);
    check_in_flight(RAYS);
    finish_hold = 0;
    finish_ready_pct = 60;
    wait_drained(max_cycles, "all512");
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int count;
    bit busy_seen;
    u_csr.expect_value(REG_BIST_STATUS, 32'h7, 32'h0, "BIST_STATUS before start");
    u_csr.write(REG_BIST_CONTROL, 32'h1);
    u_csr.expect_value(REG_BIST_CONTROL, 32'h1, 32'h0, "BIST_CONTROL start bit");
    count = 0;
    value = '0;
    busy_seen = 0;
    while (!value[0] && count < 200) begin
      u_csr.read(REG_BIST_STATUS, value);
      busy_seen = busy_seen || value[2];
      count++;
    end
    if (!busy_seen) begin
      fail("BIST_STATUS never showed busy during the run");
    end
    if (!value[0]) begin
      fail($sformatf("BIST_STATUS reads %h after %0d polls", value, count));
      return;
    end
    $display("BIST done after %0d status reads, cycle %0d", count, cycle);
    if (value[2:1] != 2'b00) begin
      fail($sformatf("BIST_STATUS reads %h: fail or busy with every macro good", value));
    end
    u_csr.expect_value(REG_BIST_FAIL_LANES, 32'h0FFF_FFFF, 32'h0, "BIST_FAIL_LANES");
    u_csr.expect_value(REG_BIST_FAIL_OTHER, 32'h0000_007F, 32'h0, "BIST_FAIL_OTHER");
    if (!mbist_done || mbist_fail) begin
      fail($sformatf("mbist_done %0d mbist_fail %0d after a passing run", mbist_done, mbist_fail));
    end
  endtask

  // Read CAPABILITY starting in this csr_clk cycle; call at a falling edge
  task automatic expect_capability(string what);
    logic [31:0] value;
    bit ok;
    u_csr.access(0, REG_CAPABILITY, '0, value, ok);
    if (!ok || value != {CAPABILITY_ID, 8'(SLOTS), 4'(LANES), 4'(BOX_UNITS)}) begin
      fail($sformatf("%s: ok %0d, CAPABILITY %h", what, ok, value));
    end
  endtask

  // rst_n falling at each ns of an access to TREELET_BASE_LO
  localparam int SWEEP_NS = 40;
  localparam logic [31:0] SWEEP_VALUE = 32'hAAAA_0800;

  int sweep_cases [string];

  function automatic real ack_window_ns();
    return ACK_WINDOW_CYCLES * period_ns + ACK_WINDOW_CSR_CYCLES * csr_period_ns;
  endfunction

  // Drop rst_n `delay` ns after csr_req rises and hold it for its minimum. An access acknowledged
  // before the fall or within the window acts on the values from before the reset, and a later one
  // on the reset values.
  task automatic sweep_point(bit write, int delay);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    bit ok;
    bit early;
    realtime fall_ns;
    realtime rise_ns;
    realtime ack_ns;
    realtime distance_ns;
    string kind;
    string side;
    string taken;

    // Set the register for a read, pick a value for a write
    data = '0;
    if (write) begin
      data = {21'($urandom) | 21'h1, 11'h0};
    end else begin
      u_csr.write(REG_BASE_LO, SWEEP_VALUE);
    end

    // Raise the request at a falling csr_clk edge, then drop rst_n
    @(negedge csr_clk);
    fall_ns = $realtime + delay;
    fork
      u_csr.access(write, REG_BASE_LO, data, value, ok);
      begin
        #(delay);
        rst_n = 1'b0;
        clk_cycles(RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
        rise_ns = $realtime;
      end
    join
    ack_ns = u_csr.ack_rise_ns;

    // Sort the acknowledge against the reset
    if (ack_ns < fall_ns) begin
      taken = "before the reset";
    end else if (ack_ns <= fall_ns + ack_window_ns()) begin
      taken = "inside the window";
    end else if (ack_ns > rise_ns) begin
      taken = "after the reset";
    end else begin
      taken = "late in the reset";
    end
    early = ack_ns <= fall_ns + ack_window_ns();
    side = "after";
    distance_ns = ack_ns - fall_ns;
    if (ack_ns < fall_ns) begin
      side = "before";
      distance_ns = fall_ns - ack_ns;
    end

    // Read a write back after the reset
    if (write) begin
      kind = "write";
      u_csr.read(REG_BASE_LO, value);
      expected = early ? 32'h0 : data;
    end else begin
      kind = "read";
      expected = early ? SWEEP_VALUE : 32'h0;
    end
    $display("reset sweep: %s, rst_n %0d ns after csr_req, acknowledged %0.1f ns %s the fall, %s, TREELET_BASE_LO %h",
             kind, delay, distance_ns, side, taken, value);
    sweep_cases[{kind, "s ", taken}]++;
    if (!ok || taken == "late in the reset" || value != expected) begin
      fail($sformatf("%s of TREELET_BASE_LO with rst_n %0d ns after csr_req: ok %0d, acknowledged %s, %h where %h was due",
                     kind, delay, ok, taken, value, expected));
    end
  endtask

  task automatic reset_sweep();
    $display("reset sweep: rst_n 0 to %0d ns after csr_req, window %0.1f ns", SWEEP_NS, ack_window_ns());
    for (int delay = 0; delay <= SWEEP_NS; delay++) begin
      sweep_point(0, delay);
      sweep_point(1, delay);
    end
    foreach (sweep_cases[taken]) begin
      $display("reset sweep: %0d %s", sweep_cases[taken], taken);
    end

    // Leave the treelet base at zero for the traffic
    u_csr.write(REG_BASE_LO, 32'h0);
    u_csr.expect_value(REG_BASE_LO, 32'hFFFF_FFFF, 32'h0, "TREELET_BASE_LO after the reset sweep");
  endtask

  task automatic test_resets(int count);
    logic [31:0] value;
    bit ok;
    int handshake_clk;
    int handshake_csr;
    longint start;
    int chunk;
    chunk = count / 8;
    reset_sweep();
    launch_in_reset = 1;
    set_moderate();

    // Core reset alone in mid-traffic; the launch stays offered, so it meets the first cycle after
    order_rays(4 * chunk, 0);
    wait_live(64, 20000);
    clk_cycles($urandom_range(200, 20));
    $display("rst_n alone at cycle %0d with %0d rays in flight", cycle, live_count);
    fork
      pulse_rst();
      begin
        @(posedge rst_n);
        @(negedge csr_clk);
        expect_capability("read in the first csr_clk cycle after rst_n");
      end
    join

    // Register reset alone in mid-traffic, during a read
    wait_live(32, 20000);
    $display("csr_rst_n alone at cycle %0d with %0d rays in flight", cycle, live_count);
    @(negedge csr_clk);
    fork
      u_csr.access(0, REG_RAYS_IN_FLIGHT, '0, value, ok);
      begin
        csr_cycles($urandom_range(3, 1));
        pulse_csr_rst();
      end
    join
    expect_capability("read in the first cycle after csr_rst_n");

    // Both together in mid-traffic
    wait_live(32, 20000);
    $display("both resets at cycle %0d with %0d rays in flight", cycle, live_count);
    @(negedge csr_clk);
    fork
      pulse_rst();
      begin
        pulse_csr_rst();
        expect_capability("read in the first cycle after both resets");
      end
    join

    // Measure one undisturbed register transfer
    @(negedge csr_clk);
    start = cycle;
    u_csr.access(0, REG_CAPABILITY, '0, value, ok);
    handshake_clk = int'(cycle - start) + 2;
    handshake_csr = u_csr.last_transfer_cycles + 1;
    $display("register transfer: %0d clk cycles, %0d csr_clk cycles", handshake_clk, handshake_csr);

    // Core reset in each clk cycle of a register transfer, with light traffic
    in_flight_cap = 4;
    order_rays(chunk, 4 * chunk);
    for (int offset = 0; offset <= handshake_clk; offset++) begin
      @(negedge csr_clk);
      fork
        begin
          u_csr.access(0, REG_CAPABILITY, '0, value, ok);
          if (!ok || value[31:16] != CAPABILITY_ID) begin
            fail($sformatf("read with rst_n at clk cycle %0d of the transfer: ok %0d data %h", offset, ok, value));
          end
        end
        begin
          clk_cycles(offset);
          pulse_rst();
        end
      join
    end

    // Register reset in each csr_clk cycle of a transfer
    for (int offset = 0; offset <= handshake_csr; offset++) begin
      @(negedge csr_clk);
      fork
        u_csr.access(0, REG_CAPABILITY, '0, value, ok);
        begin
          csr_cycles(offset);
          pulse_csr_rst();
        end
      join
      expect_capability($sformatf("read after csr_rst_n at csr_clk cycle %0d of a transfer", offset));
    end

    // Both resets in each csr_clk cycle of a transfer
    for (int offset = 0; offset <= handshake_csr; offset++) begin
      @(negedge csr_clk);
      fork
        u_csr.access(0, REG_CAPABILITY, '0, value, ok);
        begin
          csr_cycles(offset);
          fork
            pulse_rst();
            pulse_csr_rst();
          join
        end
      join
      expect_capability($sformatf("read after both resets at csr_clk cycle %0d of a transfer", offset));
    end

    // Remaining rays run to the end undisturbed
    in_flight_cap = RAYS;
    order_rays(count - 5 * chunk, 5 * chunk);
    wait_drained(max_cycles, "after resets");
    if (lost_to_reset == 0) begin
      fail("no ray was in flight at any reset");
    end
  endtask

  // Launch rays while every arready is held low, so that the queues fill and the lanes then take
  // full batches at once; the reads are released after the first `held` launches
  task automatic stalled_launches(int count, int held);
    int ready_pct;
    int first;
    ready_pct = ar_ready_pct;
    ar_ready_pct = 0;
    first = launch_taken;
    order_rays(count, 0);
    while (launch_taken - first < held && live_count < RAYS) begin
      @(posedge clk);
    end
    $display("memory stall: %0d rays launched with the treelet reads held, %0d in flight at cycle %0d",
             launch_taken - first, live_count, cycle);
    ar_ready_pct = ready_pct;
  endtask

  // Link round: rays walk treelet 0 and a group of three treelets, with fast hit responses, the first
  // part launched during a memory stall
  task automatic test_links(int count);
    link_round(count);
    leaf_ready_pct = 100;
    finish_ready_pct = 100;
    launch_gap_pct = 0;
    hit_gap_pct = 0;
    hit_latency_min = 0;
    hit_latency_max = 1;
    ar_ready_pct = 100;
    axi_latency_min = 2;
    axi_latency_max = 8;
    beat_gap_pct = 0;
    stalled_launches(count, (count < 480) ? count : 480);
    wait_drained(max_cycles, "link round");
    $display("link round: %0d rays over %0d groups, %0d and %0d of them in groups 10 and 38", count, LINK_GROUPS,
             link_group_rays[10], link_group_rays[38]);
  endtask

  // Halves round: every ray makes 64 leaf records in treelet 0 while no hit response is sent. A ray's
  // eighth record waits with seven open and the lane's later outputs wait behind it, so no ray can
  // leave its lane. Small batches leave each lane a free half and at least 32 free slots, so every
  // lane must load a second treelet into its other half, and no third. The second load of each lane
  // fails while the first batch waits in the other half.
  task automatic test_halves(int count);
    int loads_before [LANES];
    int failed_before;
    int finished_before;
    int loads;

    halves_round(count);
    leaf_ready_pct = 100;
    finish_ready_pct = 100;
    launch_gap_pct = 90;
    ar_ready_pct = 100;
    beat_gap_pct = 0;
    hit_gap_pct = 0;
    hit_latency_min = 0;
    hit_latency_max = 20;

    // Answer each read after 200 to 300 cycles. A failed second load then lands long after the
    // first batch has filled its lane's outputs, so the failed rays wait in the lane as well.
    axi_latency_min = 200;
    axi_latency_max = 300;
    error_loads.delete();
    error_treelets.delete();
    loads_before = axi_loads;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_error_load[lane] = axi_loads[lane] + 1;
    end
    failed_before = finished_axi_error;
    finished_before = finished;
    axi_error_allowed = 1;
    single_visit = 1;
    hits_held = 1;

    // Launch every ray with the responses held, then let the lanes settle
    order_rays(count, 0);
    while (launch_taken < launch_order.size()) begin
      @(posedge clk);
    end
    clk_cycles(1500);
    $display("halves round: %0d rays launched, treelet loads by lane %0d %0d %0d %0d, %0d rays finished, with every hit response held",
             count, axi_loads[0] - loads_before[0], axi_loads[1] - loads_before[1], axi_loads[2] - loads_before[2],
             axi_loads[3] - loads_before[3], finished - finished_before);
    for (int lane = 0; lane < LANES; lane++) begin
      loads = axi_loads[lane] - loads_before[lane];
      if (loads != 2) begin
        fail($sformatf("halves round: lane %0d made %0d treelet loads while its rays could not leave, expected 2, one into each node-buffer half",
                       lane, loads));
      end
    end
    if (finished != finished_before) begin
      fail($sformatf("halves round: %0d rays finished while every hit response was held", finished - finished_before));
    end

    // Release the responses and drain
    hits_held = 0;
    wait_drained(max_cycles, "halves round");
    $display("halves round: %0d rays finished with the AXI error flag after %0d failing loads",
             finished_axi_error - failed_before, error_treelets.size());
    if (finished_axi_error - failed_before < error_treelets.size()) begin
      fail($sformatf("halves round: %0d rays finished with the AXI error flag after %0d failing loads",
                     finished_axi_error - failed_before, error_treelets.size()));
    end
    check_error_status(error_treelets.size() > 0, 0);
    lane_error_load = '{-1, -1, -1, -1};
    single_visit = 0;
  endtask

  // Box rounds: a new root node for each round, changed only while no ray is in flight
  task automatic test_boxes(int count);
    int size;
    int done;
    int round;
    done = 0;
    round = 0;
    while (done < count) begin
      size = (round % 2 == 1) ? 256 : 128;
      size = (count - done < size) ? count - done : size;
      box_round(size, round % 2 == 1);
      if (round % 2 == 1) begin
        stalled_launches(ray_count, size);
      end else begin
        order_rays(size, 0);
      end
      wait_drained(max_cycles, $sformatf("box round %0d", round));
      done += size;
      round++;
    end

    // Count round over every ray ID, each ray kept at seven open leaf records while it has more.
    // Slow answers then let the count rest at each value on its way down.
    count_round(RAYS);
    count_hold = 1;
    finish_hold = 1;
    hit_latency_min = 200;
    hit_latency_max = 600;
    order_rays(RAYS, 0);
    wait_live(RAYS, 100000);
    if (live_count != RAYS) begin
      fail($sformatf("count round: only %0d rays in flight with finishes held", live_count));
    end
    finish_hold = 0;
    wait_drained(max_cycles, "count round");
    count_hold = 0;
    hit_latency_min = 0;
    hit_latency_max = 20;

    // Rounding round: rays whose exit bound meets the entry bound through the far bound's upward term
    rounding_round(96);
    order_rays(96, 0);
    wait_drained(max_cycles, "rounding round");

    // Order round: two inner children whose entries differ by one T21 step
    order_round(64);
    order_rays(64, 0);
    wait_drained(max_cycles, "order round");
    order_clear();
    $display("box rounds: %0d rays, %0d within 24 T21 steps of a decision, %0d leaf records expected, %0d rays checked",
             box_rays, box_close, box_leaves, box_checked);
    $display("order round: %0d rays, each with its nearer inner child one T21 step ahead", order_total);
  endtask

  // Run every ray of another scene once, with moderate stalls, and report repeated leaf records.
  // A scene whose walk does not depend on response timing makes exactly the model's leaf requests,
  // which `leaves` gives when it is not 0.
  task automatic test_then(string cases, string name, int leaves);
    int repeats_before;
    int rays_before;
    int records_before;
    repeats_before = leaf_repeats;
    rays_before = rays_repeating;
    records_before = leaf_records;
    if (!load_scene({cases, "/", name})) begin
      return;
    end
    set_moderate();
    order_rays(ray_count, 0);
    wait_drained(max_cycles, name);
    $display("%s: %0d leaf records repeated by %0d launches, each accepted", name, leaf_repeats - repeats_before,
             rays_repeating - rays_before);
    $display("%s: %0d leaf records", name, leaf_records - records_before);
    if (leaves > 0 && leaf_records - records_before != leaves) begin
      fail($sformatf("%s: %0d leaf records, the model makes %0d", name, leaf_records - records_before, leaves));
    end
  endtask

  // Sequence phase: invalid launches carry the sequence number towards its wrap. The first hit
  // response of one valid ray in each half is held, so the ray of half 0 is unfinished when the
  // number enters half 1 (no wait) and when it wraps to 0x0000 (wait), while the ray of half 1 must
  // not hold up the wrap.
  task automatic test_sequence(int count);
    int valid_index;
    int invalid_index [$];
    int start;
    int first;
    int position_half1;
    int position_wrap;
    int stalled;
    bit finished_phase;
    logic [15:0] last_seq;
    string reach;

    valid_index = -1;
    for (int index = ray_count - 1; index >= 0; index--) begin
      if (scene_expected[index][71:68] != 0) begin
        invalid_index.push_front(index);
      end else if (hit_first[index + 1] > hit_first[index]) begin
        valid_index = index;
      end
    end
    if (valid_index < 0 || invalid_index.size() == 0) begin
      fail("the sequence phase needs a valid ray with a hit and an invalid ray in the scene");
      return;
    end

    // Plan the order: the held rays at the start and just after 0x8000, invalid launches between
    launch_gap_pct = 0;
    finish_ready_pct = 100;
    start = int'(next_seq);
    first = launch_order.size();
    position_half1 = 32'h8001 - start;
    position_wrap = 32'h10000 - start;
    hold_serial[0] = serial;
    hold_serial[1] = serial + position_half1;
    for (int position = 0; position < count; position++) begin
      if (position == 0 || position == position_half1) begin
        launch_order.push_back(valid_index);
      end else begin
        launch_order.push_back(invalid_index[position % invalid_index.size()]);
      end
    end
    if (max_cycles < cycle + 12 * longint'(count) + 50000) begin
      max_cycles = cycle + 12 * longint'(count) + 50000;
    end
    $display("sequence phase: %0d launches from sequence number %h; the wrap to 0x0000 is launch %0d of the phase",
             count, start[15:0], position_wrap);

    // A launch may wait only for a free ID or for the sequence rule
    finished_phase = 0;
    fork
      begin
        stalled = 0;
        while (!finished_phase) begin
          @(posedge clk);
          if (launch_valid && !launch_ready && live_count < RAYS && sequence_blocker() < 0) begin
            stalled++;
          end else begin
            stalled = 0;
          end
          if (stalled == 1000) begin
            fail($sformatf("launch with sequence number %h waits 1000 cycles with free IDs and no ray of its half in flight",
                           next_seq));
          end
        end
      end
      begin
        // Hold the wrap launch back while the ray of half 0 is unfinished, then release it
        if (position_wrap < count) begin
          while (launch_taken < first + position_wrap) begin
            @(posedge clk);
          end
          clk_cycles(2000);
          if (launch_taken != first + position_wrap) begin
            fail("the launch at sequence number 0000 did not wait for the unfinished ray of half 0");
          end
          $display("sequence wrap: releasing the ray of half 0 at cycle %0d", cycle);
        end else begin
          while (launch_taken < launch_order.size()) begin
            @(posedge clk);
          end
        end
        hold_release[0] = 1;
        clk_cycles(2000);
        hold_release[1] = 1;
        wait_drained(max_cycles, "sequence phase");
        finished_phase = 1;
      end
    join
    last_seq = next_seq - 16'd1;
    reach = "short of the wrap, which is launch 65,536";
    if (position_wrap < count) begin
      reach = "through the wrap";
    end
    $display("sequence phase: last sequence number %h after %0d launches since reset, %s", last_seq,
             int'(start) + count, reach);
    hold_serial = '{-1, -1};
  endtask

  // Paced round: a core reset, then a fixed stimulus with constant latencies and in-order hit
  // responses. No random draw reaches the ports, so the round takes the same cycles on every build
  // and from every start state, and it may be held to the figures of the current RTL.
  task automatic test_pace(int count, int first, int hit_latency, longint cycle_limit, longint latency_limit);
    bit programmed;
    bit late;
    longint last_finish;
    longint cycles;
    longint latency;
    longint latency_before;
    int launched_before;

    // Reset the core and offer the first launch a fixed number of cycles after it
    pulse_rst();
    programmed = 0;
    late = 0;
    fork
      begin
        expect_idle_after_reset(1);
        @(negedge csr_clk);
        program_base(1);
        programmed = 1;
      end
      begin
        repeat (PACE_START) @(negedge clk);
        late = !programmed;
      end
    join
    if (late) begin
      fail($sformatf("pace round: TREELET_BASE not written within %0d cycles of the core reset", PACE_START));
    end

    // Constant latencies and no back-pressure; the launch is offered whenever a ray waits
    launch_gap_pct = 0;
    in_flight_cap = RAYS + 1;
    finish_ready_pct = 100;
    finish_hold = 0;
    leaf_ready_pct = 100;
    hit_gap_pct = 0;
    hit_latency_min = hit_latency;
    hit_latency_max = hit_latency;
    odd_latency_min = 0;
    odd_latency_max = 0;
    hits_in_order = 1;
    ar_ready_pct = 100;
    axi_latency_min = PACE_AXI_LATENCY;
    axi_latency_max = PACE_AXI_LATENCY;
    beat_gap_pct = 0;

    // Launch and drain, timed by the monitor's transfer cycles
    latency_before = latency_total;
    launched_before = launched;
    first_launch_cycle = -1;
    order_rays(count, first);
    wait_drained(max_cycles, "pace round");
    hits_in_order = 0;
    in_flight_cap = RAYS;

    // Last finish after the first launch, and the latency of every ray added up
    last_finish = -1;
    foreach (id_freed_cycle[id]) begin
      if (id_freed_cycle[id] > last_finish) begin
        last_finish = id_freed_cycle[id];
      end
    end
    cycles = last_finish - first_launch_cycle;
    latency = latency_total - latency_before;
    $display("pace round: %0d rays from index %0d, hit latency %0d, last finish %0d cycles after the first launch, ray latency %0d cycles in all",
             launched - launched_before, first, hit_latency, cycles, latency);
    if (cycle_limit > 0 && cycles > cycle_limit) begin
      fail($sformatf("pace round: last finish %0d cycles after the first launch, above the limit of %0d", cycles,
                     cycle_limit));
    end
    if (latency_limit > 0 && latency > latency_limit) begin
      fail($sformatf("pace round: ray latency %0d cycles in all, above the limit of %0d", latency, latency_limit));
    end
  endtask

  //--------------------------------------------------------------------------
  // Main sequence

  initial begin
    string scene;
    string cases;
    int seed;
    int count;
    int boxes;
    int launches;
    int links;
    int pace;
    int pace_first;
    int pace_hit;
    longint pace_cycles;
    longint pace_latency;
    int first;
    int span;
    string then_scene;
    int then_leaves;
    bit functional;

    scene = "";
    cases = "tests/cases";
    seed = 1;
    count = 0;
    boxes = 0;
    launches = 0;
    links = 0;
    pace = 0;
    pace_first = 0;
    pace_hit = 4;
    pace_cycles = 0;
    pace_latency = 0;
    first = 0;
    span = 0;
    then_scene = "";
    then_leaves = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("scene=%s", scene));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rays=%d", count));
    void'($value$plusargs("boxes=%d", boxes));
    void'($value$plusargs("launches=%d", launches));
    void'($value$plusargs("links=%d", links));
    void'($value$plusargs("pace=%d", pace));
    void'($value$plusargs("pace_first=%d", pace_first));
    void'($value$plusargs("pace_hit=%d", pace_hit));
    void'($value$plusargs("pace_cycles=%d", pace_cycles));
    void'($value$plusargs("pace_latency=%d", pace_latency));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("span=%d", span));
    void'($value$plusargs("then=%s", then_scene));
    void'($value$plusargs("then_leaves=%d", then_leaves));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    $display("test %s, scene %s, seed %0d, clk period %0.4f ns", test_name, scene, seed, period_ns);

    functional = test_name != "bist";
    mbist_en = !functional;
    if (scene != "") begin
      void'(load_scene({cases, "/", scene}));
    end
    if (functional && !scene_loaded) begin
      fail("this test needs a scene (+scene=NAME)");
      end_run();
    end
    if (count == 0) begin
      count = ray_count;
    end
    if (span == 0) begin
      span = ray_count;
    end

    // Power up and check the idle state
    power_up();
    released = cycle;
    $display("reset released at cycle %0d", cycle);
    expect_idle_after_reset(functional);
    @(negedge csr_clk);
    check_capability();
    program_base(test_name != "resets");

    case (test_name)
      "workload": begin
        test_workload(count, first, span);
      end
      "stalls": begin
        set_stalls();
        order_rays(count, 0);
        wait_drained(max_cycles, "stalls");
      end
      "resets": begin
        test_resets(count);
      end
      "axi_error": begin
        set_moderate();
        error_loads = '{2, 6};
        axi_error_allowed = 1;
        order_rays(count, 0);
        wait_drained(max_cycles, "axi_error");
        if (finished_axi_error < 1 || finished_axi_error > 64 * error_loads.size()) begin
          fail($sformatf("%0d rays finished with the AXI error flag after %0d failing loads", finished_axi_error,
                         error_treelets.size()));
        end
        check_error_status(error_treelets.size() > 0, invalid_seen);
        test_halves(32);
      end
      "bist": begin
        test_bist();

        // Functional traffic after the test, back in functional mode
        if (scene_loaded) begin
          mbist_en = 1'b0;
          pulse_rst();
          expect_idle_after_reset(1);
          @(negedge csr_clk);
          program_base(1);
          order_rays(count, 0);
          wait_drained(max_cycles, "after BIST");
        end
      end
      "one_entry": begin
        test_one_entry(count);
      end
      "hitstorm": begin
        hit_latency_min = 0;
        hit_latency_max = 1;
        odd_latency_min = 1500;
        odd_latency_max = 3000;
        order_rays(count, 0);
        wait_drained(max_cycles, "hitstorm");
      end
      "all512": begin
        test_all512(count);
      end
      "equal_t", "deep", "shortstack", "invalid": begin
        set_moderate();
        order_rays(count, 0);
        wait_drained(max_cycles, test_name);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // A second scene after the test's own traffic
    if (functional && then_scene != "") begin
      test_then(cases, then_scene, then_leaves);
    end

    // Sequence and box phases after the test's own traffic
    if (functional && launches > 0) begin
      test_sequence(launches);
    end
    if (functional && boxes > 0) begin
      test_boxes(boxes);
    end
    if (functional && links > 0) begin
      test_links(links);
    end
    if (functional && pace > 0) begin
      test_pace(pace, pace_first, pace_hit, pace_cycles, pace_latency);
    end

    // Nothing left in flight, and the sticky flags match what was launched
    if (functional) begin
      check_in_flight(0);
      if (test_name != "axi_error" && test_name != "resets") begin
        check_error_status(0, invalid_seen);
      end
      if (test_name == "invalid" && !invalid_seen) begin
        fail("the invalid scene launched no invalid ray");
      end
    end
    end_run();
  end

endmodule
