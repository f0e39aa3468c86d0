// Lane event queue and output registers

module rtu_lane_output
  import rtu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_rst,

  // step records from the retire stage
  input  logic                 push,
  input  logic [3:0]           push_leaves,
  input  logic                 push_exit,
  input  logic                 push_done,
  input  logic                 push_error,
  input  logic [RAY_ID_W-1:0]  push_ray,
  input  logic [TREELET_W-1:0] push_treelet,
  input  logic [NODE_W-1:0]    push_node,
  input  logic [STATE_W-1:0]   push_state,
  input  logic [TREELET_W-1:0] push_exit_treelet,
  input  logic [NODE_W-1:0]    push_exit_node,
  output logic                 full,

  // ports
  output logic                 exit_valid,
  input  logic                 exit_ready,
  output exit_record_t         exit_data,
  output logic                 leaf_valid,
  input  logic                 leaf_ready,
  output leaf_request_t        leaf_data,
  output logic                 done_valid,
  input  logic                 done_ready,
  output done_record_t         done_data
);

  function automatic int pointer_width(input int entries);
    int width;
    width = 1;
    while ((1 << width) < entries) begin
      width++;
    end
    return width;
  endfunction

  localparam int POINTER_W = pointer_width(DEPTH);

  // queued step records
  logic [3:0] queue_leaves [DEPTH];
  logic queue_exit [DEPTH];
  logic queue_done [DEPTH];
  logic queue_error [DEPTH];
  logic [RAY_ID_W-1:0] queue_ray [DEPTH];
  logic [TREELET_W-1:0] queue_treelet [DEPTH];
  logic [NODE_W-1:0] queue_node [DEPTH];
  logic [STATE_W-1:0] queue_state [DEPTH];
  logic [TREELET_W-1:0] queue_exit_treelet [DEPTH];
  logic [NODE_W-1:0] queue_exit_node [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;

  // output register, shared by the three ports
  logic [RAY_ID_W-1:0] out_ray;
  logic [STATE_W-1:0] out_state;
  logic [TREELET_W-1:0] out_treelet;
  logic [NODE_W-1:0] out_node;
  logic [1:0] out_child;
  logic out_error;

  // leaves of the head record already sent
  logic [3:0] sent;

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  // Pick the next event of the head record: its leaves in child order, then its exit or done
  logic empty;
  logic [3:0] remaining;
  logic [1:0] next_child;
  logic [3:0] next_bit;
  logic next_is_leaf;
  logic last_of_record;
  logic advance;
  logic pop;

  assign empty = count == '0;
  assign full = count == (POINTER_W + 1)'(DEPTH);
  assign remaining = queue_leaves[read_pointer] & ~sent;
  assign next_is_leaf = remaining != '0;
  assign next_child = remaining[0] ? 2'd0 : remaining[1] ? 2'd1 : remaining[2] ? 2'd2 : 2'd3;
  assign next_bit = 4'b0001 << next_child;
  assign last_of_record = next_is_leaf
                          ? (remaining == next_bit) & ~queue_exit[read_pointer] & ~queue_done[read_pointer]
                          : 1'b1;

  // Register the ready inputs and the valids they answer
  logic exit_ready_q;
  logic leaf_ready_q;
  logic done_ready_q;
  logic exit_shown;
  logic leaf_shown;
  logic done_shown;
  logic fresh;

  always_ff @(posedge clk) begin
    exit_ready_q <= exit_ready;
    leaf_ready_q <= leaf_ready;
    done_ready_q <= done_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exit_shown <= 1'b0;
      leaf_shown <= 1'b0;
      done_shown <= 1'b0;
      fresh <= 1'b0;
    end else begin
      exit_shown <= exit_valid;
      leaf_shown <= leaf_valid;
      done_shown <= done_valid;
      fresh <= advance;
    end
  end

  // Decide from registers alone whether the shown record is taken
  // The receiver keeps ready high until a transfer and drops it in the cycle after one. A port whose
  // ready was high last cycle without a record therefore takes this cycle's record for certain, and a
  // record shown again after a cycle with ready high went in that cycle and is only a stale copy now.
  logic exit_certain;
  logic leaf_certain;
  logic done_certain;
  logic taken_before;
  logic taken_now;

  assign exit_certain = exit_ready_q & ~exit_shown;
  assign leaf_certain = leaf_ready_q & ~leaf_shown;
  assign done_certain = done_ready_q & ~done_shown;
  assign taken_before = ~fresh & ((exit_shown & exit_ready_q) | (leaf_shown & leaf_ready_q) | (done_shown & done_ready_q));
  assign taken_now = (exit_valid & exit_certain) | (leaf_valid & leaf_certain) | (done_valid & done_certain);
  assign advance = taken_before | taken_now | ~(leaf_valid | exit_valid | done_valid);
  assign pop = advance & ~empty & last_of_record;

  always_ff @(posedge clk) begin
    if (advance) begin
      out_ray <= queue_ray[read_pointer];
      out_state <= queue_state[read_pointer];
      out_error <= queue_error[read_pointer];
      out_child <= next_child;
      out_treelet <= (next_is_leaf | queue_done[read_pointer]) ? queue_treelet[read_pointer]
                                                               : queue_exit_treelet[read_pointer];
      out_node <= next_is_leaf ? queue_node[read_pointer] : queue_exit_node[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_valid <= 1'b0;
      exit_valid <= 1'b0;
      done_valid <= 1'b0;
      sent <= '0;
    end else if (advance) begin
      leaf_valid <= ~empty & next_is_leaf;
      exit_valid <= ~empty & ~next_is_leaf & queue_exit[read_pointer];
      done_valid <= ~empty & ~next_is_leaf & queue_done[read_pointer];
      if (pop) begin
        sent <= '0;
      end else if (~empty) begin
        sent <= sent | next_bit;
      end
    end
  end

  // Queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_leaves[write_pointer] <= push_leaves;
      queue_exit[write_pointer] <= push_exit;
      queue_done[write_pointer] <= push_done;
      queue_error[write_pointer] <= push_error;
      queue_ray[write_pointer] <= push_ray;
      queue_treelet[write_pointer] <= push_treelet;
      queue_node[write_pointer] <= push_node;
      queue_state[write_pointer] <= push_state;
      queue_exit_treelet[write_pointer] <= push_exit_treelet;
      queue_exit_node[write_pointer] <= push_exit_node;
    end
  end

  // Port views of the shared register
  assign exit_data.state = out_state;
  assign exit_data.node = out_node;
  assign exit_data.treelet = out_treelet;
  assign exit_data.ray = out_ray;
  assign leaf_data.t_max = out_state[STATE_TMAX_LSB +: 32];
  assign leaf_data.treelet = out_treelet;
  assign leaf_data.node = out_node;
  assign leaf_data.child = out_child;
  assign leaf_data.ray = out_ray;
  assign done_data.treelet = out_treelet;
  assign done_data.error = out_error;
  assign done_data.ray = out_ray;

  // A ray's exit or done is its last record, so nothing of it may follow into the queue
  logic [DEPTH-1:0] held_final;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      held_final[i] = (POINTER_W + 1)'((i + DEPTH - int'(read_pointer)) % DEPTH) < count
                      && (queue_exit[i] | queue_done[i]) && queue_ray[i] == push_ray;
    end
  end

  // Arm the checks after eight cycles of reset, so that a random power-up state and the
  // random reset values ahead of the synchronizer are not judged
  logic [3:0] reset_run = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_run <= '0;
    end else if (!reset_run[3]) begin
      reset_run <= reset_run + 4'd1;
    end
    if (reset_run[3]) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst && push) begin
      assert (!full);
      assert (!((exit_valid | done_valid) && out_ray == push_ray));
      assert (held_final == '0);
    end
    if (checks_armed && !rst && advance && !empty && !next_is_leaf) begin
      assert (sent == queue_leaves[read_pointer]);
    end
  end

  // Receiver rules that the registered readies rely on
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && !port_rst) begin
      assert (!(exit_valid && exit_certain && !exit_ready));
      assert (!(leaf_valid && leaf_certain && !leaf_ready));
      assert (!(done_valid && done_certain && !done_ready));
      assert (!(exit_shown && exit_ready_q && exit_ready));
      assert (!(leaf_shown && leaf_ready_q && leaf_ready));
      assert (!(done_shown && done_ready_q && done_ready));
    end
  end

endmodule
