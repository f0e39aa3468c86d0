// Deliberate fault model for the BIST fault test: bit 77 of word 45 is stuck at 1

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam logic [5:0] FAULT_ADDRESS = 6'd45;
  localparam int FAULT_BIT = 77;

  logic [255:0] mem [0:63];
  logic [255:0] stuck;

  // Force the faulty cell on every write
  always_comb begin
    stuck = '0;
    if (addr_in == FAULT_ADDRESS) begin
      stuck[FAULT_BIT] = 1'b1;
    end
  end

  // Write and read as the good model does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | stuck;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
