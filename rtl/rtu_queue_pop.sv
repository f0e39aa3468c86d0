// Pop stream and dispatch output

module rtu_queue_pop
  import rtu_pkg::*;
#(
  parameter int STREAM_DEPTH = 4
) (
  input  logic                              clk,
  input  logic                              rst,

  // granted streams, in grant order
  input  logic                              push_valid,
  input  logic [TREELET_W-1:0]              push_treelet,
  input  logic [SLOT_COUNT_W-1:0]           push_count,
  input  logic [1:0]                        push_lane,
  input  logic                              push_partial,
  input  logic [RAY_ID_W-1:0]               push_ray,
  input  logic [NODE_W-1:0]                 push_node,
  output logic [$clog2(STREAM_DEPTH):0]     stream_count,

  // end of stream
  output logic                              release_valid,
  output logic [TREELET_W-1:0]              release_treelet,
  output logic                              head_write_valid,
  output logic [TREELET_W-1:0]              head_write_treelet,
  output logic [RAY_ID_W-1:0]               head_write_ray,
  output logic [NODE_W-1:0]                 head_write_node,

  // link banks, bank = ray ID bit 0
  input  logic                              link_write_valid,
  input  logic [RAY_ID_W-1:0]               link_write_ray,
  input  logic [RAY_ID_W+NODE_W-1:0]        link_write_data,
  output logic [1:0]                        link_ce,
  output logic [1:0]                        link_we,
  output logic [RAY_ID_W-2:0]               link_addr [2],
  output logic [31:0]                       link_wdata [2],
  input  logic [31:0]                       link_rdata [2],

  // dispatch stream
  output logic                              disp_valid,
  input  logic                              disp_ready,
  output dispatch_t                         disp_data
);

  localparam int POINTER_W = $clog2(STREAM_DEPTH);

  logic [TREELET_W-1:0] queued_treelet [STREAM_DEPTH];
  logic [SLOT_COUNT_W-1:0] queued_count [STREAM_DEPTH];
  logic [1:0] queued_lane [STREAM_DEPTH];
  logic queued_partial [STREAM_DEPTH];
  logic [RAY_ID_W-1:0] queued_ray [STREAM_DEPTH];
  logic [NODE_W-1:0] queued_node [STREAM_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  logic active;
  logic writing_head;
  logic [TREELET_W-1:0] treelet;
  logic [1:0] lane;
  logic partial;
  logic [SLOT_COUNT_W-1:0] remaining;
  logic [RAY_ID_W-1:0] current_ray;
  logic [NODE_W-1:0] current_node;
  logic fresh;
  logic fresh_bank;

  logic [RAY_ID_W-1:0] link_ray;
  logic [NODE_W-1:0] link_node;
  logic [RAY_ID_W-1:0] entry_ray;
  logic [NODE_W-1:0] entry_node;
  logic last;
  logic need_read;
  logic streaming;
  logic conflict;
  logic out_room;
  logic issue;
  logic finish;
  logic drained;
  logic load;
  dispatch_t entry_out;

  // Queue granted streams
  always_ff @(posedge clk) begin
    if (push_valid) begin
      queued_treelet[write_pointer] <= push_treelet;
      queued_count[write_pointer] <= push_count;
      queued_lane[write_pointer] <= push_lane;
      queued_partial[write_pointer] <= push_partial;
      queued_ray[write_pointer] <= push_ray;
      queued_node[write_pointer] <= push_node;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stream_count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stream_count <= stream_count + (POINTER_W + 1)'(push_valid) - (POINTER_W + 1)'(load);
    end
  end

  // Select the entry to pop: the link word read last cycle, else the held entry
  assign link_ray = fresh_bank ? link_rdata[1][RAY_ID_W-1:0] : link_rdata[0][RAY_ID_W-1:0];
  assign link_node = fresh_bank ? link_rdata[1][RAY_ID_W +: NODE_W] : link_rdata[0][RAY_ID_W +: NODE_W];
  assign entry_ray = fresh ? link_ray : current_ray;
  assign entry_node = fresh ? link_node : current_node;

  // Read the link of the popped entry unless it ends a draining stream
  assign last = remaining == SLOT_COUNT_W'(1);
  assign need_read = ~last | partial;
  assign streaming = active & ~writing_head;

  // Yield the bank to an append's link write
  assign conflict = need_read & link_write_valid & (link_write_ray[0] == entry_ray[0]);
  assign issue = streaming & out_room & ~conflict;
  assign finish = issue & last;
  assign drained = finish & ~partial;

  // Start the next stream as soon as this one needs no more cycles
  assign load = (~active | drained | writing_head) & (stream_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      writing_head <= 1'b0;
      fresh <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
      writing_head <= 1'b0;
      fresh <= 1'b0;
    end else if (drained | writing_head) begin
      active <= 1'b0;
      writing_head <= 1'b0;
      fresh <= 1'b0;
    end else if (issue) begin
      writing_head <= finish;
      fresh <= need_read;
    end else if (streaming) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      treelet <= queued_treelet[read_pointer];
      lane <= queued_lane[read_pointer];
      partial <= queued_partial[read_pointer];
      remaining <= queued_count[read_pointer];
      current_ray <= queued_ray[read_pointer];
      current_node <= queued_node[read_pointer];
    end else if (issue) begin
      remaining <= remaining - 1'b1;
      fresh_bank <= entry_ray[0];
    end else if (streaming) begin
      current_ray <= entry_ray;
      current_node <= entry_node;
    end
  end

  // End a stream: release the mask, and after a partial grant write the new head
  assign release_valid = drained | writing_head;
  assign release_treelet = treelet;
  assign head_write_valid = writing_head;
  assign head_write_treelet = treelet;
  assign head_write_ray = entry_ray;
  assign head_write_node = entry_node;

  // Drive the link banks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      link_we[bank] = link_write_valid & (link_write_ray[0] == bank[0]);
      link_ce[bank] = link_we[bank] | (issue & need_read & (entry_ray[0] == bank[0]));
      link_addr[bank] = link_we[bank] ? link_write_ray[RAY_ID_W-1:1] : entry_ray[RAY_ID_W-1:1];
      link_wdata[bank] = {{(32 - RAY_ID_W - NODE_W){1'b0}}, link_write_data};
    end
  end

  // Dispatch output register
  assign entry_out.lane = lane;
  assign entry_out.node = entry_node;
  assign entry_out.ray = entry_ray;

  rtu_queue_output #(
    .WIDTH($bits(dispatch_t))
  ) u_output (
    .clk(clk),
    .rst(rst),
    .in_valid(issue),
    .in_ready(out_room),
    .in_data(entry_out),
    .out_valid(disp_valid),
    .out_data(disp_data),
    .out_take(disp_ready)
  );

endmodule
