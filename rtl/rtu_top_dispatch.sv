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

  localparam int DISPATCH_W = 2 + NODE_W + RAY_ID_W;

  logic head_valid;
  dispatch_t head;
  logic granted;
  logic [2:1] stage_valid;
  dispatch_t stage [2:1];
  logic bank;
  ray_record_t record;

  rtu_top_skid #(.WIDTH(DISPATCH_W)) u_input (
    .clk,
    .rst,
    .rst_early,
    .in_valid(disp_valid),
    .in_ready(disp_ready),
    .in_data(disp_data),
    .out_valid(head_valid),
    .out_data(head),
    .out_pop(granted)
  );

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
