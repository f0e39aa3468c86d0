// Treelet queue partition

module rtu_queue
  import rtu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // lane exits forwarded by the top
  input  logic                          append0_valid,
  output logic                          append0_ready,
  input  append_t                       append0_data,
  input  logic                          append1_valid,
  output logic                          append1_ready,
  input  append_t                       append1_data,
  input  logic                          append2_valid,
  output logic                          append2_ready,
  input  append_t                       append2_data,
  input  logic                          append3_valid,
  output logic                          append3_ready,
  input  append_t                       append3_data,

  // root appends of launched rays
  input  logic                          launch_valid,
  output logic                          launch_ready,
  input  logic [RAY_ID_W-1:0]           launch_ray,

  // lane requests and grants
  input  logic                          request0_valid,
  input  logic [SLOT_COUNT_W-1:0]       request0_free,
  input  logic                          request1_valid,
  input  logic [SLOT_COUNT_W-1:0]       request1_free,
  input  logic                          request2_valid,
  input  logic [SLOT_COUNT_W-1:0]       request2_free,
  input  logic                          request3_valid,
  input  logic [SLOT_COUNT_W-1:0]       request3_free,
  output logic                          grant0_valid,
  output logic [TREELET_W-1:0]          grant0_treelet,
  output logic [SLOT_COUNT_W-1:0]       grant0_count,
  output logic                          grant1_valid,
  output logic [TREELET_W-1:0]          grant1_treelet,
  output logic [SLOT_COUNT_W-1:0]       grant1_count,
  output logic                          grant2_valid,
  output logic [TREELET_W-1:0]          grant2_treelet,
  output logic [SLOT_COUNT_W-1:0]       grant2_count,
  output logic                          grant3_valid,
  output logic [TREELET_W-1:0]          grant3_treelet,
  output logic [SLOT_COUNT_W-1:0]       grant3_count,

  // dispatch stream to the ray store
  output logic                          disp_valid,
  input  logic                          disp_ready,
  output dispatch_t                     disp_data,

  // memory BIST
  input  logic                          mbist_en,
  input  logic                          mbist_start,
  output logic                          mbist_done,
  output logic [QUEUE_MACROS-1:0]       mbist_fail,

  // scan
  input  logic                          scan_en,
  input  logic [QUEUE_CHAINS-1:0]       scan_in,
  output logic [QUEUE_CHAINS-1:0]       scan_out
);

  localparam int SOURCES = LANES + 1;
  localparam int COUNT_W = $clog2(RAYS) + 1;
  localparam int STREAM_DEPTH = 4;

  logic local_reset;

  logic [SOURCES-1:0] source_valid;
  append_t source_data [SOURCES];
  logic [SOURCES-1:0] source_take;
  logic [RAY_ID_W-1:0] launch_entry;

  logic increment_valid;
  logic [TREELET_W-1:0] increment_treelet;
  logic increment_empty;

  logic head_read_valid;
  logic [TREELET_W-1:0] head_read_treelet;
  logic head_write_valid;
  logic [TREELET_W-1:0] head_write_treelet;
  logic [RAY_ID_W-1:0] head_write_ray;
  logic [NODE_W-1:0] head_write_node;
  logic head_result_valid;
  logic [RAY_ID_W-1:0] head_result_ray;
  logic [NODE_W-1:0] head_result_node;

  logic table_read_enable;
  logic [TREELET_W-1:0] table_read_addr;
  logic [63:0] table_read_data;
  logic table_write_enable;
  logic [TREELET_W-1:0] table_write_addr;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;

  logic link_write_valid;
  logic [RAY_ID_W-1:0] link_write_ray;
  logic [RAY_ID_W+NODE_W-1:0] link_write_data;
  logic [1:0] link_ce;
  logic [1:0] link_we;
  logic [RAY_ID_W-2:0] link_addr [2];
  logic [31:0] link_wdata [2];
  logic [31:0] link_rdata [2];

  logic [COUNT_W-1:0] pick_count [TREELETS];
  logic pick_valid;
  logic [TREELET_W-1:0] pick_treelet;
  logic [TREELETS-1:0] read_select;
  logic [COUNT_W-1:0] read_count;
  logic read_busy;
  logic count_write_valid;
  logic [TREELET_W-1:0] count_write_treelet;
  logic [COUNT_W-1:0] count_write_count;
  logic release_valid;
  logic [TREELET_W-1:0] release_treelet;

  logic [LANES-1:0] request_valid;
  logic [SLOT_COUNT_W-1:0] request_free [LANES];
  logic [LANES-1:0] grant_valid;
  logic [TREELET_W-1:0] grant_treelet [LANES];
  logic [SLOT_COUNT_W-1:0] grant_count [LANES];

  logic [$clog2(STREAM_DEPTH):0] stream_count;
  logic push_valid;
  logic [TREELET_W-1:0] push_treelet;
  logic [SLOT_COUNT_W-1:0] push_count;
  logic [1:0] push_lane;
  logic push_partial;
  logic [RAY_ID_W-1:0] push_ray;
  logic [NODE_W-1:0] push_node;

  logic mbist_start_seen;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_compare;
  logic bist_expect;
  logic bist_clear;

  // Register the partition reset, then reset the logic one stage later
  // Ready flops take the earlier stage, so they are low in every cycle of local_reset.
  logic reset_in;

  always_ff @(posedge clk) begin
    reset_in <= rst;
    local_reset <= reset_in;
  end

  // Input registers of the five append sources
  rtu_queue_input #(
    .WIDTH($bits(append_t))
  ) u_append0 (
    .clk(clk),
    .rst(local_reset),
    .port_rst(reset_in),
    .in_valid(append0_valid),
    .in_ready(append0_ready),
    .in_data(append0_data),
    .out_valid(source_valid[0]),
    .out_data(source_data[0]),
    .out_take(source_take[0])
  );

  rtu_queue_input #(
    .WIDTH($bits(append_t))
  ) u_append1 (
    .clk(clk),
    .rst(local_reset),
    .port_rst(reset_in),
    .in_valid(append1_valid),
    .in_ready(append1_ready),
    .in_data(append1_data),
    .out_valid(source_valid[1]),
    .out_data(source_data[1]),
    .out_take(source_take[1])
  );

  rtu_queue_input #(
    .WIDTH($bits(append_t))
  ) u_append2 (
    .clk(clk),
    .rst(local_reset),
    .port_rst(reset_in),
    .in_valid(append2_valid),
    .in_ready(append2_ready),
    .in_data(append2_data),
    .out_valid(source_valid[2]),
    .out_data(source_data[2]),
    .out_take(source_take[2])
  );

  rtu_queue_input #(
    .WIDTH($bits(append_t))
  ) u_append3 (
    .clk(clk),
    .rst(local_reset),
    .port_rst(reset_in),
    .in_valid(append3_valid),
    .in_ready(append3_ready),
    .in_data(append3_data),
    .out_valid(source_valid[3]),
    .out_data(source_data[3]),
    .out_take(source_take[3])
  );

  rtu_queue_input #(
    .WIDTH(RAY_ID_W)
  ) u_launch (
    .clk(clk),
    .rst(local_reset),
    .port_rst(reset_in),
    .in_valid(launch_valid),
    .in_ready(launch_ready),
    .in_data(launch_ray),
    .out_valid(source_valid[LANES]),
    .out_data(launch_entry),
    .out_take(source_take[LANES])
  );

  // Launched rays enter treelet 0 at node 0
  assign source_data[LANES] = {NODE_W'(0), TREELET_W'(0), launch_entry};

  // Arbiter and table pipeline
  rtu_queue_append #(
    .SOURCES(SOURCES)
  ) u_append (
    .clk(clk),
    .rst(local_reset),
    .source_valid(source_valid),
    .source_data(source_data),
    .source_take(source_take),
    .head_read_valid(head_read_valid),
    .head_read_treelet(head_read_treelet),
    .head_write_valid(head_write_valid),
    .head_write_treelet(head_write_treelet),
    .head_write_ray(head_write_ray),
    .head_write_node(head_write_node),
    .head_result_valid(head_result_valid),
    .head_result_ray(head_result_ray),
    .head_result_node(head_result_node),
    .increment_valid(increment_valid),
    .increment_treelet(increment_treelet),
    .increment_empty(increment_empty),
    .table_read_enable(table_read_enable),
    .table_read_addr(table_read_addr),
    .table_read_data(table_read_data),
    .table_write_enable(table_write_enable),
    .table_write_addr(table_write_addr),
    .table_write_data(table_write_data),
    .table_write_mask(table_write_mask),
    .link_write_valid(link_write_valid),
    .link_write_ray(link_write_ray),
    .link_write_data(link_write_data)
  );

  // Counts and stream masks
  rtu_queue_count #(
    .COUNT_W(COUNT_W)
  ) u_count (
    .clk(clk),
    .rst(local_reset),
    .increment_valid(increment_valid),
    .increment_treelet(increment_treelet),
    .increment_empty(increment_empty),
    .grant_read_select(read_select),
    .grant_read_count(read_count),
    .grant_read_busy(read_busy),
    .grant_write_valid(count_write_valid),
    .grant_write_treelet(count_write_treelet),
    .grant_write_count(count_write_count),
    .release_valid(release_valid),
    .release_treelet(release_treelet),
    .pick_count(pick_count)
  );

  rtu_queue_pick #(
    .COUNT_W(COUNT_W)
  ) u_pick (
    .clk(clk),
    .rst(local_reset),
    .count(pick_count),
    .pick_valid(pick_valid),
    .pick_treelet(pick_treelet)
  );

  // Requests and grants
  assign request_valid = {request3_valid, request2_valid, request1_valid, request0_valid};
  assign request_free[0] = request0_free;
  assign request_free[1] = request1_free;
  assign request_free[2] = request2_free;
  assign request_free[3] = request3_free;

  rtu_queue_grant #(
    .COUNT_W(COUNT_W),
    .STREAM_DEPTH(STREAM_DEPTH)
  ) u_grant (
    .clk(clk),
    .rst(local_reset),
    .request_valid(request_valid),
    .request_free(request_free),
    .grant_valid(grant_valid),
    .grant_treelet(grant_treelet),
    .grant_count(grant_count),
    .pick_valid(pick_valid),
    .pick_treelet(pick_treelet),
    .read_select(read_select),
    .read_count(read_count),
    .read_busy(read_busy),
    .increment_valid(increment_valid),
    .increment_treelet(increment_treelet),
    .write_valid(count_write_valid),
    .write_treelet(count_write_treelet),
    .write_count(count_write_count),
    .head_read_valid(head_read_valid),
    .head_read_treelet(head_read_treelet),
    .head_write_valid(head_write_valid),
    .head_result_valid(head_result_valid),
    .head_result_ray(head_result_ray),
    .head_result_node(head_result_node),
    .stream_count(stream_count),
    .push_valid(push_valid),
    .push_treelet(push_treelet),
    .push_count(push_count),
    .push_lane(push_lane),
    .push_partial(push_partial),
    .push_ray(push_ray),
    .push_node(push_node)
  );

  assign grant0_valid = grant_valid[0];
  assign grant0_treelet = grant_treelet[0];
  assign grant0_count = grant_count[0];
  assign grant1_valid = grant_valid[1];
  assign grant1_treelet = grant_treelet[1];
  assign grant1_count = grant_count[1];
  assign grant2_valid = grant_valid[2];
  assign grant2_treelet = grant_treelet[2];
  assign grant2_count = grant_count[2];
  assign grant3_valid = grant_valid[3];
  assign grant3_treelet = grant_treelet[3];
  assign grant3_count = grant_count[3];

  // Pop streams and dispatch
  rtu_queue_pop #(
    .STREAM_DEPTH(STREAM_DEPTH)
  ) u_pop (
    .clk(clk),
    .rst(local_reset),
    .push_valid(push_valid),
    .push_treelet(push_treelet),
    .push_count(push_count),
    .push_lane(push_lane),
    .push_partial(push_partial),
    .push_ray(push_ray),
    .push_node(push_node),
    .stream_count(stream_count),
    .release_valid(release_valid),
    .release_treelet(release_treelet),
    .head_write_valid(head_write_valid),
    .head_write_treelet(head_write_treelet),
    .head_write_ray(head_write_ray),
    .head_write_node(head_write_node),
    .link_write_valid(link_write_valid),
    .link_write_ray(link_write_ray),
    .link_write_data(link_write_data),
    .link_ce(link_ce),
    .link_we(link_we),
    .link_addr(link_addr),
    .link_wdata(link_wdata),
    .link_rdata(link_rdata),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data)
  );

  // Link banks and head/tail table
  rtu_sram_256x32 u_link0 (
    .clk(clk),
    .ce(link_ce[0]),
    .we(link_we[0]),
    .addr(link_addr[0]),
    .wdata(link_wdata[0]),
    .rdata(link_rdata[0]),
    .bist_en(mbist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(mbist_fail[0])
  );

  rtu_sram_256x32 u_link1 (
    .clk(clk),
    .ce(link_ce[1]),
    .we(link_we[1]),
    .addr(link_addr[1]),
    .wdata(link_wdata[1]),
    .rdata(link_rdata[1]),
    .bist_en(mbist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(mbist_fail[1])
  );

  rtu_regfile_128x64 u_table (
    .clk(clk),
    .write_enable(table_write_enable),
    .write_addr(table_write_addr),
    .write_data(table_write_data),
    .write_mask(table_write_mask),
    .read_enable(table_read_enable),
    .read_addr(table_read_addr),
    .read_data(table_read_data),
    .bist_en(mbist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(mbist_fail[2])
  );

  // Memory BIST engine
  // Keep mbist_en unregistered, because case analysis on the mode pin must reach the collars.
  always_ff @(posedge clk) begin
    mbist_start_seen <= mbist_start;
  end

  rtu_mbist #(
    .DEPTH_BITS(8)
  ) u_mbist (
    .clk(clk),
    .rst(local_reset),
    .start(mbist_start_seen),
    .busy(),
    .done(mbist_done),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

  // Tie scan outputs low until insertion
  assign scan_out = '0;

endmodule
