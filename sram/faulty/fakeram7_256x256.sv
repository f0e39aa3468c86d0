// fakeram7_256x256 model with a stuck-at-0 cell

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  // faulty cell
  localparam logic [7:0] FAULT_ADDRESS = 8'd170;
  localparam int FAULT_BIT = 200;

  logic [255:0] mem [0:255];
  logic [255:0] keep;
  bit active;

  // Arm the fault only for +fault=fakeram7_256x256, so that one build serves every run
  initial begin
    string name;
    active = $value$plusargs("fault=%s", name) && name == "fakeram7_256x256";
  end

  // Clear the faulty cell on every write
  always_comb begin
    keep = '1;
    keep[FAULT_BIT] = !(active && addr_in == FAULT_ADDRESS);
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in & keep;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
