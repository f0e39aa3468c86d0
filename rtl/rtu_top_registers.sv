// Register block and BIST sequencer

module rtu_top_registers
  import rtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  csr_reset,

  // crossing from the csr_clk domain
  input  logic                  cross_request,
  input  logic                  cross_write,
  input  logic [7:0]            cross_address,
  input  logic [31:0]           cross_wdata,
  output logic                  cross_acknowledge,
  output logic [31:0]           cross_rdata,

  // configuration and status
  output logic [28:0]           treelet_base,
  input  logic                  axi_error,
  input  logic [TREELET_W-1:0]  axi_error_treelet,
  input  logic                  invalid_seen,
  input  logic [RAY_ID_W:0]     rays_in_flight,

  // activity counters
  output logic                  activity_snapshot,
  input  logic [31:0]           activity_cycles,
  input  logic [31:0]           activity_steps [LANES],
  input  logic [31:0]           activity_busy [LANES],

  // BIST engines: lanes 0 to 3, the queue, then the top
  output logic [LANES-1:0]      lane_start,
  output logic                  queue_start,
  output logic                  top_start,
  input  logic [LANES-1:0]      lane_done,
  input  logic [LANE_MACROS-1:0] lane_fail [LANES],
  input  logic                  queue_done,
  input  logic [QUEUE_MACROS-1:0] queue_fail,
  input  logic                  top_done,
  input  logic [TOP_MACROS-1:0] top_fail,
  output logic                  mbist_done,
  output logic                  mbist_fail
);

  localparam int ENGINES = LANES + 2;

  logic request_seen;
  logic access;
  logic writing;
  logic [31:0] read_value;
  logic [20:0] base_low;
  logic [7:0] base_high;
  logic axi_error_seen;
  logic invalid_launch_seen;
  logic [TREELET_W-1:0] first_error_treelet;
  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_low_seen;
  logic [ENGINES-1:0] engine_finished;
  logic [ALL_MACROS-1:0] fail;
  logic start;
  logic running;
  logic complete;
  logic any_fail;

  // Take the request over; the held fields are stable while it is high
  rtu_sync #(.WIDTH(1)) u_request_sync (
    .clk,
    .rst(1'b0),
    .data_in(cross_request),
    .data_out(request_seen)
  );

  // Serve each request once and hold the read value until the request drops
  // No access is served in reset. The acknowledge of an access served before the reset stays up
  // through it until the request drops, so the read value is held while the csr_clk side may
  // capture it and the access is not served again after the reset.
  // No access is served either while csr_rst_n is seen low, because the request flop clears only
  // at csr_clk edges and may hold its power-up value until csr_clk runs. csr_rst_n lasts until the
  // request has fallen and the fall has crossed, so the first request seen after it is a new one.
  assign access = request_seen & ~cross_acknowledge & ~rst & ~csr_reset;
  assign writing = access & cross_write;
  assign start = writing & (cross_address == 8'h10) & cross_wdata[0];
  assign activity_snapshot = writing & (cross_address == 8'h28) & cross_wdata[0];

  always_ff @(posedge clk) begin
    if (access) begin
      cross_acknowledge <= 1'b1;
    end else if (~request_seen) begin
      cross_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      cross_rdata <= read_value;
    end
  end

  // Read map
  always_comb begin
    case (cross_address)
      8'h00: read_value = {16'h0B57, 8'(SLOTS), 4'(LANES), 4'(BOX_UNITS)};
      8'h04: read_value = {base_low, 11'd0};
      8'h08: read_value = {24'd0, base_high};
      8'h14: read_value = {29'd0, running, any_fail, complete};
      8'h18: read_value = {4'd0, fail[TOP_MACROS+QUEUE_MACROS +: LANES*LANE_MACROS]};
      8'h1C: read_value = {25'd0, fail[QUEUE_MACROS +: TOP_MACROS], fail[0 +: QUEUE_MACROS]};
      8'h20: read_value = {17'd0, first_error_treelet, 6'd0, invalid_launch_seen, axi_error_seen};
      8'h24: read_value = {22'd0, rays_in_flight};
      8'h2C: read_value = activity_cycles;
      8'h30: read_value = activity_steps[0];
      8'h34: read_value = activity_busy[0];
      8'h38: read_value = activity_steps[1];
      8'h3C: read_value = activity_busy[1];
      8'h40: read_value = activity_steps[2];
      8'h44: read_value = activity_busy[2];
      8'h48: read_value = activity_steps[3];
      8'h4C: read_value = activity_busy[3];
      default: read_value = '0;
    endcase
  end

  // Treelet base
  always_ff @(posedge clk) begin
    if (rst) begin
      base_low <= '0;
      base_high <= '0;
    end else if (writing) begin
      if (cross_address == 8'h04) begin
        base_low <= cross_wdata[31:11];
      end
      if (cross_address == 8'h08) begin
        base_high <= cross_wdata[7:0];
      end
    end
  end

  assign treelet_base = {base_high, base_low};

  // Error status, write one to clear; a new event in the same cycle wins
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_error_seen <= 1'b0;
      invalid_launch_seen <= 1'b0;
      first_error_treelet <= '0;
    end else begin
      if (axi_error & (~axi_error_seen | (writing & (cross_address == 8'h20) & cross_wdata[0]))) begin
        axi_error_seen <= 1'b1;
        first_error_treelet <= axi_error_treelet;
      end else if (writing & (cross_address == 8'h20) & cross_wdata[0]) begin
        axi_error_seen <= 1'b0;
        first_error_treelet <= '0;
      end
      if (invalid_seen) begin
        invalid_launch_seen <= 1'b1;
      end else if (writing & (cross_address == 8'h20) & cross_wdata[1]) begin
        invalid_launch_seen <= 1'b0;
      end
    end
  end

  // Start every engine together
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_start <= '0;
      queue_start <= 1'b0;
      top_start <= 1'b0;
    end else begin
      lane_start <= {LANES{start}};
      queue_start <= start;
      top_start <= start;
    end
  end

  // Register the engines' status
  // These flops take the partitions' outputs directly, with no reset in front. The partitions
  // reset their own status, which arrives here long before the reset ends.
  always_ff @(posedge clk) begin
    engine_done <= {top_done, queue_done, lane_done};
    fail[0 +: QUEUE_MACROS] <= queue_fail;
    fail[QUEUE_MACROS +: TOP_MACROS] <= top_fail;
    for (int l = 0; l < LANES; l++) begin
      fail[TOP_MACROS + QUEUE_MACROS + LANE_MACROS*l +: LANE_MACROS] <= lane_fail[l];
    end
  end

  // Count an engine finished once its done has dropped and risen again after the start
  // The engines see the start through port registers, so their done can stay high from the last run
  // for a few cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      complete <= 1'b0;
      engine_low_seen <= '0;
      engine_finished <= '0;
    end else if (start) begin
      running <= 1'b1;
      complete <= 1'b0;
      engine_low_seen <= '0;
      engine_finished <= '0;
    end else if (running) begin
      engine_low_seen <= engine_low_seen | ~engine_done;
      engine_finished <= engine_finished | (engine_low_seen & engine_done);
      if (&engine_finished) begin
        running <= 1'b0;
        complete <= 1'b1;
      end
    end
  end

  assign any_fail = complete & (|fail);

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= complete;
      mbist_fail <= any_fail;
    end
  end

endmodule
