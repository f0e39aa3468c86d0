// fakeram_256x128 model with an address decoder fault

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // A write to word 3 also writes word 131, as if address bit 7 were not decoded for that row
  localparam logic [7:0] FAULT_ADDRESS = 8'd3;
  localparam logic [7:0] ALIAS_ADDRESS = 8'd131;

  logic [127:0] mem [0:255];
  bit active;

  // Arm the fault only for +fault=fakeram_256x128, so that one build serves every run
  initial begin
    string name;
    active = $value$plusargs("fault=%s", name) && name == "fakeram_256x128";
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (active && addr_in == FAULT_ADDRESS) begin
          mem[ALIAS_ADDRESS] <= wd_in;
        end
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
