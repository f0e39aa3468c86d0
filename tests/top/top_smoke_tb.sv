// Top-level smoke bench

`timescale 1ps / 1ps

module top_smoke_tb;
  import rtu_pkg::*;

  localparam int CLK_PS = 1066;
  localparam int CSR_PS = 10000;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  int errors = 0;
  longint cycle = 0;

  always #(CLK_PS / 2) clk = ~clk;
  always #(CSR_PS / 2) csr_clk = ~csr_clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Shader, triangle unit and register port
  logic launch_valid = 1'b0;
  logic launch_ready;
  logic [LAUNCH_W-1:0] launch_data = '0;
  logic finish_valid;
  logic finish_ready = 1'b1;
  logic [FINISH_W-1:0] finish_data;
  logic leaf_valid;
  logic leaf_ready = 1'b1;
  logic [LEAF_W-1:0] leaf_data;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [HIT_W-1:0] hit_data = '0;
  logic csr_req = 1'b0;
  logic csr_ack;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic [CHIP_CHAINS-1:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  // AXI4 read ports, one per lane
  logic [LANES-1:0] arvalid;
  logic [LANES-1:0] arready;
  logic [AXI_ADDR_W-1:0] araddr [LANES];
  logic [7:0] arlen [LANES];
  logic [2:0] arsize [LANES];
  logic [1:0] arburst [LANES];
  logic [AXI_ID_W-1:0] arid [LANES];
  logic [LANES-1:0] rvalid;
  logic [LANES-1:0] rready;
  logic [255:0] rdata [LANES];
  logic [1:0] rresp [LANES];
  logic [LANES-1:0] rlast;
  logic [AXI_ID_W-1:0] rid [LANES];

  rtu_top dut (
    .clk, .csr_clk, .rst_n, .csr_rst_n,
    .launch_valid, .launch_ready, .launch_data,
    .finish_valid, .finish_ready, .finish_data,
    .leaf_valid, .leaf_ready, .leaf_data,
    .hit_valid, .hit_ready, .hit_data,
    .axi0_arvalid(arvalid[0]), .axi0_arready(arready[0]), .axi0_araddr(araddr[0]), .axi0_arlen(arlen[0]),
    .axi0_arsize(arsize[0]), .axi0_arburst(arburst[0]), .axi0_arid(arid[0]), .axi0_rvalid(rvalid[0]),
    .axi0_rready(rready[0]), .axi0_rdata(rdata[0]), .axi0_rresp(rresp[0]), .axi0_rlast(rlast[0]), .axi0_rid(rid[0]),
    .axi1_arvalid(arvalid[1]), .axi1_arready(arready[1]), .axi1_araddr(araddr[1]), .axi1_arlen(arlen[1]),
    .axi1_arsize(arsize[1]), .axi1_arburst(arburst[1]), .axi1_arid(arid[1]), .axi1_rvalid(rvalid[1]),
    .axi1_rready(rready[1]), .axi1_rdata(rdata[1]), .axi1_rresp(rresp[1]), .axi1_rlast(rlast[1]), .axi1_rid(rid[1]),
    .axi2_arvalid(arvalid[2]), .axi2_arready(arready[2]), .axi2_araddr(araddr[2]), .axi2_arlen(arlen[2]),
    .axi2_arsize(arsize[2]), .axi2_arburst(arburst[2]), .axi2_arid(arid[2]), .axi2_rvalid(rvalid[2]),
    .axi2_rready(rready[2]), .axi2_rdata(rdata[2]), .axi2_rresp(rresp[2]), .axi2_rlast(rlast[2]), .axi2_rid(rid[2]),
    .axi3_arvalid(arvalid[3]), .axi3_arready(arready[3]), .axi3_araddr(araddr[3]), .axi3_arlen(arlen[3]),
    .axi3_arsize(arsize[3]), .axi3_arburst(arburst[3]), .axi3_arid(arid[3]), .axi3_rvalid(rvalid[3]),
    .axi3_rready(rready[3]), .axi3_rdata(rdata[3]), .axi3_rresp(rresp[3]), .axi3_rlast(rlast[3]), .axi3_rid(rid[3]),
    .csr_req, .csr_ack, .csr_write, .csr_addr, .csr_wdata, .csr_rdata,
    .scan_en(1'b0), .scan_in('0), .scan_out,
    .mbist_en, .mbist_done, .mbist_fail
  );

  // Scenes over the box [0, 16] on every axis
  // One treelet: node 0 of treelet 0 holds one leaf child.
  // Two treelets: node 0 of treelet 0 holds a leaf and a link to treelet 1, whose node 0 holds a leaf.
  localparam logic [AXI_ADDR_W-1:0] BASE = 40'h00_4000_0000;
  localparam logic [29:0] WHOLE_BOX = {5'd15, 5'd0, 5'd15, 5'd0, 5'd15, 5'd0};
  logic [255:0] root_node;
  logic [255:0] linked_root_node;
  logic [255:0] child_node;
  logic two_treelets = 1'b0;
  logic failing_treelet = 1'b0;

  initial begin
    root_node = '0;
    root_node[NODE_BOUNDS_LSB +: 30] = WHOLE_BOX;
    root_node[NODE_KIND_LSB +: 8] = {2'd0, 2'd0, 2'd0, 2'd3};
    linked_root_node = root_node;
    linked_root_node[NODE_BOUNDS_LSB + 30 +: 30] = WHOLE_BOX;
    linked_root_node[NODE_KIND_LSB +: 8] = {2'd0, 2'd0, 2'd2, 2'd3};
    linked_root_node[NODE_REF_LSB + NODE_REF_W +: NODE_REF_W] = {7'd1, 7'd1};
    child_node = root_node;
  end

  function automatic logic [255:0] memory_word(input logic [AXI_ADDR_W-1:0] address);
    if (address == BASE) begin
      memory_word = two_treelets ? linked_root_node : root_node;
    end else if (two_treelets && address == BASE + 2048) begin
      memory_word = child_node;
    end else begin
      memory_word = '0;
    end
  endfunction

  // AXI4 memory: every burst returns treelet words, all zero but node 0 of treelet 0
  for (genvar n = 0; n < LANES; n++) begin : g_memory
    logic busy = 1'b0;
    logic [AXI_ADDR_W-1:0] address;
    logic [7:0] beats_left;
    logic [AXI_ID_W-1:0] burst_id;

    assign arready[n] = ~busy;
    assign rvalid[n] = busy;
    assign rresp[n] = (failing_treelet && address[AXI_ADDR_W-1:11] == (BASE + 2048) >> 11) ? 2'b10 : 2'b00;
    assign rlast[n] = busy & (beats_left == 8'd0);
    assign rid[n] = burst_id;
    assign rdata[n] = memory_word(address);

    always @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
      end else if (~busy & arvalid[n]) begin
        busy <= 1'b1;
        address <= araddr[n];
        beats_left <= arlen[n];
        burst_id <= arid[n];
        if (araddr[n][10:0] != '0 || arlen[n] != 8'd63 || arsize[n] != 3'd5 || arburst[n] != 2'b01) begin
          $display("ERROR: lane %0d read address %h len %0d size %0d burst %0d", n, araddr[n], arlen[n], arsize[n], arburst[n]);
          errors++;
        end
        $display("[%0d] lane %0d loads treelet at %h", cycle, n, araddr[n]);
      end else if (busy & rready[n]) begin
        address <= address + 32;
        beats_left <= beats_left - 8'd1;
        if (beats_left == 8'd0) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Triangle unit: the leaf of treelet 0 meets ray ID r at t = 2.5 with primitive 40 + r, the leaf
  // of treelet 1 at t = 2.0 with primitive 100 + r; responses come back after a random delay
  localparam logic [31:0] HIT_T = 32'h4020_0000;
  localparam logic [31:0] CLOSER_T = 32'h4000_0000;
  logic [HIT_W-1:0] responses [$];
  longint response_due [$];
  int leaves = 0;
  int max_delay = 1;
  int ready_percent = 100;
  int reset_cycles = 32;

  always @(posedge clk) begin
    if (rst_n & leaf_valid & leaf_ready) begin
      logic [HIT_W-1:0] response;
      logic [RAY_ID_W-1:0] ray;
      ray = leaf_data[LEAF_RAY_LSB +: RAY_ID_W];
      leaves++;
      $display("[%0d] leaf record for ray %0d, reference %h, inverse %h %h %h", cycle, ray,
               leaf_data[LEAF_REF_LSB +: 32], leaf_data[LEAF_INV_LSB +: 32], leaf_data[LEAF_INV_LSB + 32 +: 32],
               leaf_data[LEAF_INV_LSB + 64 +: 32]);
      response = '0;
      response[HIT_RAY_LSB +: RAY_ID_W] = ray;
      response[HIT_FLAG_BIT] = 1'b1;
      if (leaf_data[LEAF_REF_LSB + 8 +: 7] == 7'd1) begin
        response[HIT_T_LSB +: 32] = CLOSER_T;
        response[HIT_PRIM_LSB +: 32] = 32'd100 + 32'(ray);
      end else begin
        response[HIT_T_LSB +: 32] = HIT_T;
        response[HIT_PRIM_LSB +: 32] = 32'd40 + 32'(ray);
      end
      responses.push_back(response);
      response_due.push_back(cycle + 1 + longint'($urandom_range(max_delay - 1)));
      check_leaf(ray);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      responses.delete();
      response_due.delete();
      hit_valid <= 1'b0;
    end
    if (hit_valid & hit_ready) begin
      hit_valid <= 1'b0;
    end
    if (~hit_valid | hit_ready) begin
      foreach (responses[k]) begin
        if (response_due[k] <= cycle) begin
          hit_data <= responses[k];
          hit_valid <= 1'b1;
          responses.delete(k);
          response_due.delete(k);
          break;
        end
      end
    end
  end

  // Random back-pressure on the leaf and finish ports
  always @(posedge clk) begin
    leaf_ready <= $urandom_range(99) < ready_percent;
    finish_ready <= $urandom_range(99) < ready_percent;
  end

  // Launched rays by ID, allocated with the lowest-free rule: a launch takes the lowest ID that is
  // free before its transfer cycle, and a finish transfer frees its ID after that cycle. Transfers
  // while rst_n is low belong to the traffic that the reset ends, so the model starts again from zero.
  logic [LAUNCH_W-1:0] launched [RAYS];
  logic [31:0] inverse_expected [RAYS][3];
  int sequence_of [RAYS];
  bit model_allocated [RAYS];
  int sequence_count = 0;

  function automatic logic [31:0] inverse(input logic [31:0] d);
    logic [47:0] q;
    if (d[30:23] == 8'd0) begin
      return {d[31], 8'hFF, 23'd0};
    end
    if (d[22:0] == '0) begin
      return {d[31], 8'(9'd254 - d[30:23]), 23'd0};
    end
    q = 48'h8000_0000_0000 / {24'd0, 1'b1, d[22:0]};
    return {d[31], 8'(9'd253 - d[30:23]), q[22:0]};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      model_allocated = '{default: 1'b0};
      sequence_count = 0;
    end
    if (launch_valid & launch_ready) begin
      int id;
      id = 0;
      while (model_allocated[id]) begin
        id++;
      end
      model_allocated[id] = 1'b1;
      launched[id] = launch_data;
      sequence_of[id] = sequence_count;
      sequence_count++;
      for (int a = 0; a < 3; a++) begin
        inverse_expected[id][a] = inverse(launch_data[LAUNCH_DIR_LSB + 32*a +: 32]);
      end
    end
    if (rst_n & finish_valid & finish_ready) begin
      int id;
      id = int'(finish_data[FINISH_RAY_LSB +: RAY_ID_W]);
      if (!model_allocated[id] || int'(finish_data[FINISH_SEQ_LSB +: SEQ_W]) != sequence_of[id] % 65536) begin
        $display("ERROR: finish of ray %0d with sequence %0d does not match a launch", id,
                 finish_data[FINISH_SEQ_LSB +: SEQ_W]);
        errors++;
      end
      model_allocated[id] = 1'b0;
    end
  end

  task automatic check_leaf(input logic [RAY_ID_W-1:0] ray);
    if (!model_allocated[ray]) begin
      $display("ERROR: leaf record for ray %0d, which is not in flight", ray);
      errors++;
      return;
    end
    if (leaf_data[LEAF_ORIGIN_LSB +: 96] != launched[ray][LAUNCH_ORIGIN_LSB +: 96]
        || leaf_data[LEAF_TMIN_LSB +: 32] != launched[ray][LAUNCH_TMIN_LSB +: 32]
        || leaf_data[LEAF_REF_LSB +: 32] != (two_treelets && leaf_data[LEAF_REF_LSB + 8 +: 7] == 7'd1 ? 32'h100 : 32'd0)
        || leaf_data[319:297] != '0) begin
      $display("ERROR: leaf record fields of ray %0d: %h", ray, leaf_data);
      errors++;
    end
    for (int a = 0; a < 3; a++) begin
      if (leaf_data[LEAF_INV_LSB + 32*a +: 32] != inverse_expected[ray][a]) begin
        $display("ERROR: ray %0d inverse component %0d is %h, expected %h", ray, a,
                 leaf_data[LEAF_INV_LSB + 32*a +: 32], inverse_expected[ray][a]);
        errors++;
      end
    end
  endtask

  // Register port access on csr_clk
  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_value);
    @(posedge csr_clk);
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    do @(posedge csr_clk); while (!csr_ack);
    read_value = csr_rdata;
    csr_req <= 1'b0;
    do @(posedge csr_clk); while (csr_ack);
  endtask

  task automatic launch(input logic [31:0] origin [3], input logic [31:0] direction [3],
                        input logic [31:0] t_min, input logic [31:0] t_max);
    logic [LAUNCH_W-1:0] data;
    for (int a = 0; a < 3; a++) begin
      data[LAUNCH_ORIGIN_LSB + 32*a +: 32] = origin[a];
      data[LAUNCH_DIR_LSB + 32*a +: 32] = direction[a];
    end
    data[LAUNCH_TMIN_LSB +: 32] = t_min;
    data[LAUNCH_TMAX_LSB +: 32] = t_max;
    @(posedge clk);
    launch_data <= data;
    launch_valid <= 1'b1;
    do @(posedge clk); while (!launch_ready);
    launch_valid <= 1'b0;
  endtask

  // Finish records
  logic [FINISH_W-1:0] finished [$];

  always @(posedge clk) begin
    if (finish_valid & finish_ready) begin
      $display("[%0d] finish: ray %0d sequence %0d hit %0d error %0d t %h prim %0d", cycle,
               finish_data[FINISH_RAY_LSB +: RAY_ID_W], finish_data[FINISH_SEQ_LSB +: SEQ_W],
               finish_data[FINISH_HIT_BIT], finish_data[FINISH_ERROR_BIT],
               finish_data[FINISH_T_LSB +: 32], finish_data[FINISH_PRIM_LSB +: 32]);
      finished.push_back(finish_data);
    end
  end

  task automatic expect_finish(input int ray, input int sequence_number, input logic hit, input logic error,
                               input logic [31:0] t, input logic [31:0] prim);
    logic [FINISH_W-1:0] record;
    record = '0;
    record[FINISH_RAY_LSB +: RAY_ID_W] = RAY_ID_W'(ray);
    record[FINISH_SEQ_LSB +: SEQ_W] = SEQ_W'(sequence_number);
    record[FINISH_HIT_BIT] = hit;
    record[FINISH_ERROR_BIT] = error;
    record[FINISH_T_LSB +: 32] = t;
    record[FINISH_PRIM_LSB +: 32] = prim;
    foreach (finished[k]) begin
      if (finished[k] == record) begin
        finished.delete(k);
        return;
      end
    end
    $display("ERROR: no finish record %h", record);
    errors++;
  endtask

  // Test sequence
  initial begin
    logic [31:0] value;
    logic [31:0] origin [3];
    logic [31:0] direction [3];

    $display("== reset");
    repeat (4) @(posedge csr_clk);
    rst_n <= 1'b1;
    csr_rst_n <= 1'b1;
    repeat (20) @(posedge clk);

    $display("== register port");
    csr_access(1'b0, 8'h00, '0, value);
    if (value != {16'h0B57, 8'd64, 4'd4, 4'(BOX_UNITS)}) begin
      $display("ERROR: CAPABILITY reads %h", value);
      errors++;
    end
    csr_access(1'b1, 8'h04, BASE[31:0], value);
    csr_access(1'b1, 8'h08, {24'd0, BASE[39:32]}, value);
    csr_access(1'b0, 8'h04, '0, value);
    if (value != BASE[31:0]) begin
      $display("ERROR: TREELET_BASE_LO reads %h", value);
      errors++;
    end

    $display("== one ray through the scene");
    origin = '{ONE, ONE, ONE};
    direction = '{ONE, 32'h4040_0000, 32'h3E80_0000};
    launch(origin, direction, 32'h0, 32'h42C8_0000);
    if (inverse_expected[0][1] != 32'h3EAA_AAAA) begin
      $display("ERROR: bench inverse of 3.0 is %h", inverse_expected[0][1]);
      errors++;
    end

    $display("== an invalid launch (t_min above t_max)");
    launch(origin, direction, 32'h4000_0000, ONE);

    fork
      begin
        wait (finished.size() == 2);
      end
      begin
        repeat (20000) @(posedge clk);
        $display("ERROR: time-out waiting for the finish records");
        errors++;
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);

    expect_finish(0, 0, 1'b1, 1'b0, HIT_T, 32'd40);
    expect_finish(1, 1, 1'b0, 1'b1, ONE, 32'd0);
    if (leaves != 1) begin
      $display("ERROR: %0d leaf records, expected 1", leaves);
      errors++;
    end
    csr_access(1'b0, 8'h20, '0, value);
    if (value != 32'h2) begin
      $display("ERROR: ERROR_STATUS reads %h", value);
      errors++;
    end
    csr_access(1'b0, 8'h24, '0, value);
    if (value != 32'h0) begin
      $display("ERROR: RAYS_IN_FLIGHT reads %0d", value);
      errors++;
    end

    $display("== 200 rays through two treelets, random delays and back-pressure");
    two_treelets = 1'b1;
    max_delay = 60;
    ready_percent = 70;
    void'($value$plusargs("delay=%d", max_delay));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("reset=%d", reset_cycles));
    $display("   response delay up to %0d cycles, leaf and finish ready %0d%% of cycles", max_delay, ready_percent);
    leaves = 0;
    fork
      for (int r = 0; r < 200; r++) begin
        origin = '{32'h3F80_0000 + 32'(r * 32'h1_0000), 32'h4000_0000, 32'h4100_0000 - 32'(r * 32'h1000)};
        direction = '{32'h3F80_0000 + 32'(r * 32'h31), 32'hBF00_0000, 32'h4000_0000 + 32'(r * 32'h7)};
        launch(origin, direction, 32'h0, 32'h42C8_0000);
      end
    join_none
    fork
      begin
        int seen;
        seen = 0;
        while (seen < 200) begin
          @(posedge clk);
          if (finish_valid & finish_ready) begin
            seen++;
            if (finish_data[FINISH_HIT_BIT] != 1'b1 || finish_data[FINISH_ERROR_BIT] != 1'b0
                || finish_data[FINISH_T_LSB +: 32] != CLOSER_T
                || finish_data[FINISH_PRIM_LSB +: 32] != 32'd100 + 32'(finish_data[FINISH_RAY_LSB +: RAY_ID_W])) begin
              $display("ERROR: finish record %h", finish_data);
              errors++;
            end
          end
        end
        $display("[%0d] 200 rays finished, %0d leaf records", cycle, leaves);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR: time-out in the two-treelet run");
        errors++;
      end
    join_any
    disable fork;
    if (leaves != 400) begin
      $display("ERROR: %0d leaf records, expected 400", leaves);
      errors++;
    end
    ready_percent = 100;
    finished.delete();

    $display("== activity counters after the idle lanes");
    begin
      logic [31:0] first_cycles;
      logic [31:0] second_cycles;
      logic [31:0] steps [4];
      logic [31:0] busy;
      longint first_written;
      longint second_written;
      longint total_steps;

      // Take a snapshot and read every count
      csr_access(1'b1, 8'h28, 32'h1, value);
      first_written = cycle;
      csr_access(1'b0, 8'h28, '0, value);
      if (value != 32'h0) begin
        $display("ERROR: ACTIVITY_CONTROL reads %h", value);
        errors++;
      end
      csr_access(1'b0, 8'h2C, '0, first_cycles);
      total_steps = 0;
      for (int l = 0; l < 4; l++) begin
        csr_access(1'b0, 8'(8'h30 + 8 * l), '0, steps[l]);
        csr_access(1'b0, 8'(8'h34 + 8 * l), '0, busy);
        $display("   lane %0d: %0d steps, %0d busy unit-cycles", l, steps[l], busy);
        if (busy != 4 * steps[l]) begin
          $display("ERROR: lane %0d busy count %0d is not four per step", l, busy);
          errors++;
        end
        total_steps += steps[l];
      end
      $display("   %0d cycles, %0d steps", first_cycles, total_steps);
      if (total_steps == 0 || first_cycles == 0 || longint'(first_cycles) > first_written) begin
        $display("ERROR: snapshot of %0d cycles and %0d steps after %0d bench cycles", first_cycles, total_steps,
                 first_written);
        errors++;
      end

      // Check that the snapshot holds, and that a second one moves the cycle count alone
      repeat (200) @(posedge clk);
      csr_access(1'b0, 8'h2C, '0, value);
      if (value != first_cycles) begin
        $display("ERROR: ACTIVITY_CYCLES changed from %0d to %0d without a snapshot", first_cycles, value);
        errors++;
      end
      csr_access(1'b1, 8'h28, 32'h1, value);
      second_written = cycle;
      csr_access(1'b0, 8'h2C, '0, second_cycles);
      $display("   second snapshot %0d cycles later, %0d by the bench", second_cycles - first_cycles,
               second_written - first_written);
      if ((second_cycles - first_cycles) > second_written - first_written + 24
          || (second_cycles - first_cycles) + 24 < second_written - first_written) begin
        $display("ERROR: the cycle count moved %0d between snapshots", second_cycles - first_cycles);
        errors++;
      end
      for (int l = 0; l < 4; l++) begin
        csr_access(1'b0, 8'(8'h30 + 8 * l), '0, value);
        if (value != steps[l]) begin
          $display("ERROR: lane %0d counted %0d steps while idle", l, value - steps[l]);
          errors++;
        end
      end
    end

    $display("== 20 rays whose second treelet load fails");
    csr_access(1'b1, 8'h20, 32'h3, value);
    csr_access(1'b0, 8'h20, '0, value);
    if (value != 32'h0) begin
      $display("ERROR: ERROR_STATUS reads %h after clearing", value);
      errors++;
    end
    failing_treelet = 1'b1;
    fork
      for (int r = 0; r < 20; r++) begin
        origin = '{32'h4000_0000, 32'h4000_0000 + 32'(r * 32'h1_0000), 32'h4000_0000};
        direction = '{32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000 + 32'(r * 32'h100)};
        launch(origin, direction, 32'h0, 32'h42C8_0000);
      end
    join_none
    fork
      begin
        int seen;
        seen = 0;
        while (seen < 20) begin
          @(posedge clk);
          if (finish_valid & finish_ready) begin
            seen++;
            if (finish_data[FINISH_HIT_BIT] != 1'b1 || finish_data[FINISH_ERROR_BIT] != 1'b1
                || finish_data[FINISH_T_LSB +: 32] != HIT_T
                || finish_data[FINISH_PRIM_LSB +: 32] != 32'd40 + 32'(finish_data[FINISH_RAY_LSB +: RAY_ID_W])) begin
              $display("ERROR: finish record %h after a failed load", finish_data);
              errors++;
            end
          end
        end
        $display("[%0d] 20 rays finished with the error flag", cycle);
      end
      begin
        repeat (50000) @(posedge clk);
        $display("ERROR: time-out in the failing-load run");
        errors++;
      end
    join_any
    disable fork;
    failing_treelet = 1'b0;
    csr_access(1'b0, 8'h20, '0, value);
    if (value != 32'h0000_0101) begin
      $display("ERROR: ERROR_STATUS reads %h, expected AXI error at treelet 1", value);
      errors++;
    end
    finished.delete();

    $display("== rst_n alone for %0d cycles in mid-traffic, then one ray", reset_cycles);
    fork
      for (int r = 0; r < 40; r++) begin
        origin = '{32'h4000_0000, 32'h4000_0000, 32'h4000_0000 + 32'(r * 32'h1_0000)};
        direction = '{32'h3F80_0000, 32'hBF80_0000, 32'h3F80_0000};
        launch(origin, direction, 32'h0, 32'h42C8_0000);
      end
    join_none
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    disable fork;
    launch_valid <= 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n <= 1'b1;
    finished.delete();
    repeat (10) @(posedge clk);
    csr_access(1'b0, 8'h24, '0, value);
    if (value != 32'h0) begin
      $display("ERROR: RAYS_IN_FLIGHT reads %0d after the reset", value);
      errors++;
    end
    csr_access(1'b1, 8'h04, BASE[31:0], value);
    csr_access(1'b1, 8'h08, {24'd0, BASE[39:32]}, value);
    origin = '{ONE, ONE, ONE};
    direction = '{ONE, ONE, ONE};
    launch(origin, direction, 32'h0, 32'h42C8_0000);
    fork
      wait (finished.size() == 1);
      begin
        repeat (5000) @(posedge clk);
        $display("ERROR: time-out after the reset");
        errors++;
      end
    join_any
    disable fork;
    expect_finish(0, 0, 1'b1, 1'b0, CLOSER_T, 32'd100);

    $display("== csr_rst_n alone for four csr_clk cycles during an access");
    fork
      csr_access(1'b0, 8'h00, '0, value);
    join_none
    repeat (2) @(posedge csr_clk);
    csr_rst_n <= 1'b0;
    repeat (4) @(posedge csr_clk);
    disable fork;
    csr_req <= 1'b0;
    csr_rst_n <= 1'b1;
    csr_access(1'b0, 8'h04, '0, value);
    if (value != BASE[31:0]) begin
      $display("ERROR: TREELET_BASE_LO reads %h after the csr_clk reset", value);
      errors++;
    end

    $display("== rst_n alone during a register read, served after the reset");
    @(negedge clk);
    rst_n <= 1'b0;
    fork
      begin
        repeat (reset_cycles) @(negedge clk);
        rst_n <= 1'b1;
      end
    join_none
    csr_access(1'b0, 8'h04, '0, value);
    if (value != 32'h0) begin
      $display("ERROR: TREELET_BASE_LO reads %h across the reset, expected the reset value", value);
      errors++;
    end

    $display("== memory BIST of every macro");
    @(negedge clk);
    rst_n <= 1'b0;
    mbist_en <= 1'b1;
    repeat (32) @(negedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    csr_access(1'b1, 8'h10, 32'h1, value);
    do begin
      repeat (50) @(posedge csr_clk);
      csr_access(1'b0, 8'h14, '0, value);
    end while (value[0] == 1'b0);
    if (value[1] || !mbist_done || mbist_fail) begin
      $display("ERROR: BIST_STATUS reads %h", value);
      errors++;
    end
    csr_access(1'b0, 8'h18, '0, value);
    $display("BIST_FAIL_LANES %h", value);
    csr_access(1'b0, 8'h1C, '0, value);
    $display("BIST_FAIL_OTHER %h", value);
    $display("[%0d] BIST finished", cycle);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
