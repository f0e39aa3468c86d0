// Treelet loader on the AXI4 read port

module rtu_lane_loader
  import rtu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_rst,
  input  logic [AXI_ADDR_W-12:0]  treelet_base,

  // load requests, one burst at a time
  input  logic                    load_request,
  input  logic                    load_half,
  input  logic [TREELET_W-1:0]    load_treelet,
  output logic                    load_accept,
  output logic                    load_done,
  output logic                    load_done_half,
  output logic                    load_error,

  // node-buffer write
  output logic                    write_valid,
  output logic                    write_half,
  output logic [NODE_W-1:0]       write_address,
  output logic [NODE_BITS-1:0]    write_data,

  // AXI4 read address and data
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [AXI_ADDR_W-1:0]   axi_araddr,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,
  output logic [AXI_ID_W-1:0]     axi_arid,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [NODE_BITS-1:0]    axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,
  input  logic [AXI_ID_W-1:0]     axi_rid
);

  typedef enum logic [1:0] {
    IDLE,
    ADDRESS,
    DATA
  } state_e;

  state_e state;
  logic current_half;
  logic [NODE_W-1:0] beat;
  logic burst_error;

  // One INCR burst of 64 beats of 32 bytes, ID 0
  assign axi_arlen = 8'(NODES - 1);
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arid = '0;

  // Register the read data channel as it arrives
  logic rvalid_q;
  logic [NODE_BITS-1:0] rdata_q;
  logic [1:0] rresp_q;
  logic rlast_q;
  logic rready_delayed;
  logic beat_valid;

  always_ff @(posedge clk) begin
    rvalid_q <= axi_rvalid;
    rdata_q <= axi_rdata;
    rresp_q <= axi_rresp;
    rlast_q <= axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rready_delayed <= 1'b0;
    end else begin
      rready_delayed <= axi_rready;
    end
  end

  assign beat_valid = rvalid_q & rready_delayed;

  // Issue the address, then count the beats into the half
  // The earlier reset stage clears arvalid and rready a cycle before the reset reaches the rest of
  // the lane, so they are low in every cycle in which the loader is in reset. arready is used
  // unregistered, because AXI4 lets the slave hold it high and a registered copy would issue the
  // burst twice.
  logic last_beat;

  assign load_accept = (state == IDLE) & load_request;
  assign last_beat = (state == DATA) & beat_valid & (beat == NODE_W'(NODES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (load_request) begin
            state <= ADDRESS;
            axi_arvalid <= 1'b1;
          end
        end
        ADDRESS: begin
          if (axi_arready) begin
            state <= DATA;
            axi_arvalid <= 1'b0;
            axi_rready <= 1'b1;
          end
        end
        DATA: begin
          if (last_beat) begin
            state <= IDLE;
            axi_rready <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
    if (port_rst) begin
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      current_half <= load_half;
      axi_araddr <= {treelet_base + (AXI_ADDR_W - 11)'(load_treelet), 11'b0};
    end
    if (state == ADDRESS) begin
      beat <= '0;
      burst_error <= 1'b0;
    end else if (state == DATA && beat_valid) begin
      beat <= beat + NODE_W'(1);
      burst_error <= burst_error | rresp_q[1];
    end
  end

  // SLVERR and DECERR on any beat fail the whole treelet
  assign load_done = last_beat;
  assign load_done_half = current_half;
  assign load_error = burst_error | rresp_q[1];

  assign write_valid = (state == DATA) & beat_valid;
  assign write_half = current_half;
  assign write_address = beat;
  assign write_data = rdata_q;

  // Burst shape
  // Arm the checks after eight cycles of reset, so that a random power-up state and the
  // random reset values ahead of the synchronizer are not judged
  logic [3:0] reset_run = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_run <= '0;
    end else if (!reset_run[3]) begin
      reset_run <= reset_run + 4'd1;
    end
    if (reset_run[3]) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst && state == DATA && beat_valid) begin
      assert (rlast_q == (beat == NODE_W'(NODES - 1)));
    end
  end

endmodule
