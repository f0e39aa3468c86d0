// Queue output register

module rtu_queue_output #(
  parameter int WIDTH = 17
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic accept;
  logic front_free;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic spare_valid_next;

  assign accept = in_valid & in_ready;
  assign front_free = ~out_valid | out_take;

  // Keep a second entry because in_ready is a register and lags by one cycle
  assign spare_valid_next = front_free ? spare_valid & accept : spare_valid | accept;

  // Front entry, seen by the arbiter
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (front_free) begin
      out_valid <= spare_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (front_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Spare entry
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~(front_free & ~spare_valid)) begin
      spare_data <= in_data;
    end
  end

  // Offer a slot whenever one will be left next cycle
  always_ff @(posedge clk) begin
    in_ready <= ~rst & ~spare_valid_next;
  end

endmodule
