// Two-entry input buffer

module rtu_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic second_valid;
  logic [WIDTH-1:0] second_data;
  logic push;
  logic head_free;
  logic out_valid_next;
  logic second_valid_next;

  // Arm the checks at the first reset, because every register holds an arbitrary value before it
  // The flag feeds only the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst | ~checks_armed) !(out_pop & ~out_valid));

  // Move data forward
  assign push = in_valid & in_ready;
  assign head_free = out_pop | ~out_valid;
  assign out_valid_next = head_free ? (second_valid | push) : 1'b1;
  assign second_valid_next = head_free ? (second_valid & push) : (second_valid | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      second_valid <= second_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      out_data <= second_valid ? second_data : in_data;
    end
    if (push & ~(head_free & ~second_valid)) begin
      second_data <= in_data;
    end
  end

  // Offer a slot whenever one will be left next cycle
  // The early reset copy holds the ready low in every cycle in which the buffer itself is in reset.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~second_valid_next;
    end
  end

endmodule
