// Scan shift bench

`timescale 1ps / 1ps

module shift_tb;
  parameter int CHAINS = 1;
  parameter int CYCLES = 1000;
  parameter int SEED = 1;
  localparam int HALF_PS = 5000;
  localparam int PRINTED = 5;

  reg shift_clock = 1'b0;
  reg [CHAINS-1:0] chain_in;
  wire [CHAINS-1:0] chain_out;
  reg [15:0] chain_spec [0:2*CHAINS-1];
  reg pattern [0:CHAINS*CYCLES-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer seed;
  integer cycle;
  integer chain;
  integer length;
  reg expected;
  reg [1023:0] spec_file;

  shift_dut dut (.shift_clock, .chain_in, .chain_out);

  initial begin
    if (!$value$plusargs("chains=%s", spec_file)) begin
      $display("ERROR no +chains= file");
      $finish;
    end
    $readmemh(spec_file, chain_spec);
    seed = SEED;
    for (integer index = 0; index < CHAINS * CYCLES; index++)
      pattern[index] = $random(seed);
    for (chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (chain_spec[2 * chain] === 16'bx || chain_spec[2 * chain] == 0) begin
        $display("ERROR chain %0d has no length in %0s", chain, spec_file);
        $finish;
      end
    end

    // Apply one bit a cycle while the clock is low, then sample after the rising edge
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = pattern[chain * CYCLES + cycle];
      #HALF_PS shift_clock = 1'b1;
      #HALF_PS shift_clock = 1'b0;
      for (chain = 0; chain < CHAINS; chain++) begin
        length = chain_spec[2 * chain];
        if (cycle >= length - 1) begin
          expected = pattern[chain * CYCLES + cycle - length + 1] ^ chain_spec[2 * chain + 1][0];
          checked[chain]++;
          if (chain_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= PRINTED)
              $display("ERROR chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, chain_out[chain], expected);
          end
        end
      end
      if (cycle % 250 == 0)
        begin
          $display("shift_tb: cycle %0d of %0d", cycle, CYCLES);
          $fflush();
        end
    end

    for (chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d inverted %0d checked %0d mismatches %0d", chain, chain_spec[2 * chain],
               chain_spec[2 * chain + 1][0], checked[chain], mismatches[chain]);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
