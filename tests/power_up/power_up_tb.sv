// Power-up reset bench of the top

`timescale 1ns / 1ps

module power_up_tb;
  import rtu_pkg::*;

  localparam real CLK_NS = 1.0667;
  localparam real CSR_NS = 10.0;
  localparam int RST_CYCLES = 32;
  localparam int CSR_RST_CYCLES = 8;
  localparam int TIMEOUT = 100;
  localparam int PRINTED = 10;

  // Outputs may keep their power-up value until the reset has passed the synchronizers
  // Both limits count cycles of the output's own clock from that clock's first edge, because either
  // clock may start long after the other.
  localparam int RESET_ENTRY = 8;
  localparam int CSR_RESET_ENTRY = 3;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  real csr_start_ns = 9.0;
  real csr_spread_ns = 0.0;
  real clk_start_ns = 0.0;
  real clk_spread_ns = 0.0;
  int errors = 0;

  // Start clk at time 0, or +clk_start_ns after the first csr_clk edge, plus up to +clk_spread_ns
  initial begin
    if ($value$plusargs("clk_start_ns=%f", clk_start_ns)) begin
      void'($value$plusargs("clk_spread_ns=%f", clk_spread_ns));
      clk_start_ns += clk_spread_ns * real'($urandom_range(999)) / 1000.0;
      @(posedge csr_clk);
      #(clk_start_ns);
      clk = 1'b1;
      $display("power-up: first clk edge at %0.3f ns, %0.3f ns after the first csr_clk edge", $realtime,
               clk_start_ns);
    end
    forever begin
      #(CLK_NS / 2.0) clk = ~clk;
    end
  end

  // Start csr_clk with its first rising edge at +csr_start_ns, plus up to +csr_spread_ns
  // The offset is drawn from +verilator+seed, so the seed alone still repeats a run.
  initial begin
    void'($value$plusargs("csr_start_ns=%f", csr_start_ns));
    void'($value$plusargs("csr_spread_ns=%f", csr_spread_ns));
    csr_start_ns += csr_spread_ns * real'($urandom_range(999)) / 1000.0;
    $display("power-up: both resets low, first csr_clk edge at %0.3f ns", csr_start_ns);
    #(csr_start_ns);
    forever begin
      csr_clk = 1'b1;
      #(CSR_NS / 2.0);
      csr_clk = 1'b0;
      #(CSR_NS / 2.0);
    end
  end

  // Idle shader, triangle unit and memory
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

  logic [LANES-1:0] arvalid;
  logic [AXI_ADDR_W-1:0] araddr [LANES];
  logic [7:0] arlen [LANES];
  logic [2:0] arsize [LANES];
  logic [1:0] arburst [LANES];
  logic [AXI_ID_W-1:0] arid [LANES];
  logic [LANES-1:0] rready;

  rtu_top dut (
    .clk, .csr_clk, .rst_n, .csr_rst_n,
    .launch_valid, .launch_ready, .launch_data,
    .finish_valid, .finish_ready, .finish_data,
    .leaf_valid, .leaf_ready, .leaf_data,
    .hit_valid, .hit_ready, .hit_data,
    .axi0_arvalid(arvalid[0]), .axi0_arready(1'b1), .axi0_araddr(araddr[0]), .axi0_arlen(arlen[0]),
    .axi0_arsize(arsize[0]), .axi0_arburst(arburst[0]), .axi0_arid(arid[0]), .axi0_rvalid(1'b0),
    .axi0_rready(rready[0]), .axi0_rdata('0), .axi0_rresp(2'b00), .axi0_rlast(1'b0), .axi0_rid('0),
    .axi1_arvalid(arvalid[1]), .axi1_arready(1'b1), .axi1_araddr(araddr[1]), .axi1_arlen(arlen[1]),
    .axi1_arsize(arsize[1]), .axi1_arburst(arburst[1]), .axi1_arid(arid[1]), .axi1_rvalid(1'b0),
    .axi1_rready(rready[1]), .axi1_rdata('0), .axi1_rresp(2'b00), .axi1_rlast(1'b0), .axi1_rid('0),
    .axi2_arvalid(arvalid[2]), .axi2_arready(1'b1), .axi2_araddr(araddr[2]), .axi2_arlen(arlen[2]),
    .axi2_arsize(arsize[2]), .axi2_arburst(arburst[2]), .axi2_arid(arid[2]), .axi2_rvalid(1'b0),
    .axi2_rready(rready[2]), .axi2_rdata('0), .axi2_rresp(2'b00), .axi2_rlast(1'b0), .axi2_rid('0),
    .axi3_arvalid(arvalid[3]), .axi3_arready(1'b1), .axi3_araddr(araddr[3]), .axi3_arlen(arlen[3]),
    .axi3_arsize(arsize[3]), .axi3_arburst(arburst[3]), .axi3_arid(arid[3]), .axi3_rvalid(1'b0),
    .axi3_rready(rready[3]), .axi3_rdata('0), .axi3_rresp(2'b00), .axi3_rlast(1'b0), .axi3_rid('0),
    .csr_req, .csr_ack, .csr_write, .csr_addr, .csr_wdata, .csr_rdata,
    .scan_en(1'b0), .scan_in('0), .scan_out,
    .mbist_en, .mbist_done, .mbist_fail
  );

  // Count every error and print the first few
  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Check that the BIST outputs stay low once the reset has reached them
  int clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
    if (clk_cycles > RESET_ENTRY && (mbist_done || mbist_fail)) begin
      fail($sformatf("mbist_done %0d mbist_fail %0d with no BIST run started", mbist_done, mbist_fail));
    end
  end

  // Check that csr_ack stays low until the first request
  int csr_cycles = 0;
  bit requested = 0;

  always @(posedge csr_clk) begin
    csr_cycles++;
    if (csr_cycles > CSR_RESET_ENTRY && !requested && csr_ack) begin
      fail("csr_ack is high before any request");
    end
  end

  // Watch the register block's acknowledge inside the design
  // An access served from the power-up state of the request, address and data flops changes a
  // register only for a few addresses, so the ports alone show few of them. The clk side's
  // acknowledge shows every one.
  always @(posedge dut.cross_acknowledge) begin
    if (rst_n && !requested) begin
      fail("the register block served an access with no request made");
    end
  end

  // Name the registers in messages
  function automatic string register_name(logic [7:0] address);
    case (address)
      8'h00: return "CAPABILITY";
      8'h04: return "TREELET_BASE_LO";
      8'h08: return "TREELET_BASE_HI";
      8'h10: return "BIST_CONTROL";
      8'h14: return "BIST_STATUS";
      8'h18: return "BIST_FAIL_LANES";
      8'h1C: return "BIST_FAIL_OTHER";
      8'h20: return "ERROR_STATUS";
      8'h24: return "RAYS_IN_FLIGHT";
      8'h28: return "ACTIVITY_CONTROL";
      8'h2C: return "ACTIVITY_CYCLES";
      8'h30, 8'h38, 8'h40, 8'h48: return $sformatf("STEPS_LANE%0d", (address - 8'h30) / 8);
      8'h34, 8'h3C, 8'h44, 8'h4C: return $sformatf("BUSY_LANE%0d", (address - 8'h34) / 8);
      default: return "an unmapped address";
    endcase
  endfunction

  // Run one four-phase read, starting at a falling csr_clk edge
  task automatic read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge csr_clk);
    requested = 1;
    csr_write = 1'b0;
    csr_addr = address;
    csr_req = 1'b1;
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
    end while (!csr_ack && waited < TIMEOUT);
    data = csr_rdata;
    if (!csr_ack) begin
      fail($sformatf("read of %s got no acknowledge in %0d csr_clk cycles", register_name(address), TIMEOUT));
    end
    @(negedge csr_clk);
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
    end while (csr_ack && waited < TIMEOUT);
    if (csr_ack) begin
      fail($sformatf("read of %s: csr_ack stays high after the request fell", register_name(address)));
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] expected;

    // Release each reset 1 ps after the last edge of its minimum length
    // Its synchronizer then samples it low on the minimum number of edges and no more, which is the
    // shortest reset that the specification allows.
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #0.001;
        rst_n = 1'b1;
        $display("power-up: rst_n released at %0.3f ns, after %0d clk cycles", $realtime, RST_CYCLES);
      end
      begin
        repeat (CSR_RST_CYCLES) @(posedge csr_clk);
        #0.001;
        csr_rst_n = 1'b1;
        $display("power-up: csr_rst_n released at %0.3f ns, after %0d csr_clk cycles", $realtime,
                 CSR_RST_CYCLES);
      end
    join

    // Read every address of the map, from the first csr_clk cycle after the reset
    for (int address = 8'h00; address <= 8'h4C; address += 4) begin
      expected = address == 0 ? {16'h0B57, 8'(SLOTS), 4'(LANES), 4'(BOX_UNITS)} : 32'h0;
      read(8'(address), value);
      if (address == 8'h14 && value[2]) begin
        fail("BIST_STATUS reads busy, so a BIST run was started with no request made");
      end
      if (value != expected) begin
        fail($sformatf("%s (%h) reads %h after reset, expected %h", register_name(8'(address)), 8'(address),
                       value, expected));
      end
    end
    $display("power-up: %0d registers read, mbist_done %0d, mbist_fail %0d, %0d errors", 8'h4C / 4 + 1, mbist_done,
             mbist_fail, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
