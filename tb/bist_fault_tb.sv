// Bowsaw-RTU memory BIST with faulty macro models

`timescale 1ns / 1ps

module bist_fault_tb;

  import rtu_pkg::*;
  import rtu_tb_pkg::*;

  localparam longint TIMEOUT_CYCLES = 20000;

  // BIST_FAIL_LANES has lane L's macros at bits 7L to 7L + 6: node buffers 0 and 1, slot words 0 to 4
  localparam logic [31:0] LANE_NODE_BUFFERS = 32'h0060_C183;
  localparam logic [31:0] LANE_SLOT_WORDS = 32'h0F9F_3E7C;

  real period_ns = 1.0667;
  real csr_period_ns = 10.0;
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;

  logic csr_req;
  logic csr_ack;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic mbist_done;
  logic mbist_fail;
  logic [CHIP_CHAINS-1:0] scan_out;

  // unused functional outputs
  logic launch_ready;
  logic finish_valid;
  logic [FINISH_W-1:0] finish_data;
  logic leaf_valid;
  logic [LEAF_W-1:0] leaf_data;
  logic hit_ready;
  logic arvalid [LANES];
  logic [AXI_ADDR_W-1:0] araddr [LANES];
  logic [7:0] arlen [LANES];
  logic [2:0] arsize [LANES];
  logic [1:0] arburst [LANES];
  logic [AXI_ID_W-1:0] arid [LANES];
  logic rready [LANES];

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
    if (cycle > TIMEOUT_CYCLES) begin
      $display("BENCH FAIL watchdog: BIST run exceeds %0d cycles", TIMEOUT_CYCLES);
      $finish;
    end
  end

  rtu_top dut (
    .clk(clk),
    .csr_clk(csr_clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .launch_valid(1'b0),
    .launch_ready(launch_ready),
    .launch_data('0),
    .finish_valid(finish_valid),
    .finish_ready(1'b0),
    .finish_data(finish_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(1'b0),
    .leaf_data(leaf_data),
    .hit_valid(1'b0),
    .hit_ready(hit_ready),
    .hit_data('0),
    .axi0_arvalid(arvalid[0]),
    .axi0_arready(1'b0),
    .axi0_araddr(araddr[0]),
    .axi0_arlen(arlen[0]),
    .axi0_arsize(arsize[0]),
    .axi0_arburst(arburst[0]),
    .axi0_arid(arid[0]),
    .axi0_rvalid(1'b0),
    .axi0_rready(rready[0]),
    .axi0_rdata('0),
    .axi0_rresp('0),
    .axi0_rlast(1'b0),
    .axi0_rid('0),
    .axi1_arvalid(arvalid[1]),
    .axi1_arready(1'b0),
    .axi1_araddr(araddr[1]),
    .axi1_arlen(arlen[1]),
    .axi1_arsize(arsize[1]),
    .axi1_arburst(arburst[1]),
    .axi1_arid(arid[1]),
    .axi1_rvalid(1'b0),
    .axi1_rready(rready[1]),
    .axi1_rdata('0),
    .axi1_rresp('0),
    .axi1_rlast(1'b0),
    .axi1_rid('0),
    .axi2_arvalid(arvalid[2]),
    .axi2_arready(1'b0),
    .axi2_araddr(araddr[2]),
    .axi2_arlen(arlen[2]),
    .axi2_arsize(arsize[2]),
    .axi2_arburst(arburst[2]),
    .axi2_arid(arid[2]),
    .axi2_rvalid(1'b0),
    .axi2_rready(rready[2]),
    .axi2_rdata('0),
    .axi2_rresp('0),
    .axi2_rlast(1'b0),
    .axi2_rid('0),
    .axi3_arvalid(arvalid[3]),
    .axi3_arready(1'b0),
    .axi3_araddr(araddr[3]),
    .axi3_arlen(arlen[3]),
    .axi3_arsize(arsize[3]),
    .axi3_arburst(arburst[3]),
    .axi3_arid(arid[3]),
    .axi3_rvalid(1'b0),
    .axi3_rready(rready[3]),
    .axi3_rdata('0),
    .axi3_rresp('0),
    .axi3_rlast(1'b0),
    .axi3_rid('0),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .mbist_en(1'b1),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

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

  // Fail bits that the faulty model named by +fault= must set; every macro of that type fails
  function automatic void expected_fails(string fault, output logic [31:0] lanes, output logic [31:0] other,
                                         output bit known);
    known = 1;
    lanes = '0;
    other = '0;
    case (fault)
      "none": ;
      "fakeram7_64x256": lanes = LANE_NODE_BUFFERS;
      "fakeregfile_64x64": lanes = LANE_SLOT_WORDS;
      "fakeram7_256x32": other = 32'h03;
      "fakeregfile_128x64": other = 32'h04;
      "fakeram7_256x256": other = 32'h18;
      "fakeram_256x128": other = 32'h60;
      default: known = 0;
    endcase
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] expect_lanes;
    logic [31:0] expect_other;
    int polls;
    bit known;
    bit failing;
    string fault;

    fault = "none";
    void'($value$plusargs("fault=%s", fault));
    expected_fails(fault, expect_lanes, expect_other, known);
    failing = expect_lanes != 0 || expect_other != 0;
    $display("BIST with fault %s: expecting BIST_FAIL_LANES %h and BIST_FAIL_OTHER %h", fault, expect_lanes, expect_other);
    if (!known) begin
      fail($sformatf("unknown fault %s", fault));
    end

    // Release both resets after their minimum length
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CSR_RESET_CYCLES) @(posedge csr_clk);
        @(negedge csr_clk);
        csr_rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk);
    if (mbist_done || mbist_fail) begin
      fail($sformatf("mbist_done %0d mbist_fail %0d before the run", mbist_done, mbist_fail));
    end

    // Start a full March C- run and wait for done
    u_csr.write(REG_BIST_CONTROL, 32'h1);
    value = '0;
    polls = 0;
    while (!value[0] && polls < 200) begin
      u_csr.read(REG_BIST_STATUS, value);
      polls++;
    end
    $display("BIST_STATUS %h after %0d reads, cycle %0d", value, polls, cycle);

    // Exactly the macros of the faulty type fail
    if (value[2:0] != {1'b0, failing, 1'b1}) begin
      fail($sformatf("BIST_STATUS reads %h, expected done%s", value, failing ? " and fail" : " without fail"));
    end
    u_csr.read(REG_BIST_FAIL_LANES, value);
    $display("BIST_FAIL_LANES %h", value);
    if (value != expect_lanes) begin
      fail($sformatf("BIST_FAIL_LANES reads %h, expected %h", value, expect_lanes));
    end
    u_csr.read(REG_BIST_FAIL_OTHER, value);
    $display("BIST_FAIL_OTHER %h", value);
    if (value != expect_other) begin
      fail($sformatf("BIST_FAIL_OTHER reads %h, expected %h", value, expect_other));
    end
    if (!mbist_done || mbist_fail != failing) begin
      fail($sformatf("mbist_done %0d mbist_fail %0d at the end of the run", mbist_done, mbist_fail));
    end

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
