// SRAM wrapper and March C- unit bench

`timescale 1ns / 1ps

module sram_tb;

  localparam int WIDE_BITS = 8;
  localparam int NARROW_BITS = 6;
  localparam int WRAPPERS = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic bist_en = 1'b1;
  logic start = 1'b0;
  int errors = 0;

  // Functional ports, shared by every wrapper of one kind
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [255:0] wdata = '0;
  logic write_enable = 1'b0;
  logic [7:0] write_addr = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;
  logic read_enable = 1'b0;
  logic [7:0] read_addr = '0;

  logic [255:0] rdata_256x256;
  logic [127:0] rdata_256x128;
  logic [31:0] rdata_256x32;
  logic [255:0] rdata_64x256;
  logic [63:0] rdata_128x64;
  logic [63:0] rdata_64x64;
  logic [255:0] rdata_lane_64x256;
  logic [63:0] rdata_lane_64x64;

  // Engine drive, one engine as at the queue and top and one as in a lane
  logic wide_busy;
  logic wide_done;
  logic wide_ce;
  logic wide_we;
  logic [WIDE_BITS-1:0] wide_addr;
  logic wide_data;
  logic wide_compare;
  logic wide_expect;
  logic wide_clear;
  logic narrow_busy;
  logic narrow_done;
  logic narrow_ce;
  logic narrow_we;
  logic [NARROW_BITS-1:0] narrow_addr;
  logic narrow_data;
  logic narrow_compare;
  logic narrow_expect;
  logic narrow_clear;
  logic [WRAPPERS-1:0] fail;

  string names [WRAPPERS] = '{"256x256", "256x128", "256x32", "128x64", "64x256", "64x64", "lane 64x256", "lane 64x64"};

  always #0.5 clk = ~clk;

  rtu_mbist #(.DEPTH_BITS(WIDE_BITS)) u_wide_mbist (
    .clk(clk), .rst(rst), .start(start), .busy(wide_busy), .done(wide_done),
    .bist_ce(wide_ce), .bist_we(wide_we), .bist_addr(wide_addr), .bist_data(wide_data),
    .bist_compare(wide_compare), .bist_expect(wide_expect), .bist_clear(wide_clear)
  );

  rtu_mbist #(.DEPTH_BITS(NARROW_BITS)) u_narrow_mbist (
    .clk(clk), .rst(rst), .start(start), .busy(narrow_busy), .done(narrow_done),
    .bist_ce(narrow_ce), .bist_we(narrow_we), .bist_addr(narrow_addr), .bist_data(narrow_data),
    .bist_compare(narrow_compare), .bist_expect(narrow_expect), .bist_clear(narrow_clear)
  );

  rtu_sram_256x256 u_256x256 (
    .clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata_256x256),
    .bist_en(bist_en), .bist_ce(wide_ce), .bist_we(wide_we), .bist_addr(wide_addr), .bist_data(wide_data),
    .bist_compare(wide_compare), .bist_expect(wide_expect), .bist_clear(wide_clear), .bist_fail(fail[0])
  );

  rtu_sram_256x128 u_256x128 (
    .clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata[127:0]), .rdata(rdata_256x128),
    .bist_en(bist_en), .bist_ce(wide_ce), .bist_we(wide_we), .bist_addr(wide_addr), .bist_data(wide_data),
    .bist_compare(wide_compare), .bist_expect(wide_expect), .bist_clear(wide_clear), .bist_fail(fail[1])
  );

  rtu_sram_256x32 u_256x32 (
    .clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata[31:0]), .rdata(rdata_256x32),
    .bist_en(bist_en), .bist_ce(wide_ce), .bist_we(wide_we), .bist_addr(wide_addr), .bist_data(wide_data),
    .bist_compare(wide_compare), .bist_expect(wide_expect), .bist_clear(wide_clear), .bist_fail(fail[2])
  );

  rtu_regfile_128x64 u_128x64 (
    .clk(clk), .write_enable(write_enable), .write_addr(write_addr[6:0]), .write_data(write_data),
    .write_mask(write_mask), .read_enable(read_enable), .read_addr(read_addr[6:0]), .read_data(rdata_128x64),
    .bist_en(bist_en), .bist_ce(wide_ce), .bist_we(wide_we), .bist_addr(wide_addr), .bist_data(wide_data),
    .bist_compare(wide_compare), .bist_expect(wide_expect), .bist_clear(wide_clear), .bist_fail(fail[3])
  );

  rtu_sram_64x256 u_64x256 (
    .clk(clk), .ce(ce), .we(we), .addr(addr[5:0]), .wdata(wdata), .rdata(rdata_64x256),
    .bist_en(bist_en), .bist_ce(wide_ce), .bist_we(wide_we), .bist_addr(wide_addr), .bist_data(wide_data),
    .bist_compare(wide_compare), .bist_expect(wide_expect), .bist_clear(wide_clear), .bist_fail(fail[4])
  );

  rtu_regfile_64x64 u_64x64 (
    .clk(clk), .write_enable(write_enable), .write_addr(write_addr[5:0]), .write_data(write_data),
    .write_mask(write_mask), .read_enable(read_enable), .read_addr(read_addr[5:0]), .read_data(rdata_64x64),
    .bist_en(bist_en), .bist_ce(wide_ce), .bist_we(wide_we), .bist_addr(wide_addr), .bist_data(wide_data),
    .bist_compare(wide_compare), .bist_expect(wide_expect), .bist_clear(wide_clear), .bist_fail(fail[5])
  );

  rtu_sram_64x256 u_lane_64x256 (
    .clk(clk), .ce(ce), .we(we), .addr(addr[5:0]), .wdata(wdata), .rdata(rdata_lane_64x256),
    .bist_en(bist_en), .bist_ce(narrow_ce), .bist_we(narrow_we), .bist_addr({2'b00, narrow_addr}),
    .bist_data(narrow_data), .bist_compare(narrow_compare), .bist_expect(narrow_expect),
    .bist_clear(narrow_clear), .bist_fail(fail[6])
  );

  rtu_regfile_64x64 u_lane_64x64 (
    .clk(clk), .write_enable(write_enable), .write_addr(write_addr[5:0]), .write_data(write_data),
    .write_mask(write_mask), .read_enable(read_enable), .read_addr(read_addr[5:0]), .read_data(rdata_lane_64x64),
    .bist_en(bist_en), .bist_ce(narrow_ce), .bist_we(narrow_we), .bist_addr({2'b00, narrow_addr}),
    .bist_data(narrow_data), .bist_compare(narrow_compare), .bist_expect(narrow_expect),
    .bist_clear(narrow_clear), .bist_fail(fail[7])
  );

  // Report a mismatch
  task automatic check(input string what, input logic [255:0] seen, input logic [255:0] wanted);
    if (seen !== wanted) begin
      $display("ERROR %s: read %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // Print the fail bits and compare them with the expected set
  task automatic check_fail(input string run, input logic [WRAPPERS-1:0] wanted);
    for (int i = 0; i < WRAPPERS; i++) begin
      $display("  %s: %-12s bist_fail %0d", run, names[i], fail[i]);
      if (fail[i] !== wanted[i]) begin
        $display("ERROR %s: %s bist_fail is %0d, expected %0d", run, names[i], fail[i], wanted[i]);
        errors++;
      end
    end
  endtask

  // Start both engines and wait for both done flags, checking busy, done and run length
  // A second start pulse at cycle restart_at begins the run again, and the length counts from it.
  task automatic run_march(input string run, input int drop_at, input int restart_at);
    int cycles = 0;
    int wide_cycles = 0;
    int narrow_cycles = 0;
    int restart = restart_at;
    $display("%s: March C- started", run);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    if (!wide_busy || !narrow_busy || wide_done || narrow_done) begin
      $display("ERROR %s: busy or done wrong after start", run);
      errors++;
    end
    while (!(wide_done && narrow_done && wide_cycles > 0 && narrow_cycles > 0) && cycles < 4000) begin
      if (cycles == drop_at) begin
        bist_en = 1'b0;
      end
      if (cycles == drop_at + 8) begin
        bist_en = 1'b1;
      end
      if (wide_done && wide_cycles == 0) begin
        wide_cycles = cycles;
      end
      if (narrow_done && narrow_cycles == 0) begin
        narrow_cycles = cycles;
      end
      if (wide_busy == wide_done || narrow_busy == narrow_done) begin
        $display("ERROR %s: busy and done not complementary at cycle %0d", run, cycles);
        errors++;
      end
      if (cycles == restart) begin
        $display("%s: start again at cycle %0d", run, cycles);
        restart = -1;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles = 1;
        wide_cycles = 0;
        narrow_cycles = 0;
      end else begin
        @(negedge clk);
        cycles++;
      end
    end
    $display("%s: done after %0d cycles (8-bit engine) and %0d cycles (6-bit engine)", run, wide_cycles, narrow_cycles);
    if (wide_cycles != 10 * 256 + 2 || narrow_cycles != 10 * 64 + 2) begin
      $display("ERROR %s: run length is not 10 x depth + 2", run);
      errors++;
    end
    repeat (20) @(negedge clk);
    if (!wide_done || !narrow_done || wide_busy || narrow_busy) begin
      $display("ERROR %s: done did not hold", run);
      errors++;
    end
  endtask

  initial begin
    logic [255:0] written [8];
    logic [255:0] second;
    logic [63:0] old_word;

    // Reset, which also clears every fail bit
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    $display("reset: busy %0d %0d, done %0d %0d", wide_busy, narrow_busy, wide_done, narrow_done);
    if (wide_busy !== 1'b0 || narrow_busy !== 1'b0 || wide_done !== 1'b0 || narrow_done !== 1'b0) begin
      $display("ERROR reset: busy or done not low");
      errors++;
    end
    check_fail("reset", '0);

    // Run on intact memories
    run_march("clean run", -1, -1);
    check_fail("clean run", '0);

    // Drop the mode pin for 8 cycles, so some writes are lost and every comparator must report it
    run_march("mode drop run", 256 + 20, -1);
    check_fail("mode drop run", '1);

    // Start again during the last read of the 8-bit engine, which must restart it and clear the fail bits
    run_march("second clean run", -1, 10 * 256);
    check_fail("second clean run", '0);

    // Write and read back through the functional ports
    $display("functional: write, read back, read during write, write mask");
    bist_en = 1'b0;
    for (int a = 0; a < 8; a++) begin
      written[a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(a);
      wdata = written[a];
      write_enable = 1'b1;
      write_addr = 8'(a);
      write_data = written[a][63:0];
      write_mask = '1;
      @(negedge clk);
      we = 1'b0;
      write_enable = 1'b0;
      read_enable = 1'b1;
      read_addr = 8'(a);
      @(negedge clk);
      ce = 1'b0;
      read_enable = 1'b0;
      check("256x256 read", rdata_256x256, written[a]);
      check("256x128 read", 256'(rdata_256x128), 256'(written[a][127:0]));
      check("256x32 read", 256'(rdata_256x32), 256'(written[a][31:0]));
      check("64x256 read", rdata_64x256, written[a]);
      check("lane 64x256 read", rdata_lane_64x256, written[a]);
      check("128x64 read", 256'(rdata_128x64), 256'(written[a][63:0]));
      check("64x64 read", 256'(rdata_64x64), 256'(written[a][63:0]));
      check("lane 64x64 read", 256'(rdata_lane_64x64), 256'(written[a][63:0]));
    end

    // Write over word 3 and read it in the same cycle, which returns the old word
    second = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    ce = 1'b1;
    we = 1'b1;
    addr = 8'd3;
    wdata = second;
    @(negedge clk);
    we = 1'b0;
    check("256x256 read during write", rdata_256x256, written[3]);
    check("64x256 read during write", rdata_64x256, written[3]);
    @(negedge clk);
    ce = 1'b0;
    check("256x256 new word", rdata_256x256, second);
    check("64x256 new word", rdata_64x256, second);

    // Write only the odd bits of word 5 while reading it
    write_enable = 1'b1;
    write_addr = 8'd5;
    write_data = second[63:0];
    write_mask = {32{2'b10}};
    read_enable = 1'b1;
    read_addr = 8'd5;
    @(negedge clk);
    write_enable = 1'b0;
    old_word = rdata_128x64;
    check("128x64 read during write", 256'(old_word), 256'(written[5][63:0]));
    @(negedge clk);
    read_enable = 1'b0;
    check("128x64 masked write", 256'(rdata_128x64), 256'((old_word & {32{2'b01}}) | (second[63:0] & {32{2'b10}})));
    check("64x64 masked write", 256'(rdata_64x64), 256'(rdata_128x64));
    check("lane 64x64 masked write", 256'(rdata_lane_64x64), 256'(rdata_128x64));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
