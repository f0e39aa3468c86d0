// Dispatch reads and ray records

module rtu_top_dispatch
  import rtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_early,

  // stream from the queue
  input  logic                       disp_valid,
  output logic                       disp_ready,
  input  dispatch_t                  disp_data,

  // bank request
  output logic [1:0]                 request,
  output logic [7:0]                 address,
  input  logic [1:0]                 grant,

  // read data
  input  logic [ORIGIN_WORD_W-1:0]   origin_rdata [2],
  input  logic [STATE_W-1:0]         state_rdata [2],

  // lanes
  output logic [LANES-1:0]           ray_valid,
  output ray_record_t                ray_data
);

  localparam int DEPTH = 3;

  logic port_valid;
  dispatch_t port_data;
  logic port_ready;
  logic push;
  logic [DEPTH-1:0] entry_valid;
  dispatch_t entry [DEPTH];
  logic [1:0] fill;
  logic [1:0] fill_next;
  logic head_valid;
  dispatch_t head;
  logic granted;
  logic [2:1] stage_valid;
  dispatch_t stage [2:1];
  logic bank;
  ray_record_t record;

  // Port registers, loaded in every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= disp_valid;
      port_ready <= disp_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= disp_data;
  end

  // Queue the stream, oldest entry first
  // A transfer is seen a cycle after it happens, so the ready flop keeps room for the transfer of
  // the cycle in which it was high as well as for its own.
  assign push = port_valid & port_ready;
  assign head_valid = entry_valid[0];
  assign head = entry[0];
  assign fill = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);
  assign fill_next = fill + 2'(push) - 2'(granted);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        entry_valid[k] <= 2'(k) < fill_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push & (2'(k) == fill - 2'(granted))) begin
        entry[k] <= port_data;
      end else if (granted & (k + 1 < DEPTH)) begin
        entry[k] <= entry[(k + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= 3'(fill_next) + 3'(disp_ready) < 3'd3;
    end
  end

  // Ask the ray's bank for both words
  assign request[0] = head_valid & ~head.ray[0];
  assign request[1] = head_valid & head.ray[0];
  assign address = head.ray[RAY_ID_W-1:1];
  assign granted = |grant;

  // Follow the read through the command and data cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1], granted};
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= head;
    stage[2] <= stage[1];
  end

  // Convert the words as they leave the macros
  // origin_fix is floor(16 * o) for o in [0, 65536); inv_rp keeps sign, exponent and nine fraction bits.
  function automatic logic [ORIGIN_FIX_W-1:0] fixed_origin(input logic [31:0] value);
    logic [7:0] exponent;
    logic [4:0] shift;
    logic [23:0] significand;
    exponent = value[30:23];
    significand = {1'b1, value[22:0]};
    shift = 5'(8'd146 - exponent);
    if (exponent < 8'd123) begin
      fixed_origin = '0;
    end else begin
      fixed_origin = ORIGIN_FIX_W'(significand >> shift);
    end
  endfunction

  assign bank = stage[2].ray[0];

  always_comb begin
    record.state = state_rdata[bank];
    for (int a = 0; a < 3; a++) begin
      record.inv[INV_RP_W*a +: INV_RP_W] = origin_rdata[bank][OWORD_INV_LSB + 32*a + 14 +: INV_RP_W];
      record.origin[ORIGIN_FIX_W*a +: ORIGIN_FIX_W] = fixed_origin(origin_rdata[bank][OWORD_ORIGIN_LSB + 32*a +: 32]);
    end
    record.node = stage[2].node;
    record.ray = stage[2].ray;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ray_valid <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        ray_valid[n] <= stage_valid[2] & (stage[2].lane == 2'(n));
      end
    end
  end

  // Load the record every cycle; a lane reads it only in a cycle with its ray_valid
  always_ff @(posedge clk) begin
    ray_data <= record;
  end

endmodule
