// fakeram7_64x256 model with a stuck-at-1 cell

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  // faulty cell
  localparam logic [5:0] FAULT_ADDRESS = 6'd45;
  localparam int FAULT_BIT = 77;

  logic [255:0] mem [0:63];
  logic [255:0] stuck;
  bit active;

  // Arm the fault only for +fault=fakeram7_64x256, so that one build serves every run
  initial begin
    string name;
    active = $value$plusargs("fault=%s", name) && name == "fakeram7_64x256";
  end

  // Force the faulty cell on every write
  always_comb begin
    stuck = '0;
    stuck[FAULT_BIT] = active && addr_in == FAULT_ADDRESS;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | stuck;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
