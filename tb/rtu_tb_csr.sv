// Bowsaw-RTU testbench register port master

`timescale 1ns / 1ps

module rtu_tb_csr
  import rtu_tb_pkg::*;
(
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  output logic        csr_req,
  input  logic        csr_ack,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata
);

  localparam int TIMEOUT = 400;

  int reset_low = 0;
  bit ack_seen = 0;
  bit rst_seen = 1;
  int transfer_cycles = 0;
  int last_transfer_cycles = 0;
  realtime ack_rise_ns = 0;

  initial begin
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  // Run one four-phase transfer. Call it at a falling csr_clk edge, where it also returns, so
  // that the request is set up half a cycle before the design samples it. A csr_rst_n
  // assertion ends the transfer with ok = 0 and drops the request.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit ok);
    int count;
    ok = 0;
    read_data = '0;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : 32'($urandom);
    count = 0;
    do begin
      @(posedge csr_clk);
      count++;
    end while (csr_rst_n && !csr_ack && count < TIMEOUT);
    if (!csr_rst_n) begin
      @(negedge csr_clk);
      csr_req = 1'b0;
      return;
    end
    if (!csr_ack) begin
      fail($sformatf("register %s of %h got no acknowledge in %0d csr_clk cycles", write ? "write" : "read",
                     address, TIMEOUT));
      @(negedge csr_clk);
      csr_req = 1'b0;
      return;
    end
    read_data = csr_rdata;
    @(negedge csr_clk);
    csr_req = 1'b0;
    count = 0;
    do begin
      @(posedge csr_clk);
      count++;
    end while (csr_rst_n && csr_ack && count < TIMEOUT);
    @(negedge csr_clk);
    if (!csr_rst_n) begin
      return;
    end
    if (csr_ack) begin
      fail($sformatf("register access to %h: acknowledge stays high after the request fell", address));
      return;
    end
    ok = 1;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit ok;
    @(negedge csr_clk);
    access(0, address, '0, data, ok);
    if (!ok) begin
      fail($sformatf("register read of %h did not complete", address));
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    @(negedge csr_clk);
    access(1, address, data, unused, ok);
    if (!ok) begin
      fail($sformatf("register write of %h did not complete", address));
    end
  endtask

  task automatic expect_value(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  // Note when the acknowledge last rose
  always @(posedge csr_ack) begin
    ack_rise_ns = $realtime;
  end

  // Check the four-phase protocol and the reset behavior of the acknowledge
  always @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      reset_low++;
      if (reset_low > CSR_RESET_ENTRY && csr_ack) begin
        fail("csr_ack is high while the register block is in reset");
      end
      rst_seen = 1;
    end else begin
      reset_low = 0;
      if (!rst_seen) begin
        if (csr_ack && !ack_seen && !csr_req) begin
          fail("csr_ack rose without a request");
        end
        if (!csr_ack && ack_seen && csr_req) begin
          fail("csr_ack fell while the request was still high");
        end
      end
      if (csr_req || csr_ack) begin
        transfer_cycles++;
      end else begin
        if (transfer_cycles > 0) begin
          last_transfer_cycles = transfer_cycles;
        end
        transfer_cycles = 0;
      end
      rst_seen = 0;
    end
    ack_seen = csr_ack;
  end

endmodule
