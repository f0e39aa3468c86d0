// 64-word by 64-bit register file wrapper with BIST collar

module rtu_regfile_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic in_range;
  logic checked;
  logic macro_write;
  logic macro_read;
  logic [5:0] macro_write_addr;
  logic [5:0] macro_read_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic mismatch;

  // Ignore engine addresses beyond this macro
  assign in_range = bist_addr[7:6] == '0;

  // Select collar inputs in BIST mode
  assign macro_write = bist_en ? bist_ce & bist_we & in_range : write_enable;
  assign macro_read = bist_en ? bist_ce & ~bist_we & in_range : read_enable;
  assign macro_write_addr = bist_en ? bist_addr[5:0] : write_addr;
  assign macro_read_addr = bist_en ? bist_addr[5:0] : read_addr;
  assign macro_write_data = bist_en ? {64{bist_data}} : write_data;
  assign macro_write_mask = bist_en ? '1 : write_mask;

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .wen_in(macro_write),
    .waddr_in(macro_write_addr),
    .wdata_in(macro_write_data),
    .wmask_in(macro_write_mask),
    .rclk(clk),
    .ren_in(macro_read),
    .raddr_in(macro_read_addr),
    .rdata_out(read_data)
  );

  // Compare read data in the cycle it leaves the macro. bist_fail is set at the end of that cycle.
  assign mismatch = |(read_data ^ {64{bist_expect}});

  // Remember whether the read behind this compare reached the macro
  always_ff @(posedge clk) begin
    checked <= in_range;
  end

  // Hold a failure until the next clear
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare & checked & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
