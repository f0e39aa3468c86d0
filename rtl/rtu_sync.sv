// Two-flop synchronizer

module rtu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Capture the foreign signal, then let it settle for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
