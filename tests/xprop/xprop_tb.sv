// Four-state reset bench of the top

`timescale 1ps / 1ps

module xprop_tb;
  import rtu_pkg::*;

  localparam int CLK_PS = 1066;
  localparam int CSR_PS = 10000;
  localparam int RST_CYCLES = 32;
  localparam int CSR_RST_CYCLES = 8;
  localparam int RUN_CYCLES = 500;
  localparam int PRINTED = 10;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;

  always #(CLK_PS / 2) clk = ~clk;

  // Start csr_clk with its first rising edge at +csr_phase_ps
  int csr_phase_ps = CSR_PS / 2;

  initial begin
    void'($value$plusargs("csr_phase_ps=%d", csr_phase_ps));
    #(csr_phase_ps);
    forever begin
      csr_clk = 1'b1;
      #(CSR_PS / 2);
      csr_clk = 1'b0;
      #(CSR_PS / 2);
    end
  end

  // Idle sources: valids low, readies high, every data input unknown
  logic launch_valid = 1'b0;
  logic launch_ready;
  logic [LAUNCH_W-1:0] launch_data = 'x;
  logic finish_valid;
  logic finish_ready = 1'b1;
  logic [FINISH_W-1:0] finish_data;
  logic leaf_valid;
  logic leaf_ready = 1'b1;
  logic [LEAF_W-1:0] leaf_data;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [HIT_W-1:0] hit_data = 'x;
  logic csr_req = 1'b0;
  logic csr_ack;
  logic csr_write = 1'bx;
  logic [7:0] csr_addr = 'x;
  logic [31:0] csr_wdata = 'x;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic [CHIP_CHAINS-1:0] scan_in = 'x;
  logic [CHIP_CHAINS-1:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  logic axi0_arvalid, axi1_arvalid, axi2_arvalid, axi3_arvalid;
  logic axi0_rready, axi1_rready, axi2_rready, axi3_rready;
  logic [AXI_ADDR_W-1:0] axi0_araddr, axi1_araddr, axi2_araddr, axi3_araddr;
  logic [7:0] axi0_arlen, axi1_arlen, axi2_arlen, axi3_arlen;
  logic [2:0] axi0_arsize, axi1_arsize, axi2_arsize, axi3_arsize;
  logic [1:0] axi0_arburst, axi1_arburst, axi2_arburst, axi3_arburst;
  logic [AXI_ID_W-1:0] axi0_arid, axi1_arid, axi2_arid, axi3_arid;
  logic axi0_arready = 1'b1, axi1_arready = 1'b1, axi2_arready = 1'b1, axi3_arready = 1'b1;
  logic axi0_rvalid = 1'b0, axi1_rvalid = 1'b0, axi2_rvalid = 1'b0, axi3_rvalid = 1'b0;
  logic [255:0] axi0_rdata = 'x, axi1_rdata = 'x, axi2_rdata = 'x, axi3_rdata = 'x;
  logic [1:0] axi0_rresp = 'x, axi1_rresp = 'x, axi2_rresp = 'x, axi3_rresp = 'x;
  logic axi0_rlast = 1'bx, axi1_rlast = 1'bx, axi2_rlast = 1'bx, axi3_rlast = 1'bx;
  logic [AXI_ID_W-1:0] axi0_rid = 'x, axi1_rid = 'x, axi2_rid = 'x, axi3_rid = 'x;

  rtu_top dut (.*);

  // Check one control output, counting every cycle in which it is unknown
  int unknown = 0;
  int samples = 0;

  task automatic check(input string name, input logic value);
    samples++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= PRINTED)
        $display("ERROR %0t ps: %s is %b", $time, name, value);
    end
  endtask

  // Sample between edges, each domain from the release of its own reset
  logic core_checked = 1'b0;
  logic csr_checked = 1'b0;

  always @(negedge clk) begin
    if (core_checked) begin
      check("launch_ready", launch_ready);
      check("finish_valid", finish_valid);
      check("leaf_valid", leaf_valid);
      check("hit_ready", hit_ready);
      check("mbist_done", mbist_done);
      check("mbist_fail", mbist_fail);
      check("axi0_arvalid", axi0_arvalid);
      check("axi1_arvalid", axi1_arvalid);
      check("axi2_arvalid", axi2_arvalid);
      check("axi3_arvalid", axi3_arvalid);
      check("axi0_rready", axi0_rready);
      check("axi1_rready", axi1_rready);
      check("axi2_rready", axi2_rready);
      check("axi3_rready", axi3_rready);
    end
  end

  always @(negedge csr_clk) begin
    if (csr_checked)
      check("csr_ack", csr_ack);
  end

  // Run one four-phase register access and return the read data
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge csr_clk);
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < 100) begin
      @(posedge csr_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      $display("ERROR %0t ps: no csr_ack within 100 csr_clk cycles for address 0x%02h", $time, address);
      unknown++;
    end
    read_data = csr_rdata;
    csr_req <= 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < 100) begin
      @(posedge csr_clk);
      waited++;
    end
    csr_write <= 1'bx;
    csr_addr <= 'x;
    csr_wdata <= 'x;
  endtask

  // Read the registers that a served write can change, unknown bits included
  // TREELET_BASE_LO and _HI, BIST_STATUS, ERROR_STATUS and the snapshot of the cycle count must read 0.
  localparam int CHECKED = 5;
  localparam logic [8*CHECKED-1:0] CHECKED_ADDRESS = {8'h2C, 8'h20, 8'h14, 8'h08, 8'h04};
  int wrong = 0;

  task automatic expect_reset_values();
    logic [31:0] read_data;
    for (int i = 0; i < CHECKED; i++) begin
      access(1'b0, CHECKED_ADDRESS[8*i +: 8], 32'h0, read_data);
      if (read_data !== 32'h0) begin
        wrong++;
        $display("ERROR %0t ps: register 0x%02h reads 0x%08h after reset, expected 0x00000000", $time,
                 CHECKED_ADDRESS[8*i +: 8], read_data);
      end
    end
    $display("xprop: %0d registers read after reset, %0d not at their reset value", CHECKED, wrong);
  endtask

  // Hold each reset for exactly its minimum, then release it between edges
  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
    $display("xprop: rst_n released at %0t ps after %0d clk cycles", $time, RST_CYCLES);
  end

  initial begin
    logic [31:0] read_data;
    $display("xprop: all state unknown, both resets asserted, first csr_clk edge at %0d ps", csr_phase_ps);
    repeat (CSR_RST_CYCLES) @(posedge csr_clk);
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
    csr_checked = 1'b1;
    $display("xprop: csr_rst_n released at %0t ps after %0d csr_clk cycles", $time, CSR_RST_CYCLES);

    expect_reset_values();
    access(1'b0, 8'h00, 32'h0, read_data);
    $display("xprop: CAPABILITY reads 0x%08h", read_data);
    access(1'b1, 8'h04, 32'h0000_0800, read_data);
    access(1'b0, 8'h04, 32'h0, read_data);
    $display("xprop: TREELET_BASE_LO reads 0x%08h after writing 0x00000800", read_data);

    repeat (RUN_CYCLES) @(posedge clk);
    $display("xprop: %0d samples of 15 control outputs, %0d unknown", samples, unknown);
    if (unknown == 0 && wrong == 0 && samples > 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end
endmodule
