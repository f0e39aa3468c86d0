// Lane port bench: port registers, receiver ready rules and ordering

`timescale 1ps / 1ps

module lane_port_tb;
  import rtu_pkg::*;

  localparam int CLK_PS = 1066;
  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_early = 1'b1;
  longint cycle = 0;
  int errors = 0;

  always #(CLK_PS / 2) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  logic exit_valid = 1'b0;
  logic exit_ready;
  exit_record_t exit_data = '0;
  logic leaf_valid = 1'b0;
  logic leaf_ready;
  leaf_request_t leaf_data = '0;
  logic done_valid = 1'b0;
  logic done_ready;
  done_record_t done_data = '0;
  logic append_valid;
  logic append_ready = 1'b0;
  append_t append_data;
  logic write_valid;
  logic [RAY_ID_W-1:0] write_ray;
  logic [STATE_W-1:0] write_state;
  logic write_take = 1'b0;
  logic request_valid;
  leaf_request_t request_data;
  logic request_take = 1'b0;
  logic request_counted = 1'b0;
  logic report_valid;
  done_record_t report_data;
  logic report_take = 1'b0;

  rtu_top_lane_port dut (
    .clk, .rst, .rst_early,
    .exit_valid, .exit_ready, .exit_data,
    .leaf_valid, .leaf_ready, .leaf_data,
    .done_valid, .done_ready, .done_data,
    .append_valid, .append_ready, .append_data,
    .write_valid, .write_ray, .write_state, .write_take,
    .request_valid, .request_data, .request_take, .request_counted,
    .report_valid, .report_data, .report_take
  );

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("[%0d] ERROR: %s", cycle, text);
    end
  endtask

  // The lane: one ordered stream of events, each held until its port takes it, as the lane's output
  // register does. Sequence numbers travel in the ray field.
  typedef enum logic [1:0] {EVENT_LEAF, EVENT_EXIT, EVENT_DONE} event_kind_e;

  int lane_sequence = 0;
  int stress_percent = 50;
  event_kind_e current_kind;
  logic current_valid = 1'b0;

  function automatic logic [RAY_ID_W-1:0] tag(input int number);
    return RAY_ID_W'(number);
  endfunction

  // Scoreboard: the sequence number of each event in lane order, and the last leaf sent before it
  int leaf_sent [$];
  int exit_sent [$];
  int exit_leaves_before [$];
  logic [STATE_W-1:0] exit_state [$];
  int done_sent [$];
  int done_leaves_before [$];
  int leaves_taken = 0;
  int leaves_sent = 0;
  int appends_seen = 0;
  logic head_written = 1'b0;
  logic head_appended = 1'b0;
  int reports_seen = 0;

  always @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      exit_valid <= 1'b0;
      leaf_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      logic taken;
      taken = (exit_valid & exit_ready) | (leaf_valid & leaf_ready) | (done_valid & done_ready);
      if (leaf_valid & leaf_ready) begin
        leaf_sent.push_back(lane_sequence);
        leaves_sent++;
      end
      if (exit_valid & exit_ready) begin
        exit_sent.push_back(lane_sequence);
        exit_leaves_before.push_back(leaves_sent);
        exit_state.push_back(exit_data.state);
      end
      if (done_valid & done_ready) begin
        done_sent.push_back(lane_sequence);
        done_leaves_before.push_back(leaves_sent);
      end
      if (taken | ~(exit_valid | leaf_valid | done_valid)) begin
        if (taken) begin
          lane_sequence++;
        end
        if ($urandom_range(99) < 70) begin
          int pick;
          pick = $urandom_range(9);
          exit_valid <= pick >= 6 && pick < 8;
          leaf_valid <= pick < 6;
          done_valid <= pick >= 8;
          exit_data <= '0;
          exit_data.ray <= tag(lane_sequence);
          exit_data.treelet <= TREELET_W'($urandom);
          exit_data.node <= NODE_W'($urandom);
          exit_data.state <= {$urandom, $urandom, $urandom, $urandom};
          leaf_data <= '0;
          leaf_data.ray <= tag(lane_sequence);
          leaf_data.t_max <= $urandom;
          done_data <= '0;
          done_data.ray <= tag(lane_sequence);
          done_data.error <= 1'($urandom);
        end else begin
          exit_valid <= 1'b0;
          leaf_valid <= 1'b0;
          done_valid <= 1'b0;
        end
      end
    end
  end

  // The top's other units: take leaves and count them in order, each a cycle or more after its
  // take and with at most two in the leaf path, as the leaf path does; take writes, appends and
  // reports, all at random
  int in_path = 0;
  longint take_cycle [$];

  always @(negedge clk) begin
    request_take <= request_valid & (in_path < 2) & ($urandom_range(99) < stress_percent);
    request_counted <= (take_cycle.size() > 0) && (cycle >= take_cycle[0] + 1) && ($urandom_range(99) < stress_percent);
    write_take <= write_valid & ($urandom_range(99) < stress_percent);
    append_ready <= $urandom_range(99) < stress_percent;
    report_take <= report_valid & ($urandom_range(99) < stress_percent);
  end

  // Check every handshake and the ordering rules
  logic exit_ready_last = 1'b0;
  logic leaf_ready_last = 1'b0;
  logic done_ready_last = 1'b0;
  logic exit_taken_last = 1'b0;
  logic leaf_taken_last = 1'b0;
  logic done_taken_last = 1'b0;
  logic append_held = 1'b0;
  append_t append_last;
  int exit_next = 0;

  always @(posedge clk) begin
    if (rst) begin
      if (exit_ready | leaf_ready | done_ready) begin
        fail("a ready is high during reset");
      end
    end else begin
      if ((exit_ready & exit_taken_last) | (leaf_ready & leaf_taken_last) | (done_ready & done_taken_last)) begin
        fail("a ready is high in the cycle after a transfer");
      end
      if ((exit_ready_last & ~exit_taken_last & ~exit_ready) | (leaf_ready_last & ~leaf_taken_last & ~leaf_ready)
          | (done_ready_last & ~done_taken_last & ~done_ready)) begin
        fail("a ready fell without a transfer");
      end
      if (append_held & ~append_valid) begin
        fail("append valid dropped before the queue took it");
      end
      if (append_held & append_valid & (append_data != append_last)) begin
        fail("append data changed before the queue took it");
      end
      if (request_valid & request_take) begin
        if (leaf_sent.size() == 0) begin
          fail("leaf request with no leaf sent");
        end else begin
          if (request_data.ray != tag(leaf_sent[0])) begin
            fail($sformatf("leaf request %0d out of order, expected %0d", request_data.ray, tag(leaf_sent[0])));
          end
          void'(leaf_sent.pop_front());
        end
      end
      in_path = in_path + int'(request_valid & request_take) - int'(request_counted);
      if (request_valid & request_take) begin
        take_cycle.push_back(cycle);
      end
      if (request_counted) begin
        void'(take_cycle.pop_front());
      end
      if (request_counted) begin
        leaves_taken++;
      end
      // An exit is retired once its write and its append have both been taken
      if (write_valid & write_take) begin
        if (exit_sent.size() == 0 || head_written) begin
          fail("state write with no exit waiting for one");
        end else if (write_ray != tag(exit_sent[0]) || write_state != exit_state[0]) begin
          fail($sformatf("state write for %0d, expected %0d", write_ray, tag(exit_sent[0])));
        end
        head_written = 1'b1;
      end
      if (append_valid & append_ready) begin
        if (exit_sent.size() == 0 || head_appended) begin
          fail("append with no exit waiting for one");
        end else begin
          if (append_data.ray != tag(exit_sent[0])) begin
            fail($sformatf("append for %0d, expected %0d", append_data.ray, tag(exit_sent[0])));
          end
          if (leaves_taken < exit_leaves_before[0]) begin
            fail($sformatf("append for %0d before an earlier leaf was counted", append_data.ray));
          end
          appends_seen++;
        end
        head_appended = 1'b1;
      end
      if (head_written & head_appended) begin
        void'(exit_sent.pop_front());
        void'(exit_leaves_before.pop_front());
        void'(exit_state.pop_front());
        head_written = 1'b0;
        head_appended = 1'b0;
      end
      if (report_valid & report_take) begin
        if (done_sent.size() == 0) begin
          fail("report with no done sent");
        end else begin
          if (report_data.ray != tag(done_sent[0])) begin
            fail($sformatf("report for %0d, expected %0d", report_data.ray, tag(done_sent[0])));
          end
          if (leaves_taken < done_leaves_before[0]) begin
            fail($sformatf("report for %0d before an earlier leaf was counted", report_data.ray));
          end
          void'(done_sent.pop_front());
          void'(done_leaves_before.pop_front());
          reports_seen++;
        end
      end
    end
    exit_ready_last <= exit_ready;
    leaf_ready_last <= leaf_ready;
    done_ready_last <= done_ready;
    exit_taken_last <= exit_valid & exit_ready;
    leaf_taken_last <= leaf_valid & leaf_ready;
    done_taken_last <= done_valid & done_ready;
    append_held <= ~rst & append_valid & ~append_ready;
    append_last <= append_data;
  end

  initial begin
    $display("== reset");
    repeat (4) @(posedge clk);
    rst_early <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;

    $display("== random traffic, receivers taking half the time");
    repeat (CYCLES / 2) @(posedge clk);
    $display("== random traffic, receivers taking nine times in ten");
    stress_percent = 90;
    repeat (CYCLES / 2) @(posedge clk);
    stress_percent = 100;
    repeat (200) @(posedge clk);

    $display("leaves %0d, appends %0d, reports %0d, left in flight: leaves %0d exits %0d dones %0d",
             leaves_taken, appends_seen, reports_seen, leaf_sent.size(), exit_sent.size(), done_sent.size());
    if (appends_seen < 1000 || reports_seen < 1000 || leaves_taken < 5000) begin
      fail("too little traffic to judge");
    end
    if (leaf_sent.size() > 1 || exit_sent.size() > 1 || done_sent.size() > 1) begin
      fail("events left behind after the drain");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
