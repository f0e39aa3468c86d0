// Reset synchronizer

module rtu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Sample the pin like any asynchronous input
  // No ASAP7 scan flop has an asynchronous reset, so assertion is synchronous as well as release.
  // The reset takes effect two clock edges after the pin falls, and clk must run while it is held.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
