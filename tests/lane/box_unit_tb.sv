// Box unit bench

`timescale 1ns / 1ps

module box_unit_tb;

  import rtu_pkg::*;

  localparam int MAX_STEPS = 100000;
  localparam int CONTEXT_W = 24;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic load = 1'b0;
  logic [NODE_BITS-1:0] node = '0;
  logic [3*ORIGIN_FIX_W-1:0] origin = '0;
  logic [3*INV_RP_W-1:0] inv = '0;
  logic [CONTEXT_W-1:0] step_context = '0;
  logic finishing;
  logic [CONTEXT_W-1:0] finishing_context;
  logic done;
  logic [3:0] hit;
  logic [3:0][T_RP_W-1:0] entry;
  logic [3:0][1:0] kind;
  logic [3:0][NODE_REF_W-1:0] child_ref;
  logic [CONTEXT_W-1:0] done_context;

  logic [383:0] inputs [MAX_STEPS];
  logic [895:0] expected [MAX_STEPS];
  logic [31:0] step_count [1];

  int steps = 0;
  int checked_steps = 0;
  int checked_bounds = 0;
  int errors = 0;
  int hits = 0;
  int last_finishing = -1;
  string directory;

  always #0.5 clk = ~clk;

  rtu_box_unit #(
    .CONTEXT_W(CONTEXT_W)
  ) dut (
    .clk(clk),
    .rst(rst),
    .load(load),
    .node(node),
    .origin(origin),
    .inv(inv),
    .step_context(step_context),
    .finishing(finishing),
    .finishing_context(finishing_context),
    .done(done),
    .hit(hit),
    .entry(entry),
    .kind(kind),
    .child_ref(child_ref),
    .done_context(done_context)
  );

  function automatic logic [223:0] expect_child(int index, int child);
    return expected[index][224*child +: 224];
  endfunction

  // Check each bound key as its child leaves the last bound stage
  always @(posedge clk) begin
    if (!rst && dut.side6.valid) begin
      automatic int index = int'(dut.side6.step_context);
      automatic int child = int'(dut.side6.child);
      automatic logic [223:0] want = expect_child(index, child);
      for (int b = 0; b < 6; b++) begin
        automatic logic [20:0] key_want = want[32*(5-b) +: 21];
        checked_bounds++;
        if (dut.bound_key[b] !== key_want) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR step %0d child %0d bound %0d: key %06h, expected %06h", index, child, b,
                     dut.bound_key[b], key_want);
          end
        end
      end
    end
  end

  // Check the step results, and that the early slot-read notice came one cycle before
  always @(posedge clk) begin
    if (!rst && finishing) begin
      last_finishing = int'(finishing_context);
    end
    if (!rst && done) begin
      automatic int index = int'(done_context);
      if (last_finishing != index) begin
        errors++;
        $display("ERROR step %0d: finishing notice named step %0d", index, last_finishing);
      end
      for (int c = 0; c < 4; c++) begin
        automatic logic [223:0] want = expect_child(index, c);
        automatic logic [NODE_BITS-1:0] step_node = inputs[index][383:128];
        hits += hit[c];
        if (hit[c] !== want[223] || entry[c] !== want[212:192]) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR step %0d child %0d: hit %0d entry %06h, expected hit %0d entry %06h", index, c,
                     hit[c], entry[c], want[223], want[212:192]);
          end
        end
        if (kind[c] !== step_node[NODE_KIND_LSB + 2*c +: 2]
            || child_ref[c] !== step_node[NODE_REF_LSB + NODE_REF_W*c +: NODE_REF_W]) begin
          errors++;
          $display("ERROR step %0d child %0d: kind or reference not carried through", index, c);
        end
      end
      checked_steps++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/lane/box";
    end
    step_count[0] = '0;
    $readmemh({directory, "/box_count.hex"}, step_count);
    steps = int'(step_count[0]);
    if (steps > MAX_STEPS) begin
      steps = MAX_STEPS;
    end
    $readmemh({directory, "/box_in.hex"}, inputs, 0, steps - 1);
    $readmemh({directory, "/box_expect.hex"}, expected, 0, steps - 1);
    $display("box_unit_tb: %0d steps from %s", steps, directory);
    if (steps == 0) begin
      $display("BENCH FAIL: no vectors");
      $finish;
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Issue every four cycles, with a random gap now and then
    for (int i = 0; i < steps; i++) begin
      load <= 1'b1;
      node <= inputs[i][383:128];
      origin <= inputs[i][123:64];
      inv <= inputs[i][53:0];
      step_context <= CONTEXT_W'(i);
      @(posedge clk);
      load <= 1'b0;
      node <= 'x;
      origin <= 'x;
      inv <= 'x;
      repeat (3) @(posedge clk);
      if ($urandom_range(0, 9) == 0) begin
        repeat ($urandom_range(1, 5)) @(posedge clk);
      end
      if (i % 1000 == 999) begin
        $display("box_unit_tb: issued %0d steps", i + 1);
      end
    end
    repeat (20) @(posedge clk);

    $display("box_unit_tb: %0d steps and %0d bound keys checked, %0d children hit, %0d errors",
             checked_steps, checked_bounds, hits, errors);
    if (errors == 0 && checked_steps == steps) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
