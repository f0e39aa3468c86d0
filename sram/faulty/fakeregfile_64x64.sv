// fakeregfile_64x64 model with a stuck-at-0 cell

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // faulty cell
  localparam logic [5:0] FAULT_ADDRESS = 6'd0;
  localparam int FAULT_BIT = 63;

  logic [63:0] mem [0:63];
  logic [63:0] keep;
  bit active;

  // Arm the fault only for +fault=fakeregfile_64x64, so that one build serves every run
  initial begin
    string name;
    active = $value$plusargs("fault=%s", name) && name == "fakeregfile_64x64";
  end

  // Clear the faulty cell on every write
  always_comb begin
    keep = '1;
    keep[FAULT_BIT] = !(active && waddr_in == FAULT_ADDRESS);
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) & keep;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
