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

  // leaf request waiting to be counted
  output logic          request_valid,
  output leaf_request_t request_data,
  input  logic          request_take,

  // done report waiting to be applied
  output logic          report_valid,
  output done_record_t  report_data,
  input  logic          report_take
);

  logic exit_fire;
  logic leaf_fire;
  logic done_fire;
  logic earlier_leaf;
  logic append_wait;
  logic report_held;
  logic report_wait;
  logic append_held_next;
  logic write_valid_next;
  logic request_valid_next;
  logic report_held_next;

  assign exit_fire = exit_valid & exit_ready;
  assign leaf_fire = leaf_valid & leaf_ready;
  assign done_fire = done_valid & done_ready;

  // Hold exits and done reports behind uncounted leaf requests
  // A leaf request that arrives in the same cycle as an exit or a done report is treated as the earlier one.
  assign earlier_leaf = (request_valid & ~request_take) | leaf_fire;

  // Requeue append
  assign append_held_next = exit_fire | (append_valid & ~append_ready) | append_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid <= 1'b0;
      append_wait <= 1'b0;
    end else if (exit_fire) begin
      append_valid <= ~earlier_leaf;
      append_wait <= earlier_leaf;
    end else if (append_wait & request_take) begin
      append_valid <= 1'b1;
      append_wait <= 1'b0;
    end else if (append_ready) begin
      append_valid <= 1'b0;
    end
  end

  // State-word write
  assign write_valid_next = exit_fire | (write_valid & ~write_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (exit_fire) begin
      append_data.node <= exit_data.node;
      append_data.treelet <= exit_data.treelet;
      append_data.ray <= exit_data.ray;
      write_ray <= exit_data.ray;
      write_state <= exit_data.state;
    end
  end

  // Leaf request
  assign request_valid_next = leaf_fire | (request_valid & ~request_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_fire) begin
      request_data <= leaf_data;
    end
  end

  // Done report
  assign report_valid = report_held & ~report_wait;
  assign report_held_next = done_fire | (report_held & ~report_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      report_held <= 1'b0;
      report_wait <= 1'b0;
    end else begin
      report_held <= report_held_next;
      if (done_fire) begin
        report_wait <= earlier_leaf;
      end else if (request_take) begin
        report_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_fire) begin
      report_data <= done_data;
    end
  end

  // Ready flops, low in every cycle of reset
  always_ff @(posedge clk) begin
    if (rst_early) begin
      exit_ready <= 1'b0;
      leaf_ready <= 1'b0;
      done_ready <= 1'b0;
    end else begin
      exit_ready <= ~append_held_next & ~write_valid_next;
      leaf_ready <= ~request_valid_next;
      done_ready <= ~report_held_next;
    end
  end

endmodule
