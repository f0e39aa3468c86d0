// Finish reads and records

module rtu_top_finish
  import rtu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // lowest ray ready to finish
  input  logic                     candidate_found,
  input  logic [RAY_ID_W-1:0]      candidate_ray,
  output logic                     hold_off,
  output logic [RAY_ID_W-1:0]      error_ray,
  input  logic                     error_failed,

  // bank request
  output logic [1:0]               bank_request,
  output logic [7:0]               address,
  input  logic [1:0]               grant,
  input  logic [ORIGIN_WORD_W-1:0] origin_rdata [2],
  input  logic [STATE_W-1:0]       state_rdata [2],

  // shader port
  output logic                     finish_valid,
  input  logic                     finish_ready,
  output logic [FINISH_W-1:0]      finish_data,

  // freed IDs
  output logic                     freed_valid,
  output logic [RAY_ID_W-1:0]      freed_ray,
  output logic                     freed_half,
  output logic [2:0]               recent_valid,
  output logic [RAY_ID_W-1:0]      recent_ray [3]
);

  logic granted;
  logic busy;
  logic busy_last;
  logic [2:1] stage_valid;
  logic [RAY_ID_W-1:0] stage_ray [2:1];
  logic stage_error;
  logic bank;
  logic transfer;

  // Finish one ray at a time
  // The pick tree still shows a ray until its freed ID has passed both tree stages, so the next
  // pick waits for that. The search result is used only while the path is not busy, so the hold-off
  // is the busy flag alone and does not wait for the bank grant.
  assign bank_request[0] = candidate_found & ~busy & ~candidate_ray[0];
  assign bank_request[1] = candidate_found & ~busy & candidate_ray[0];
  assign address = candidate_ray[RAY_ID_W-1:1];
  assign granted = |grant;
  assign hold_off = busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      busy_last <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (granted) begin
        busy <= 1'b1;
      end else if (busy_last) begin
        busy <= 1'b0;
      end
      busy_last <= freed_valid;
      stage_valid <= {stage_valid[1], granted};
    end
  end

  always_ff @(posedge clk) begin
    stage_ray[1] <= candidate_ray;
    stage_ray[2] <= stage_ray[1];
    stage_error <= error_failed;
  end

  // Read the ray's error flag from the ray table while the words are read
  assign error_ray = stage_ray[1];

  // Register the record as the words leave the macros
  assign bank = stage_ray[2][0];

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid <= 1'b0;
    end else if (stage_valid[2]) begin
      finish_valid <= 1'b1;
    end else if (finish_ready) begin
      finish_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      finish_data <= '0;
      finish_data[FINISH_RAY_LSB +: RAY_ID_W] <= stage_ray[2];
      finish_data[FINISH_HIT_BIT] <= state_rdata[bank][STATE_HIT_BIT];
      finish_data[FINISH_ERROR_BIT] <= stage_error;
      finish_data[FINISH_SEQ_LSB +: SEQ_W] <= origin_rdata[bank][OWORD_SEQ_LSB +: SEQ_W];
      finish_data[FINISH_T_LSB +: 32] <= state_rdata[bank][STATE_TMAX_LSB +: 32];
      finish_data[FINISH_PRIM_LSB +: 32] <= state_rdata[bank][STATE_PRIM_LSB +: 32];
    end
  end

  // Arm the checks at the first reset, because every register holds an arbitrary value before it
  // The flag feeds only the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  never_overwrite_a_record: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !(stage_valid[2] & finish_valid & ~finish_ready));

  // Free the ID after the transfer and keep the last three for the launch's lowest-ID choice
  assign transfer = finish_valid & finish_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid <= 1'b0;
      recent_valid <= '0;
    end else begin
      freed_valid <= transfer;
      recent_valid <= {recent_valid[1:0], freed_valid};
    end
  end

  always_ff @(posedge clk) begin
    freed_ray <= finish_data[FINISH_RAY_LSB +: RAY_ID_W];
    freed_half <= finish_data[FINISH_SEQ_LSB + SEQ_W - 1];
    recent_ray[0] <= freed_ray;
    recent_ray[1] <= recent_ray[0];
    recent_ray[2] <= recent_ray[1];
  end

endmodule
