// Bowsaw-RTU testbench treelet memory

`timescale 1ns / 1ps

module rtu_tb_axi_slave
  import rtu_pkg::*;
  import rtu_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            lane,
  input  logic                  arvalid,
  output logic                  arready,
  input  logic [AXI_ADDR_W-1:0] araddr,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,
  input  logic [AXI_ID_W-1:0]   arid,
  output logic                  rvalid,
  input  logic                  rready,
  output logic [255:0]          rdata,
  output logic [1:0]            rresp,
  output logic                  rlast,
  output logic [AXI_ID_W-1:0]   rid,
  output int                    loads
);

  typedef struct {
    int treelet;
    longint start_cycle;
    int error_beat;
  } burst_t;

  burst_t bursts [$];
  int beat = 0;
  bit ar_waiting = 0;
  logic [AXI_ADDR_W-1:0] ar_held = '0;
  logic [7:0] ar_len_held = '0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    rid = '0;
    loads = 0;
  end

  always @(posedge clk) begin
    burst_t burst;
    logic [AXI_ADDR_W-1:0] offset;
    bit error;

    if (!rst_n) begin
      // Drop the queued and running bursts
      bursts.delete();
      beat = 0;
      ar_waiting = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= '0;
    end else begin
      // Address channel holds its request until accepted
      if (ar_waiting && (!arvalid || araddr != ar_held || arlen != ar_len_held)) begin
        fail($sformatf("lane %0d AR request changed or dropped before arready", lane));
      end
      ar_waiting = arvalid && !arready;
      ar_held = araddr;
      ar_len_held = arlen;

      // Accept and check a treelet read
      if (arvalid && arready) begin
        offset = araddr - treelet_base;
        if (arlen != 8'd63 || arsize != 3'd5 || arburst != 2'd1 || arid != '0) begin
          fail($sformatf("lane %0d AR with len %0d size %0d burst %0d id %0d", lane, arlen, arsize, arburst, arid));
        end
        if (offset[10:0] != 0 || offset >= 40'(TREELETS * 2048)) begin
          fail($sformatf("lane %0d AR address %h outside the treelets at %h", lane, araddr, treelet_base));
        end
        burst.treelet = int'(offset[17:11]);
        burst.start_cycle = cycle + $urandom_range(axi_latency_max, axi_latency_min);
        burst.error_beat = -1;
        foreach (error_loads[i]) begin
          if (error_loads[i] == load_count) begin
            burst.error_beat = $urandom_range(63);
          end
        end
        if (lane_error_load[lane] == loads) begin
          burst.error_beat = $urandom_range(63);
        end
        if (burst.error_beat >= 0) begin
          error_treelets.push_back(burst.treelet);
          error_cycles.push_back(cycle);
          $display("lane %0d: load %0d of treelet %0d answers an error response on beat %0d", lane, load_count,
                   burst.treelet, burst.error_beat);
        end
        load_count++;
        loads <= loads + 1;
        bursts.push_back(burst);
      end
      arready <= ($urandom_range(99) < ar_ready_pct);

      // Stream the oldest burst, one beat per accepted transfer
      if (rvalid && rready) begin
        rvalid <= 1'b0;
        if (beat == 63) begin
          beat = 0;
          void'(bursts.pop_front());
        end else begin
          beat++;
        end
      end
      if ((!rvalid || rready) && bursts.size() > 0) begin
        burst = bursts[0];
        if (burst.start_cycle <= cycle && $urandom_range(99) >= beat_gap_pct) begin
          error = (beat == burst.error_beat);
          rvalid <= 1'b1;
          rdata <= scene_nodes[burst.treelet * NODES + beat];
          rresp <= error ? {1'b1, burst.treelet[0]} : 2'b00;
          rlast <= (beat == 63);
          rid <= '0;
        end
      end
    end
  end

endmodule
