// Queue input register

module rtu_queue_input #(
  parameter int WIDTH = 22
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  // Register the port as it is, and the ready that answered it
  logic arrive_valid;
  logic [WIDTH-1:0] arrive_data;
  logic ready_q;
  logic arrived;

  always_ff @(posedge clk) begin
    arrive_valid <= in_valid;
    arrive_data <= in_data;
    ready_q <= in_ready;
  end

  assign arrived = arrive_valid & ready_q & ~rst;

  // Hold up to two entries that the arbiter has not taken, oldest in entry 0
  logic [1:0] held_valid;
  logic [WIDTH-1:0] held_data [2];
  logic take;
  logic [1:0] remain;

  assign out_valid = held_valid[0] | arrived;
  assign out_data = held_valid[0] ? held_data[0] : arrive_data;
  assign take = out_take & out_valid;
  assign remain = 2'(held_valid[0]) + 2'(held_valid[1]) + 2'(arrived) - 2'(take);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid[0] <= remain != 2'd0;
      held_valid[1] <= remain == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (~held_valid[0] | take) begin
      held_data[0] <= (take & held_valid[1]) ? held_data[1] : arrive_data;
    end
    if (~held_valid[1]) begin
      held_data[1] <= arrive_data;
    end
  end

  // Offer a transfer only when nothing is held
  // The ready seen by the sender is a register, so a transfer in this cycle and one in the next can
  // both reach the entries before the arbiter takes either.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= remain == 2'd0;
    end
  end

  // Arm the checks at the first reset, because every register holds an arbitrary value before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(held_valid[1] && arrived));
    end
  end

endmodule
