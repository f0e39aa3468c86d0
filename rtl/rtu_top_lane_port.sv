// Exit, leaf and done acceptance for one lane

module rtu_top_lane_port
  import rtu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_early,

  // lane outputs
  input  logic          exit_valid,
  output logic          exit_ready,
  input  exit_record_t  exit_data,
  input  logic          leaf_valid,
  output logic          leaf_ready,
  input  leaf_request_t leaf_data,
  input  logic          done_valid,
  output logic          done_ready,
  input  done_record_t  done_data,

  // requeue append to the queue
  output logic          append_valid,
  input  logic          append_ready,
  output append_t       append_data,

  // state-word write waiting for its bank
  output logic          write_valid,
  output logic [RAY_ID_W-1:0] write_ray,
  output logic [STATE_W-1:0]  write_state,
  input  logic          write_take,

  // leaf request waiting for the leaf path, and the leaves of this lane that it counts
  output logic          request_valid,
  output leaf_request_t request_data,
  input  logic          request_take,
  input  logic          request_counted,

  // done report waiting to be applied
  output logic          report_valid,
  output done_record_t  report_data,
  input  logic          report_take
);

  exit_record_t exit_record;
  logic exit_held;
  logic exit_fresh;
  logic exit_new;
  logic write_pending;
  logic write_pending_next;
  logic append_pending;
  logic append_pending_next;
  logic append_accepted;
  logic [1:0] exit_wait;
  logic [1:0] exit_wait_next;
  logic [1:0] in_path;
  logic taken;
  logic [1:0] uncounted;
  logic report_held;
  logic report_fresh;
  logic report_new;
  logic report_pending;
  logic [1:0] report_wait;

  // Port registers
  // Each loads only in a cycle in which its ready flop is high, so every lane output lands in a
  // flop whose load enable comes from a flop. The transfer of a cycle is seen only in the next one.
  always_ff @(posedge clk) begin
    if (exit_ready) begin
      exit_record <= exit_data;
    end
    if (leaf_ready) begin
      request_data <= leaf_data;
    end
    if (done_ready) begin
      report_data <= done_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exit_held <= 1'b0;
      request_valid <= 1'b0;
      report_held <= 1'b0;
      exit_fresh <= 1'b0;
      report_fresh <= 1'b0;
    end else begin
      exit_held <= exit_ready ? exit_valid : exit_held;
      request_valid <= leaf_ready ? leaf_valid : request_valid & ~request_take;
      report_held <= done_ready ? done_valid : report_held & ~report_take;
      exit_fresh <= exit_ready;
      report_fresh <= done_ready;
    end
  end

  assign exit_new = exit_held & exit_fresh;
  assign report_new = report_held & report_fresh;

  // Count the leaves of this lane that are not counted yet
  // The leaf path keeps the lane's leaves in order, so the first ones that it counts are the
  // earliest. A leaf that arrives in the same cycle as an exit or a done report is the earlier one.
  // A take is added a cycle later, from a register, so the selection does not reach the counter.
  assign uncounted = 2'(request_valid) + 2'(taken) + in_path;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      in_path <= '0;
    end else begin
      taken <= request_take;
      in_path <= in_path + 2'(taken) - 2'(request_counted);
    end
  end

  // Hold the append until every earlier leaf is counted
  always_comb begin
    if (exit_new) begin
      exit_wait_next = uncounted - 2'(request_counted);
    end else if (exit_wait != 2'd0) begin
      exit_wait_next = exit_wait - 2'(request_counted);
    end else begin
      exit_wait_next = exit_wait;
    end
  end

  // Offer the append until the queue takes it
  assign append_accepted = append_valid & append_ready;
  assign append_pending_next = (exit_new | append_pending) & ~append_accepted;
  assign write_pending_next = (exit_new | write_pending) & ~write_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid <= 1'b0;
      append_pending <= 1'b0;
      write_pending <= 1'b0;
      exit_wait <= '0;
    end else begin
      append_valid <= append_valid ? ~append_ready : append_pending_next & (exit_wait_next == 2'd0);
      append_pending <= append_pending_next;
      write_pending <= write_pending_next;
      exit_wait <= exit_wait_next;
    end
  end

  assign append_data.node = exit_record.node;
  assign append_data.treelet = exit_record.treelet;
  assign append_data.ray = exit_record.ray;

  // State-word write, from the port register
  assign write_valid = exit_new | write_pending;
  assign write_ray = exit_record.ray;
  assign write_state = exit_record.state;

  // Done report, applied once every earlier leaf is counted
  assign report_pending = report_held & ~report_new;
  assign report_valid = report_pending & (report_wait == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      report_wait <= '0;
    end else if (report_new) begin
      report_wait <= uncounted - 2'(request_counted);
    end else if (report_wait != 2'd0) begin
      report_wait <= report_wait - 2'(request_counted);
    end
  end

  // Ready flops, low in every cycle of reset
  // The lane registers these readies, so each stays high until a transfer and is low in the cycle
  // after one. While a ready waits, nothing else can take the room that it offers.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      exit_ready <= 1'b0;
      leaf_ready <= 1'b0;
      done_ready <= 1'b0;
    end else begin
      exit_ready <= exit_ready ? ~exit_valid : ~write_pending_next & ~append_pending_next;
      leaf_ready <= leaf_ready ? ~leaf_valid : ~(request_valid & ~request_take);
      done_ready <= done_ready ? ~done_valid : ~(report_held & ~report_take);
    end
  end

endmodule
