// fakeregfile_128x64 model with a stuck-at-1 cell

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // faulty cell
  localparam logic [6:0] FAULT_ADDRESS = 7'd127;
  localparam int FAULT_BIT = 0;

  logic [63:0] mem [0:127];
  logic [63:0] stuck;
  bit active;

  // Arm the fault only for +fault=fakeregfile_128x64, so that one build serves every run
  initial begin
    string name;
    active = $value$plusargs("fault=%s", name) && name == "fakeregfile_128x64";
  end

  // Force the faulty cell on every write
  always_comb begin
    stuck = '0;
    stuck[FAULT_BIT] = active && waddr_in == FAULT_ADDRESS;
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in) | stuck;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
