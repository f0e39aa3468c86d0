// Append arbiter and head/tail table pipeline

module rtu_queue_append
  import rtu_pkg::*;
#(
  parameter int SOURCES = 5
) (
  input  logic                              clk,
  input  logic                              rst,

  // append sources
  input  logic [SOURCES-1:0]                source_valid,
  input  append_t                           source_data [SOURCES],
  output logic [SOURCES-1:0]                source_take,

  // head read for a grant, head write at the end of a partial stream
  input  logic                              head_read_valid,
  input  logic [TREELET_W-1:0]              head_read_treelet,
  input  logic                              head_write_valid,
  input  logic [TREELET_W-1:0]              head_write_treelet,
  input  logic [RAY_ID_W-1:0]               head_write_ray,
  input  logic [NODE_W-1:0]                 head_write_node,
  output logic                              head_result_valid,
  output logic [RAY_ID_W-1:0]               head_result_ray,
  output logic [NODE_W-1:0]                 head_result_node,

  // count update at the path decision
  output logic                              increment_valid,
  output logic [TREELET_W-1:0]              increment_treelet,
  input  logic                              increment_empty,

  // head/tail table
  output logic                              table_read_enable,
  output logic [TREELET_W-1:0]              table_read_addr,
  input  logic [63:0]                       table_read_data,
  output logic                              table_write_enable,
  output logic [TREELET_W-1:0]              table_write_addr,
  output logic [63:0]                       table_write_data,
  output logic [63:0]                       table_write_mask,

  // link write, addressed by the old tail
  output logic                              link_write_valid,
  output logic [RAY_ID_W-1:0]               link_write_ray,
  output logic [RAY_ID_W+NODE_W-1:0]        link_write_data
);

  // table row fields
  localparam int HEAD_LSB = 0;
  localparam int PAYLOAD_LSB = RAY_ID_W;
  localparam int TAIL_LSB = RAY_ID_W + NODE_W;

  typedef enum logic [1:0] {
    OP_APPEND = 2'd0,
    OP_HEAD_READ = 2'd1,
    OP_HEAD_WRITE = 2'd2
  } op_e;

  localparam int SOURCE_W = $clog2(SOURCES);

  logic [SOURCE_W-1:0] last_source;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] upper_valid;
  logic [SOURCES-1:0] upper_pick;
  logic [SOURCES-1:0] lower_pick;
  logic [SOURCES-1:0] source_pick;
  logic [SOURCE_W-1:0] pick_index;
  logic any_source;
  append_t picked;

  logic slot_valid;
  op_e slot_op;
  logic [TREELET_W-1:0] slot_treelet;
  logic [RAY_ID_W-1:0] slot_ray;
  logic [NODE_W-1:0] slot_node;

  logic read_valid;
  op_e read_op;
  logic [TREELET_W-1:0] read_treelet;
  logic [RAY_ID_W-1:0] read_ray;
  logic [NODE_W-1:0] read_node;

  logic write_head;
  logic write_tail;
  logic write_link;
  logic write_result;
  logic [TREELET_W-1:0] write_treelet;
  logic [RAY_ID_W-1:0] write_ray;
  logic [NODE_W-1:0] write_node;
  logic [RAY_ID_W-1:0] write_old_tail;

  logic done_head;
  logic done_tail;
  logic [TREELET_W-1:0] done_treelet;
  logic [RAY_ID_W-1:0] done_ray;
  logic [NODE_W-1:0] done_node;

  logic match_write;
  logic match_done;
  logic [RAY_ID_W-1:0] current_head;
  logic [NODE_W-1:0] current_payload;
  logic [RAY_ID_W-1:0] current_tail;

  // Rotate priority over the append sources
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      after_last[source] = source > last_source;
    end
  end

  assign upper_valid = source_valid & after_last;
  assign upper_pick = upper_valid & (~upper_valid + 1'b1);
  assign lower_pick = source_valid & (~source_valid + 1'b1);
  assign source_pick = (upper_valid != '0) ? upper_pick : lower_pick;
  assign any_source = source_valid != '0;

  always_comb begin
    picked = '0;
    pick_index = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (source_pick[source]) begin
        picked = append_t'(picked | source_data[source]);
        pick_index = pick_index | SOURCE_W'(source);
      end
    end
  end

  // Fill the table slot: stream head write, then grant head read, then an append
  always_comb begin
    slot_valid = 1'b1;
    slot_op = OP_APPEND;
    slot_treelet = picked.treelet;
    slot_ray = picked.ray;
    slot_node = picked.node;
    if (head_write_valid) begin
      slot_op = OP_HEAD_WRITE;
      slot_treelet = head_write_treelet;
      slot_ray = head_write_ray;
      slot_node = head_write_node;
    end else if (head_read_valid) begin
      slot_op = OP_HEAD_READ;
      slot_treelet = head_read_treelet;
    end else begin
      slot_valid = any_source;
    end
  end

  assign source_take = (head_write_valid | head_read_valid) ? '0 : source_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_source <= '0;
    end else if (source_take != '0) begin
      last_source <= pick_index;
    end
  end

  // Read the row while the slot is registered
  assign table_read_enable = slot_valid & (slot_op != OP_HEAD_WRITE);
  assign table_read_addr = slot_treelet;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_op <= slot_op;
    read_treelet <= slot_treelet;
    read_ray <= slot_ray;
    read_node <= slot_node;
  end

  // Forward the two writes the table read missed: the one in flight and the one that landed with the read
  assign match_write = write_treelet == read_treelet;
  assign match_done = done_treelet == read_treelet;

  always_comb begin
    current_head = table_read_data[HEAD_LSB +: RAY_ID_W];
    current_payload = table_read_data[PAYLOAD_LSB +: NODE_W];
    current_tail = table_read_data[TAIL_LSB +: RAY_ID_W];
    if (write_head & match_write) begin
      current_head = write_ray;
      current_payload = write_node;
    end else if (done_head & match_done) begin
      current_head = done_ray;
      current_payload = done_node;
    end
    if (write_tail & match_write) begin
      current_tail = write_ray;
    end else if (done_tail & match_done) begin
      current_tail = done_ray;
    end
  end

  // Collisions on one treelet. An append takes its path and updates the count at the edge that loads
  // the write stage (the decision edge). A grant decided in the same cycle counts that append first.
  //
  // Append against a grant, decision edge relative to the grant edge G:
  //   G-1 or G: the append is in the granted count. It links after the old tail and the stream pops it.
  //   G+1: cannot happen, the grant's head read holds that table slot.
  //   G+2 and later: the append sees the reduced count. If the grant took the whole list, the count is
  //   zero and the append takes the empty-list path (head, head payload and tail written, no link).
  //
  // Append in each cycle of a draining stream: the stream read its head at G+1 and follows only links of
  // its own entries, which were written before G+1, and never reads the link of its last entry or writes
  // the head. The first append after G writes a new head, later ones link after it, and the mask holds
  // the treelet out of the pick until the stream ends, so the new list is granted only after that.
  //
  // Append during a partial stream: the count stays above zero, so the tail is an ungranted entry and the
  // append writes only the tail field and the old tail's link. At the end of the stream the head write
  // touches only head and head payload, and the mask is released when that write takes its table slot.
  //
  // Two appends to one treelet in consecutive cycles: the second one's row is forwarded from the first
  // one's write stage (tail, and head after an empty-list path), and its count already includes the
  // first. A write that lands in the edge of a table read is forwarded from the done stage, because the
  // register file returns the old word then.
  //
  // Link words need no forwarding: a stream's first link read lands at least three edges after the last
  // link write of its entries. A link write and a pop read that meet on one bank in one cycle are
  // resolved by the pop, which waits a cycle.

  // Decide the path of an append against the count of this cycle
  assign increment_valid = read_valid & (read_op == OP_APPEND);
  assign increment_treelet = read_treelet;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_head <= 1'b0;
      write_tail <= 1'b0;
      write_link <= 1'b0;
      write_result <= 1'b0;
    end else begin
      write_head <= read_valid & ((read_op == OP_HEAD_WRITE) | ((read_op == OP_APPEND) & increment_empty));
      write_tail <= increment_valid;
      write_link <= increment_valid & ~increment_empty;
      write_result <= read_valid & (read_op == OP_HEAD_READ);
    end
  end

  always_ff @(posedge clk) begin
    write_treelet <= read_treelet;
    write_ray <= (read_op == OP_HEAD_READ) ? current_head : read_ray;
    write_node <= (read_op == OP_HEAD_READ) ? current_payload : read_node;
    write_old_tail <= current_tail;
  end

  // Drive the table and link writes
  assign table_write_enable = write_head | write_tail;
  assign table_write_addr = write_treelet;

  always_comb begin
    table_write_data = '0;
    table_write_mask = '0;
    table_write_data[HEAD_LSB +: RAY_ID_W] = write_ray;
    table_write_data[PAYLOAD_LSB +: NODE_W] = write_node;
    table_write_data[TAIL_LSB +: RAY_ID_W] = write_ray;
    table_write_mask[HEAD_LSB +: RAY_ID_W + NODE_W] = {(RAY_ID_W + NODE_W){write_head}};
    table_write_mask[TAIL_LSB +: RAY_ID_W] = {RAY_ID_W{write_tail}};
  end

  assign link_write_valid = write_link;
  assign link_write_ray = write_old_tail;
  assign link_write_data = {write_node, write_ray};

  assign head_result_valid = write_result;
  assign head_result_ray = write_ray;
  assign head_result_node = write_node;

  // Keep the landed write for one more cycle of forwarding
  always_ff @(posedge clk) begin
    if (rst) begin
      done_head <= 1'b0;
      done_tail <= 1'b0;
    end else begin
      done_head <= write_head;
      done_tail <= write_tail;
    end
  end

  always_ff @(posedge clk) begin
    done_treelet <= write_treelet;
    done_ray <= write_ray;
    done_node <= write_node;
  end

endmodule
