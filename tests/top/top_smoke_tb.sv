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

  // Scene: treelet 0, node 0 holds one leaf child over the box [0, 16] on every axis
  localparam logic [AXI_ADDR_W-1:0] BASE = 40'h00_4000_0000;
  logic [255:0] root_node;

  initial begin
    root_node = '0;
    root_node[NODE_BOUNDS_LSB +: 30] = {5'd15, 5'd0, 5'd15, 5'd0, 5'd15, 5'd0};
    root_node[NODE_KIND_LSB +: 8] = {2'd0, 2'd0, 2'd0, 2'd3};
  end

  // AXI4 memory: every burst returns treelet words, all zero but node 0 of treelet 0
  for (genvar n = 0; n < LANES; n++) begin : g_memory
    logic busy = 1'b0;
    logic [AXI_ADDR_W-1:0] address;
    logic [7:0] beats_left;
    logic [AXI_ID_W-1:0] burst_id;

    assign arready[n] = ~busy;
    assign rvalid[n] = busy;
    assign rresp[n] = 2'b00;
    assign rlast[n] = busy & (beats_left == 8'd0);
    assign rid[n] = burst_id;
    assign rdata[n] = (address == BASE) ? root_node : '0;

    always @(posedge clk) begin
      if (~busy & arvalid[n]) begin
        busy <= 1'b1;
        address <= araddr[n];
        beats_left <= arlen[n];
        burst_id <= arid[n];
        if (araddr[n] != BASE || arlen[n] != 8'd63 || arsize[n] != 3'd5 || arburst[n] != 2'b01) begin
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

  // Triangle unit: every leaf of ray index r holds primitive 40 + r at t = 2.5
  localparam logic [31:0] HIT_T = 32'h4020_0000;
  logic [HIT_W-1:0] responses [$];
  int leaves = 0;

  always @(posedge clk) begin
    if (leaf_valid & leaf_ready) begin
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
      response[HIT_T_LSB +: 32] = HIT_T;
      response[HIT_PRIM_LSB +: 32] = 32'd40 + 32'(ray);
      responses.push_back(response);
      check_leaf(ray);
    end
  end

  always @(posedge clk) begin
    if (hit_valid & hit_ready) begin
      hit_valid <= 1'b0;
    end
    if ((~hit_valid | hit_ready) && responses.size() != 0 && cycle % 5 == 0) begin
      hit_data <= responses.pop_front();
      hit_valid <= 1'b1;
    end
  end

  // Launched rays and their expected leaf records
  logic [LAUNCH_W-1:0] launched [int];
  logic [31:0] inverse_expected [int][3];

  task automatic check_leaf(input logic [RAY_ID_W-1:0] ray);
    if (!launched.exists(ray)) begin
      $display("ERROR: leaf record for ray %0d, which was never launched", ray);
      errors++;
      return;
    end
    if (leaf_data[LEAF_ORIGIN_LSB +: 96] != launched[ray][LAUNCH_ORIGIN_LSB +: 96]
        || leaf_data[LEAF_TMIN_LSB +: 32] != launched[ray][LAUNCH_TMIN_LSB +: 32]
        || leaf_data[LEAF_REF_LSB +: 32] != 32'd0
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
    inverse_expected[0] = '{ONE, 32'h3EAA_AAAA, 32'h4080_0000};
    launched[0] = {32'h42C8_0000, 32'h0, direction[2], direction[1], direction[0], origin[2], origin[1], origin[0]};
    launch(origin, direction, 32'h0, 32'h42C8_0000);

    $display("== an invalid launch (t_min above t_max)");
    launched[1] = '0;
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

    $display("== memory BIST of every macro");
    mbist_en <= 1'b1;
    repeat (4) @(posedge clk);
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
