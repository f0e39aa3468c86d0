// Ray launch

module rtu_top_launch
  import rtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_early,

  // shader port
  input  logic                       launch_valid,
  output logic                       launch_ready,
  input  logic [LAUNCH_W-1:0]        launch_data,

  // ray IDs
  input  logic                       free_found,
  input  logic [RAY_ID_W-1:0]        free_lowest,
  input  logic [2:0]                 recent_valid,
  input  logic [RAY_ID_W-1:0]        recent_ray [3],
  input  logic                       finished_valid,
  input  logic                       finished_half,
  output logic                       alloc_valid,
  output logic [RAY_ID_W-1:0]        alloc_ray,
  output logic [RAY_ID_W:0]          rays_in_flight,

  // ray store write
  output logic                       write_request,
  output logic [RAY_ID_W-1:0]        write_ray,
  output logic [ORIGIN_WORD_W-1:0]   write_origin,
  output logic [STATE_W-1:0]         write_state,
  input  logic                       write_grant,

  // root append and invalid-launch finish
  output logic                       root_valid,
  input  logic                       root_ready,
  output logic [RAY_ID_W-1:0]        root_ray,
  output logic                       invalid_valid,
  output logic [RAY_ID_W-1:0]        invalid_ray,
  input  logic                       invalid_take,
  output logic                       invalid_seen
);

  typedef enum logic [1:0] {
    LAUNCH_IDLE,
    LAUNCH_CHECK,
    LAUNCH_DIVIDE,
    LAUNCH_WRITE
  } launch_state_e;

  launch_state_e state;
  launch_state_e state_next;
  logic [95:0] held_origin;
  logic [8:0] direction_top [3];
  logic [22:0] fraction [3];
  logic [31:0] origin [3];
  logic [31:0] t_min;
  logic [31:0] t_max;
  logic accept;
  logic release_input;
  logic [31:0] direction [3];
  logic launch_ok;
  logic invalid;
  logic [8:0] inverse_top [3];
  logic [2:0] divide;
  logic [2:0] last;
  logic last_digits;
  logic [22:0] quotient [3];
  logic [SEQ_W-1:0] sequence_number;
  logic [SEQ_W-1:0] sequence_next;
  logic sequence_step;
  logic low_zero;
  logic low_full;
  logic upcoming_low_zero;
  logic upcoming_half;
  logic [1:0] half_idle_next;
  logic all_taken_next;
  logic [RAY_ID_W:0] half_unfinished [2];
  logic [RAY_ID_W:0] half_unfinished_next [2];
  logic [RAY_ID_W:0] rays_in_flight_next;
  logic sequence_blocked;
  logic writing;
  logic alloc_found;

  // Fields of the held record; the dividers hold the direction fractions
  for (genvar a = 0; a < 3; a++) begin : g_field
    assign origin[a] = held_origin[32*a +: 32];
    assign direction[a] = {direction_top[a], fraction[a]};
  end

  // Order FP32 values as unsigned keys, with -0 equal to +0
  function automatic logic [31:0] float_key(input logic [31:0] value);
    if (value[30:0] == '0) begin
      float_key = 32'h8000_0000;
    end else if (value[31]) begin
      float_key = {1'b0, ~value[30:0]};
    end else begin
      float_key = {1'b1, value[30:0]};
    end
  endfunction

  // Origin in [0, 65536), -0 included
  function automatic logic origin_legal(input logic [31:0] value);
    if (value[31]) begin
      origin_legal = value[30:0] == '0;
    end else begin
      origin_legal = value[30:23] < 8'd143;
    end
  endfunction

  // Sign and exponent of 1/d
  // Zero and denormal d give infinity; |d| >= 2^126, infinity and NaN make the launch invalid.
  function automatic logic [8:0] reciprocal_top(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      reciprocal_top = {value[31], 8'hFF};
    end else if (value[22:0] == '0) begin
      reciprocal_top = {value[31], 8'd254 - value[30:23]};
    end else begin
      reciprocal_top = {value[31], 8'd253 - value[30:23]};
    end
  endfunction

  // Input register, held until the ray store write has been issued
  assign accept = launch_valid & launch_ready;
  assign release_input = writing;

  // The next launch may be accepted in the command cycle, whose end is the last use of the register
  always_comb begin
    state_next = state;
    case (state)
      LAUNCH_IDLE: begin
        if (accept) begin
          state_next = LAUNCH_CHECK;
        end
      end
      LAUNCH_CHECK: state_next = LAUNCH_DIVIDE;
      LAUNCH_DIVIDE: begin
        if (last_digits) begin
          state_next = LAUNCH_WRITE;
        end
      end
      default: begin
        if (release_input & accept) begin
          state_next = LAUNCH_CHECK;
        end else if (release_input) begin
          state_next = LAUNCH_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LAUNCH_IDLE;
      writing <= 1'b0;
    end else begin
      state <= state_next;
      writing <= write_grant;
    end
  end

  // Hold the record; the dividers capture the direction fractions themselves
  always_ff @(posedge clk) begin
    if (accept) begin
      held_origin <= launch_data[LAUNCH_ORIGIN_LSB +: 96];
      for (int a = 0; a < 3; a++) begin
        direction_top[a] <= launch_data[LAUNCH_DIR_LSB + 32*a + 23 +: 9];
      end
      t_min <= launch_data[LAUNCH_TMIN_LSB +: 32];
      t_max <= launch_data[LAUNCH_TMAX_LSB +: 32];
    end
  end

  // Check the launch
  always_comb begin
    launch_ok = 1'b1;
    for (int a = 0; a < 3; a++) begin
      launch_ok = launch_ok & origin_legal(origin[a]);
      launch_ok = launch_ok & (direction[a][30:23] < 8'd253);
    end
    launch_ok = launch_ok & ((direction[0][30:0] | direction[1][30:0] | direction[2][30:0]) != '0);
    launch_ok = launch_ok & (t_min[31] ? (t_min[30:0] == '0) : (t_min[30:23] != 8'hFF));
    launch_ok = launch_ok & (t_max[30:23] != 8'hFF);
    launch_ok = launch_ok & (float_key(t_min) <= float_key(t_max));
  end

  // Take the lowest ID free before the launch cycle
  // The tree sees the map three cycles late, so IDs freed by the three latest finish transfers are compared in.
  always_comb begin
    alloc_ray = free_lowest;
    alloc_found = free_found;
    alloc_valid = state == LAUNCH_CHECK;
    for (int k = 0; k < 3; k++) begin
      if (recent_valid[k] & (~alloc_found | (recent_ray[k] < alloc_ray))) begin
        alloc_ray = recent_ray[k];
      end
      alloc_found = alloc_found | recent_valid[k];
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

  assert property (@(posedge clk) disable iff (rst | ~checks_armed) !(alloc_valid & ~free_found & ~|recent_valid));

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      write_ray <= alloc_ray;
      invalid <= ~launch_ok;
      for (int a = 0; a < 3; a++) begin
        inverse_top[a] <= reciprocal_top(direction[a]);
        divide[a] <= (direction[a][30:23] != 8'd0) & (direction[a][22:0] != '0);
      end
    end
  end

  assign invalid_seen = alloc_valid & ~launch_ok;

  // Divide the three components side by side
  for (genvar a = 0; a < 3; a++) begin : g_component
    rtu_top_reciprocal u_reciprocal (
      .clk,
      .rst,
      .load(accept),
      .fraction(launch_data[LAUNCH_DIR_LSB + 32*a +: 23]),
      .fraction_held(fraction[a]),
      .start(alloc_valid),
      .busy(),
      .last(last[a]),
      .quotient(quotient[a])
    );
  end

  // The three units start together, so the first one's count stands for all
  assign last_digits = last[0];

  // Write both words; the input register drives the origin macro through the command cycle
  assign write_request = (state == LAUNCH_WRITE) & ~writing & (invalid ? ~invalid_valid : ~root_valid);

  always_comb begin
    write_origin = '0;
    write_origin[OWORD_ORIGIN_LSB +: 96] = held_origin;
    for (int a = 0; a < 3; a++) begin
      write_origin[OWORD_INV_LSB + 32*a +: 32] = {inverse_top[a], quotient[a] & {23{divide[a]}}};
    end
    write_origin[OWORD_TMIN_LSB +: 32] = t_min;
    write_origin[OWORD_SEQ_LSB +: SEQ_W] = sequence_number;
  end

  always_comb begin
    write_state = '0;
    write_state[STATE_TMAX_LSB +: 32] = t_max;
    write_state[STATE_END_LSB +: TREELET_W] = 7'd127;
  end

  // Hand the ray to the queue, or to the finish path when the launch is invalid
  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
      invalid_valid <= 1'b0;
    end else begin
      if (writing & ~invalid) begin
        root_valid <= 1'b1;
      end else if (root_ready) begin
        root_valid <= 1'b0;
      end
      if (writing & invalid) begin
        invalid_valid <= 1'b1;
      end else if (invalid_take) begin
        invalid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      root_ray <= write_ray;
      invalid_ray <= write_ray;
    end
  end

  // Count rays in flight and unfinished rays per sequence half
  // The sequence number moves on when the ray store write is issued, so that the input register
  // still holds its own number through the command cycle.
  assign rays_in_flight_next = rays_in_flight + (RAY_ID_W+1)'(alloc_valid) - (RAY_ID_W+1)'(finished_valid);
  assign sequence_next = sequence_number + SEQ_W'(release_input);

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_unfinished_next[h] = half_unfinished[h]
                                   + (RAY_ID_W+1)'(alloc_valid & (sequence_number[SEQ_W-1] == 1'(h)))
                                   - (RAY_ID_W+1)'(finished_valid & (finished_half == 1'(h)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= '0;
      rays_in_flight <= '0;
      half_unfinished[0] <= '0;
      half_unfinished[1] <= '0;
    end else begin
      sequence_number <= sequence_next;
      rays_in_flight <= rays_in_flight_next;
      half_unfinished[0] <= half_unfinished_next[0];
      half_unfinished[1] <= half_unfinished_next[1];
    end
  end

  // Stall a launch that opens a sequence half still in use from its previous turn
  // A launch accepted in the command cycle takes the number after the one being written. The
  // number moves on by one at most a cycle, because a write is granted only while the last one is
  // not being issued, so the stall is decided from flags of the current counts, without an adder.
  assign sequence_step = release_input | write_grant;
  assign low_zero = sequence_number[SEQ_W-2:0] == '0;
  assign low_full = &sequence_number[SEQ_W-2:0];
  assign upcoming_low_zero = sequence_step ? low_full : low_zero;
  assign upcoming_half = sequence_number[SEQ_W-1] ^ (sequence_step & low_full);

  for (genvar h = 0; h < 2; h++) begin : g_idle
    logic up;
    logic down;

    assign up = alloc_valid & (sequence_number[SEQ_W-1] == 1'(h));
    assign down = finished_valid & (finished_half == 1'(h));
    assign half_idle_next[h] = ((half_unfinished[h] == '0) & (up == down))
                             | ((half_unfinished[h] == (RAY_ID_W+1)'(1)) & down & ~up);
  end

  assign sequence_blocked = upcoming_low_zero & ~half_idle_next[upcoming_half];
  assign all_taken_next = ((rays_in_flight == (RAY_ID_W+1)'(RAYS)) & (alloc_valid == finished_valid))
                        | ((rays_in_flight == (RAY_ID_W+1)'(RAYS - 1)) & alloc_valid & ~finished_valid);

  always_ff @(posedge clk) begin
    if (rst_early) begin
      launch_ready <= 1'b0;
    end else begin
      launch_ready <= ((state_next == LAUNCH_IDLE) | write_grant) & ~all_taken_next & ~sequence_blocked;
    end
  end

  one_step_a_cycle: assert property (@(posedge clk) disable iff (rst | ~checks_armed) !(release_input & write_grant));

endmodule
