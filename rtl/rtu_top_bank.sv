// Ray store bank controller

module rtu_top_bank
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // exit writes waiting in the lane acceptance registers of this bank
  input  logic [LANES-1:0]    write_valid,
  input  logic [7:0]          write_address [LANES],
  input  logic [STATE_W-1:0]  write_state [LANES],
  output logic [LANES-1:0]    write_done,
  output logic [7:0]          hit_since_read_address,
  input  logic                hit_since_bit,
  output logic                hit_since_write,
  output logic [7:0]          hit_since_address,
  output logic                hit_since_value,

  // hit updates
  input  logic                hit_load,
  input  logic [7:0]          hit_address,
  input  logic [31:0]         hit_t,
  input  logic [31:0]         hit_prim,
  output logic                hit_free,
  output logic                release_valid,
  input  logic                release_ready,
  output logic [7:0]          release_address,

  // reads and launch writes
  input  logic                dispatch_request,
  input  logic [7:0]          dispatch_address,
  output logic                dispatch_grant,
  input  logic                leaf_request,
  input  logic [7:0]          leaf_address,
  output logic                leaf_grant,
  input  logic                finish_request,
  input  logic [7:0]          finish_address,
  output logic                finish_grant,
  input  logic                launch_request,
  input  logic [7:0]          launch_address,
  input  logic [STATE_W-1:0]  launch_state,
  output logic                launch_grant,

  // macros
  output logic                origin_ce,
  output logic                origin_we,
  output logic [7:0]          origin_address,
  output logic                state_ce,
  output logic                state_we,
  output logic [7:0]          state_address,
  output logic [STATE_W-1:0]  state_wdata,
  input  logic [STATE_W-1:0]  state_rdata
);

  typedef enum logic [2:0] {
    EXIT_EMPTY,
    EXIT_LOAD,
    EXIT_READY,
    EXIT_READ,
    EXIT_MERGE
  } exit_state_e;

  typedef enum logic [2:0] {
    HIT_EMPTY,
    HIT_READY,
    HIT_READ,
    HIT_MERGE,
    HIT_WRITE
  } hit_state_e;

  // Source of the word written in the command cycle
  typedef enum logic [1:0] {
    WORD_LAUNCH,
    WORD_EXIT,
    WORD_EXIT_MERGE,
    WORD_HIT_MERGE
  } word_source_e;

  exit_state_e exit_state;
  logic [1:0] exit_lane;
  logic [7:0] exit_address;
  logic [LANES-1:0] waiting;
  logic exit_modify;
  hit_state_e hit_state;
  logic [7:0] hit_held_address;
  logic [31:0] hit_held_t;
  logic [31:0] hit_held_prim;
  logic [STATE_W-1:0] read_word;
  word_source_e word_source;
  logic [1:0] word_lane;
  logic [STATE_W-1:0] lane_word;

  logic [1:0] pointer;
  logic [1:0] chosen;
  logic any_write;
  logic exit_free;
  logic exit_request;
  logic exit_grant;
  logic hit_request;
  logic hit_grant;
  logic write_back;
  logic replace;
  logic [1:0] distance_order;
  logic [1:0] prim_order;
  logic dispatch_blocked;
  logic hit_blocked;
  logic [3:0] taken_state;
  logic [2:0] taken_origin;

  // Pick the next lane exit for this bank, round robin
  // The exit stage keeps only the lane number; the word stays in the lane register until written.
  always_comb begin
    waiting = write_valid;
    if (exit_state != EXIT_EMPTY) begin
      waiting[exit_lane] = 1'b0;
    end
  end

  always_comb begin
    chosen = pointer;
    any_write = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (waiting[2'(pointer + 2'(step))]) begin
        chosen = 2'(pointer + 2'(step));
        any_write = 1'b1;
      end
    end
  end

  assign exit_free = (exit_state == EXIT_EMPTY)
                   | ((exit_state == EXIT_READY) & exit_grant & ~exit_modify)
                   | (exit_state == EXIT_MERGE);

  always_comb begin
    write_done = '0;
    write_done[exit_lane] = ((exit_state == EXIT_READY) & exit_grant & ~exit_modify) | (exit_state == EXIT_MERGE);
  end

  assign hit_since_read_address = exit_address;

  // A new hit may load in the command cycle of the last one, whose word is then in the macro registers
  assign hit_free = (hit_state == HIT_EMPTY) | (hit_state == HIT_WRITE);

  // Keep every access to a word behind an exit write or a read-modify-write of it
  // An exit write is pending while its word sits in a lane register, which it leaves only when written.
  // A hit read in flight also blocks, because its write-back would overwrite a word written or read meanwhile.
  always_comb begin
    dispatch_blocked = (hit_state == HIT_READ) & (hit_held_address == dispatch_address);
    hit_blocked = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      dispatch_blocked = dispatch_blocked | (write_valid[n] & (write_address[n] == dispatch_address));
      hit_blocked = hit_blocked | (write_valid[n] & (write_address[n] == hit_held_address));
    end
  end

  assign exit_request = (exit_state == EXIT_READY)
                      & ~((hit_state == HIT_READ) & (hit_held_address == exit_address));
  assign hit_request = (hit_state == HIT_READY) & ~hit_blocked;

  // Grant the state and origin macros
  // Priority on the state macro: write-back, launch, exit, dispatch, hit, finish.
  // Priority on the origin macro: launch, dispatch, leaf, finish.
  assign write_back = (exit_state == EXIT_MERGE) | (hit_state == HIT_MERGE);
  assign launch_grant = launch_request & ~write_back;
  assign taken_state[0] = write_back | launch_grant;
  assign exit_grant = exit_request & ~taken_state[0];
  assign taken_state[1] = taken_state[0] | exit_grant;
  assign taken_origin[0] = launch_grant;
  assign dispatch_grant = dispatch_request & ~dispatch_blocked & ~taken_state[1] & ~taken_origin[0];
  assign taken_state[2] = taken_state[1] | dispatch_grant;
  assign taken_origin[1] = taken_origin[0] | dispatch_grant;
  assign hit_grant = hit_request & ~taken_state[2];
  assign taken_state[3] = taken_state[2] | hit_grant;
  assign leaf_grant = leaf_request & ~taken_origin[1];
  assign taken_origin[2] = taken_origin[1] | leaf_grant;
  assign finish_grant = finish_request & ~taken_state[3] & ~taken_origin[2];

  // Set hit-since-dispatch with a hit update and clear it with a dispatch read; both need the state macro
  assign hit_since_write = hit_grant | dispatch_grant;
  assign hit_since_address = hit_grant ? hit_held_address : dispatch_address;
  assign hit_since_value = hit_grant;

  // Capture every read word; a read-modify-write uses it in its command cycle
  // The merge then starts from a register, not from the macro output, and the word written is
  // assembled in the command cycle from registers only: the read word, the held hit and the exit
  // word, which stays in its lane register for one cycle after the bank has taken it.
  always_ff @(posedge clk) begin
    read_word <= state_rdata;
  end

  // Compare in 8-bit pieces, so that the comparison is a short tree and not one long carry chain
  function automatic logic [1:0] compare_pieces(input logic [31:0] a, input logic [31:0] b);
    logic below;
    logic same;
    below = 1'b0;
    same = 1'b1;
    for (int piece = 3; piece >= 0; piece--) begin
      below = below | (same & (a[8*piece +: 8] < b[8*piece +: 8]));
      same = same & (a[8*piece +: 8] == b[8*piece +: 8]);
    end
    compare_pieces = {below, same};
  endfunction

  // Let a hit replace the result when it is closer, or equally close with a lower primitive ID
  // Both distances are at least t_min, which is +0, -0 or positive, so the magnitudes order them
  // and -0 equals +0 without a sign-aware key.
  assign distance_order = compare_pieces({1'b0, hit_held_t[30:0]}, {1'b0, read_word[STATE_TMAX_LSB +: 31]});
  assign prim_order = compare_pieces(hit_held_prim, read_word[STATE_PRIM_LSB +: 32]);

  always_comb begin
    if (read_word[STATE_HIT_BIT]) begin
      replace = distance_order[1] | (distance_order[0] & prim_order[1]);
    end else begin
      replace = distance_order[1] | distance_order[0];
    end
  end

  assign lane_word = write_state[word_lane];

  always_comb begin
    case (word_source)
      WORD_LAUNCH: state_wdata = launch_state;
      WORD_EXIT: state_wdata = lane_word;
      WORD_EXIT_MERGE: state_wdata = {lane_word[STATE_W-1:STATE_HIT_BIT+1], read_word[STATE_HIT_BIT:0]};
      default: begin
        state_wdata = read_word;
        if (replace) begin
          state_wdata[STATE_TMAX_LSB +: 32] = hit_held_t;
          state_wdata[STATE_PRIM_LSB +: 32] = hit_held_prim;
          state_wdata[STATE_HIT_BIT] = 1'b1;
        end
      end
    endcase
  end

  // Exit stage
  always_ff @(posedge clk) begin
    if (rst) begin
      exit_state <= EXIT_EMPTY;
      pointer <= '0;
    end else begin
      if (any_write & exit_free) begin
        exit_state <= EXIT_LOAD;
        pointer <= chosen;
      end else begin
        case (exit_state)
          EXIT_LOAD: exit_state <= EXIT_READY;
          EXIT_READY: begin
            if (exit_grant & exit_modify) begin
              exit_state <= EXIT_READ;
            end else if (exit_grant) begin
              exit_state <= EXIT_EMPTY;
            end
          end
          EXIT_READ: exit_state <= EXIT_MERGE;
          EXIT_MERGE: exit_state <= EXIT_EMPTY;
          default: exit_state <= EXIT_EMPTY;
        endcase
      end
    end
  end

  // Choose a plain write unless a hit was applied since the dispatch read
  always_ff @(posedge clk) begin
    if (any_write & exit_free) begin
      exit_lane <= chosen;
      exit_address <= write_address[chosen];
    end
    if (exit_state == EXIT_LOAD) begin
      exit_modify <= hit_since_bit;
    end
  end

  // Hit stage
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_state <= HIT_EMPTY;
    end else begin
      if (hit_load) begin
        hit_state <= HIT_READY;
      end else begin
        case (hit_state)
          HIT_READY: begin
            if (hit_grant) begin
              hit_state <= HIT_READ;
            end
          end
          HIT_READ: hit_state <= HIT_MERGE;
          HIT_MERGE: hit_state <= HIT_WRITE;
          default: hit_state <= HIT_EMPTY;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_load) begin
      hit_held_address <= hit_address;
      hit_held_t <= hit_t;
      hit_held_prim <= hit_prim;
    end
  end

  // Command registers in front of the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      origin_ce <= 1'b0;
      state_ce <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      origin_ce <= taken_origin[2] | finish_grant;
      state_ce <= taken_state[3] | finish_grant;
      release_valid <= (hit_state == HIT_MERGE) | (release_valid & ~release_ready);
    end
  end

  always_ff @(posedge clk) begin
    origin_we <= launch_grant;
    state_we <= write_back | launch_grant | (exit_grant & ~exit_modify);
    if (launch_grant) begin
      origin_address <= launch_address;
    end else if (dispatch_grant) begin
      origin_address <= dispatch_address;
    end else if (leaf_grant) begin
      origin_address <= leaf_address;
    end else begin
      origin_address <= finish_address;
    end
    if (write_back) begin
      state_address <= (hit_state == HIT_MERGE) ? hit_held_address : exit_address;
    end else if (launch_grant) begin
      state_address <= launch_address;
    end else if (exit_grant) begin
      state_address <= exit_address;
    end else if (dispatch_grant) begin
      state_address <= dispatch_address;
    end else if (hit_grant) begin
      state_address <= hit_held_address;
    end else begin
      state_address <= finish_address;
    end
  end

  // Choose the word for the next command cycle
  always_ff @(posedge clk) begin
    word_lane <= exit_lane;
    if (hit_state == HIT_MERGE) begin
      word_source <= WORD_HIT_MERGE;
    end else if (exit_state == EXIT_MERGE) begin
      word_source <= WORD_EXIT_MERGE;
    end else if (launch_grant) begin
      word_source <= WORD_LAUNCH;
    end else begin
      word_source <= WORD_EXIT;
    end
  end

  // Offer the count release until the ray table queues it
  always_ff @(posedge clk) begin
    if (hit_state == HIT_MERGE) begin
      release_address <= hit_held_address;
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

  // Check the read-modify-write pipeline
  one_write_back: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !((exit_state == EXIT_MERGE) & (hit_state == HIT_MERGE)));
  no_dispatch_read_behind_lane_write: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !(dispatch_grant & |(write_valid & {write_address[3] == dispatch_address, write_address[2] == dispatch_address,
                                        write_address[1] == dispatch_address, write_address[0] == dispatch_address})));
  no_dispatch_read_behind_hit_update: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !(dispatch_grant & (hit_state == HIT_READ) & (hit_held_address == dispatch_address)));
  hit_load_when_free: assert property (@(posedge clk) disable iff (rst | ~checks_armed) !(hit_load & ~hit_free));
  release_taken_in_time: assert property (@(posedge clk) disable iff (rst | ~checks_armed)
    !((hit_state == HIT_MERGE) & release_valid & ~release_ready));

endmodule
