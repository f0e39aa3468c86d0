// Lane batch and node-buffer half control

module rtu_lane_batch
  import rtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // queue handshake
  output logic                        request_valid,
  output logic [SLOT_COUNT_W-1:0]     request_free,
  input  logic                        grant_valid,
  input  logic [TREELET_W-1:0]        grant_treelet,
  input  logic [SLOT_COUNT_W-1:0]     grant_count,

  // ray arrivals and slot releases
  input  logic                        arrival,
  output logic                        arrival_half,
  input  logic                        slot_freed,
  input  logic [1:0]                  half_occupied,

  // node-buffer halves
  output logic [1:0]                  half_loaded,
  output logic [1:0]                  half_loaded_next,
  output logic [1:0]                  half_error,
  output logic [1:0][TREELET_W-1:0]   half_treelet,

  // treelet loader
  output logic                        load_request,
  output logic                        load_half,
  output logic [TREELET_W-1:0]        load_treelet,
  input  logic                        load_accept,
  input  logic                        load_done,
  input  logic                        load_done_half,
  input  logic                        load_error
);

  localparam int HALF_SLOTS = SLOTS / 2;

  logic request_outstanding;
  logic request_half;
  logic [1:0] half_busy;
  logic [1:0][SLOT_COUNT_W-1:0] half_pending;
  logic [1:0] load_pending;
  logic load_order;
  logic [SLOT_COUNT_W-1:0] free_count;

  // Decide the arrival half and the pending counts
  // Batches arrive in grant order, so rays go to the older batch until its count is used up.
  logic granted_half;
  logic [1:0][SLOT_COUNT_W-1:0] pending_next;
  logic arrival_half_next;

  assign granted_half = request_half;

  always_comb begin
    pending_next = half_pending;
    arrival_half_next = arrival_half;
    if (arrival) begin
      pending_next[arrival_half] = half_pending[arrival_half] - SLOT_COUNT_W'(1);
      if (half_pending[arrival_half] == SLOT_COUNT_W'(1)) begin
        arrival_half_next = ~arrival_half;
      end
    end
    if (grant_valid) begin
      pending_next[granted_half] = grant_count;
      if (pending_next[~granted_half] == '0) begin
        arrival_half_next = granted_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_pending <= '0;
      arrival_half <= 1'b0;
    end else begin
      half_pending <= pending_next;
      arrival_half <= arrival_half_next;
    end
  end

  // Request when a half is free and at least half the slots are free
  logic can_request;

  assign can_request = ~request_outstanding & (half_busy != 2'b11) & (free_count >= SLOT_COUNT_W'(HALF_SLOTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_outstanding <= 1'b0;
      request_half <= 1'b0;
    end else begin
      request_valid <= can_request;
      if (can_request) begin
        request_outstanding <= 1'b1;
        request_half <= half_busy[0];
      end else if (grant_valid) begin
        request_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (can_request) begin
      request_free <= free_count;
    end
  end

  // Count free slots, less those granted but not yet arrived
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= SLOT_COUNT_W'(SLOTS);
    end else begin
      free_count <= free_count - (grant_valid ? grant_count : '0) + SLOT_COUNT_W'(slot_freed);
    end
  end

  // Track each half from its grant to its last ray
  // The slots keep a copy of their half's loaded flag, so the flag's next value is an output too.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_loaded_next[h] = half_loaded[h];
      if (rst || (grant_valid && granted_half == 1'(h))) begin
        half_loaded_next[h] = 1'b0;
      end else if (load_done && load_done_half == 1'(h)) begin
        half_loaded_next[h] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    half_loaded <= half_loaded_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_busy <= '0;
      half_error <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (grant_valid && granted_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
          half_error[h] <= 1'b0;
        end else begin
          if (load_done && load_done_half == 1'(h)) begin
            half_error[h] <= load_error;
          end
          if (half_busy[h] && half_loaded[h] && half_pending[h] == '0 && !half_occupied[h]) begin
            half_busy[h] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      half_treelet[granted_half] <= grant_treelet;
    end
  end

  // Hand loads to the loader in grant order
  assign load_request = load_pending[load_order];
  assign load_half = load_order;
  assign load_treelet = half_treelet[load_order];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= '0;
      load_order <= 1'b0;
    end else begin
      if (load_accept) begin
        load_pending[load_order] <= 1'b0;
        load_order <= ~load_order;
      end else if (grant_valid && !load_pending[~granted_half]) begin
        load_order <= granted_half;
      end
      if (grant_valid) begin
        load_pending[granted_half] <= 1'b1;
      end
    end
  end

  // Queue handshake and ray stream rules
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
    if (checks_armed && !rst) begin
      if (grant_valid) begin
        assert (request_outstanding);
        assert (grant_count != '0 && grant_count <= request_free);
        assert (!half_busy[granted_half]);
      end
      if (arrival) begin
        assert (half_pending[arrival_half] != '0);
      end
      assert (free_count <= SLOT_COUNT_W'(SLOTS));
    end
  end

endmodule
