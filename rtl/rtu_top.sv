// Bowsaw-RTU top level

module rtu_top
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   csr_clk,
  input  logic                   rst_n,
  input  logic                   csr_rst_n,

  // shader
  input  logic                   launch_valid,
  output logic                   launch_ready,
  input  logic [LAUNCH_W-1:0]    launch_data,
  output logic                   finish_valid,
  input  logic                   finish_ready,
  output logic [FINISH_W-1:0]    finish_data,

  // triangle unit
  output logic                   leaf_valid,
  input  logic                   leaf_ready,
  output logic [LEAF_W-1:0]      leaf_data,
  input  logic                   hit_valid,
  output logic                   hit_ready,
  input  logic [HIT_W-1:0]       hit_data,

  // treelet reads
  output logic                   axi0_arvalid,
  input  logic                   axi0_arready,
  output logic [AXI_ADDR_W-1:0]  axi0_araddr,
  output logic [7:0]             axi0_arlen,
  output logic [2:0]             axi0_arsize,
  output logic [1:0]             axi0_arburst,
  output logic [AXI_ID_W-1:0]    axi0_arid,
  input  logic                   axi0_rvalid,
  output logic                   axi0_rready,
  input  logic [255:0]           axi0_rdata,
  input  logic [1:0]             axi0_rresp,
  input  logic                   axi0_rlast,
  input  logic [AXI_ID_W-1:0]    axi0_rid,
  output logic                   axi1_arvalid,
  input  logic                   axi1_arready,
  output logic [AXI_ADDR_W-1:0]  axi1_araddr,
  output logic [7:0]             axi1_arlen,
  output logic [2:0]             axi1_arsize,
  output logic [1:0]             axi1_arburst,
  output logic [AXI_ID_W-1:0]    axi1_arid,
  input  logic                   axi1_rvalid,
  output logic                   axi1_rready,
  input  logic [255:0]           axi1_rdata,
  input  logic [1:0]             axi1_rresp,
  input  logic                   axi1_rlast,
  input  logic [AXI_ID_W-1:0]    axi1_rid,
  output logic                   axi2_arvalid,
  input  logic                   axi2_arready,
  output logic [AXI_ADDR_W-1:0]  axi2_araddr,
  output logic [7:0]             axi2_arlen,
  output logic [2:0]             axi2_arsize,
  output logic [1:0]             axi2_arburst,
  output logic [AXI_ID_W-1:0]    axi2_arid,
  input  logic                   axi2_rvalid,
  output logic                   axi2_rready,
  input  logic [255:0]           axi2_rdata,
  input  logic [1:0]             axi2_rresp,
  input  logic                   axi2_rlast,
  input  logic [AXI_ID_W-1:0]    axi2_rid,
  output logic                   axi3_arvalid,
  input  logic                   axi3_arready,
  output logic [AXI_ADDR_W-1:0]  axi3_araddr,
  output logic [7:0]             axi3_arlen,
  output logic [2:0]             axi3_arsize,
  output logic [1:0]             axi3_arburst,
  output logic [AXI_ID_W-1:0]    axi3_arid,
  input  logic                   axi3_rvalid,
  output logic                   axi3_rready,
  input  logic [255:0]           axi3_rdata,
  input  logic [1:0]             axi3_rresp,
  input  logic                   axi3_rlast,
  input  logic [AXI_ID_W-1:0]    axi3_rid,

  // register port
  input  logic                   csr_req,
  output logic                   csr_ack,
  input  logic                   csr_write,
  input  logic [7:0]             csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic [31:0]            csr_rdata,

  // test
  input  logic                   scan_en,
  input  logic [CHIP_CHAINS-1:0] scan_in,
  output logic [CHIP_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  // Scan pins: the top's clk chains, its csr_clk chain, the queue's chains, then each lane's
  localparam int QUEUE_SCAN_LSB = TOP_CHAINS + TOP_CSR_CHAINS;
  localparam int LANE_SCAN_LSB = QUEUE_SCAN_LSB + QUEUE_CHAINS;

  // Resets and their minimum lengths
  // rst_n: the pin is sampled by two flops with no asynchronous path, so a low pulse of two clk
  // cycles gives at least one clean sample, and every stage behind the synchronizer then sees at
  // least one asserted cycle: rst_core and the partition copies one cycle later, the partitions'
  // own registers one more. One asserted cycle clears the top, because every valid, state and
  // count flop has a synchronous reset and no top pipeline or handshake has to drain: reads and
  // writes in flight carry no valid after it, and the register-port request held on the csr_clk
  // side is served after the reset. The partitions, the triangle unit and the L1 port add their own
  // terms, and the specification takes the largest.
  // csr_rst_n: two csr_clk cycles reach the csr_clk flops as for rst_n. The request flop then falls,
  // and the clk side has to finish any access that it already saw and drop its acknowledge, which
  // takes at most 6 clk cycles (less than one csr_clk cycle at the functional clocks), after which
  // the acknowledge needs 2 csr_clk cycles through its synchronizer. The csr_clk side must stay in
  // reset until then, so csr_rst_n needs 4 csr_clk cycles. The clk side also samples csr_rst_n and
  // serves no access while it is low, so that a request flop still holding its power-up value
  // (csr_clk not yet running) is never served. The flop falls at the third csr_clk edge of the
  // reset, at least 5 csr_clk cycles before csr_rst_n may rise, and the clk side sees its fall
  // within 3 clk cycles, so the request that it sees after csr_rst_n is a new one. rst_n gets no
  // term from the register port.
  logic reset_sync;
  logic rst_core;
  logic rst_queue;
  logic [LANES-1:0] rst_lane;
  logic csr_reset_sync;
  logic rst_csr;

  rtu_reset_sync u_reset_sync (
    .clk,
    .rst_n,
    .rst(reset_sync)
  );

  rtu_reset_sync u_csr_reset_sync (
    .clk(csr_clk),
    .rst_n(csr_rst_n),
    .rst(csr_reset_sync)
  );

  // The clk side samples csr_rst_n as well, so that the register block serves no access while the
  // csr_clk side is in reset, whether csr_clk runs or not.
  logic csr_reset_seen;

  rtu_reset_sync u_csr_reset_seen (
    .clk,
    .rst_n(csr_rst_n),
    .rst(csr_reset_seen)
  );

  // Register the reset for the top and for each partition, which registers it again
  // Ready flops take the synchronizer output itself (one cycle early), so that they are low in
  // every cycle in which the logic behind them is in reset.
  always_ff @(posedge clk) begin
    rst_core <= reset_sync;
    rst_queue <= reset_sync;
    rst_lane <= {LANES{reset_sync}};
  end

  always_ff @(posedge csr_clk) begin
    rst_csr <= csr_reset_sync;
  end

  // Partitions

  logic [28:0] treelet_base;
  logic [LANES-1:0] request_valid;
  logic [SLOT_COUNT_W-1:0] request_free [LANES];
  logic [LANES-1:0] grant_valid;
  logic [TREELET_W-1:0] grant_treelet [LANES];
  logic [SLOT_COUNT_W-1:0] grant_count [LANES];
  logic [LANES-1:0] ray_valid;
  ray_record_t ray_data;
  logic [LANES-1:0] exit_valid;
  logic [LANES-1:0] exit_ready;
  exit_record_t exit_data [LANES];
  logic [LANES-1:0] lane_leaf_valid;
  logic [LANES-1:0] lane_leaf_ready;
  leaf_request_t lane_leaf_data [LANES];
  logic [LANES-1:0] done_valid;
  logic [LANES-1:0] done_ready;
  done_record_t done_data [LANES];
  logic [LANES-1:0] append_valid;
  logic [LANES-1:0] append_ready;
  append_t append_data [LANES];
  logic root_valid;
  logic root_ready;
  logic [RAY_ID_W-1:0] root_ray;
  logic disp_valid;
  logic disp_ready;
  dispatch_t disp_data;
  logic [LANES-1:0] lane_bist_start;
  logic [LANES-1:0] lane_bist_done;
  logic [LANE_MACROS-1:0] lane_bist_fail [LANES];
  logic queue_bist_start;
  logic queue_bist_done;
  logic [QUEUE_MACROS-1:0] queue_bist_fail;
  logic [AXI_ADDR_W-1:0] lane_araddr [LANES];
  logic [LANES-1:0] stat_step;
  logic [BOX_UNITS-1:0] stat_busy [LANES];

  // Drive the fixed AXI4 read fields here
  // A lane's tied outputs have no arc in its timing view, so the top's own ties drive these ports.
  // Every burst is one whole treelet: 64 beats of 32 bytes from a 2 KB aligned address, ID 0.
  assign axi0_araddr = {lane_araddr[0][AXI_ADDR_W-1:11], 11'd0};
  assign axi1_araddr = {lane_araddr[1][AXI_ADDR_W-1:11], 11'd0};
  assign axi2_araddr = {lane_araddr[2][AXI_ADDR_W-1:11], 11'd0};
  assign axi3_araddr = {lane_araddr[3][AXI_ADDR_W-1:11], 11'd0};
  assign axi0_arlen = 8'(NODES - 1);
  assign axi1_arlen = 8'(NODES - 1);
  assign axi2_arlen = 8'(NODES - 1);
  assign axi3_arlen = 8'(NODES - 1);
  assign axi0_arsize = 3'd5;
  assign axi1_arsize = 3'd5;
  assign axi2_arsize = 3'd5;
  assign axi3_arsize = 3'd5;
  assign axi0_arburst = 2'b01;
  assign axi1_arburst = 2'b01;
  assign axi2_arburst = 2'b01;
  assign axi3_arburst = 2'b01;
  assign axi0_arid = '0;
  assign axi1_arid = '0;
  assign axi2_arid = '0;
  assign axi3_arid = '0;

  rtu_queue u_queue (
    .clk,
    .rst(rst_queue),
    .append0_valid(append_valid[0]),
    .append0_ready(append_ready[0]),
    .append0_data(append_data[0]),
    .append1_valid(append_valid[1]),
    .append1_ready(append_ready[1]),
    .append1_data(append_data[1]),
    .append2_valid(append_valid[2]),
    .append2_ready(append_ready[2]),
    .append2_data(append_data[2]),
    .append3_valid(append_valid[3]),
    .append3_ready(append_ready[3]),
    .append3_data(append_data[3]),
    .launch_valid(root_valid),
    .launch_ready(root_ready),
    .launch_ray(root_ray),
    .request0_valid(request_valid[0]),
    .request0_free(request_free[0]),
    .request1_valid(request_valid[1]),
    .request1_free(request_free[1]),
    .request2_valid(request_valid[2]),
    .request2_free(request_free[2]),
    .request3_valid(request_valid[3]),
    .request3_free(request_free[3]),
    .grant0_valid(grant_valid[0]),
    .grant0_treelet(grant_treelet[0]),
    .grant0_count(grant_count[0]),
    .grant1_valid(grant_valid[1]),
    .grant1_treelet(grant_treelet[1]),
    .grant1_count(grant_count[1]),
    .grant2_valid(grant_valid[2]),
    .grant2_treelet(grant_treelet[2]),
    .grant2_count(grant_count[2]),
    .grant3_valid(grant_valid[3]),
    .grant3_treelet(grant_treelet[3]),
    .grant3_count(grant_count[3]),
    .disp_valid,
    .disp_ready,
    .disp_data,
    .mbist_en,
    .mbist_start(queue_bist_start),
    .mbist_done(queue_bist_done),
    .mbist_fail(queue_bist_fail),
    .scan_en,
    .scan_in(scan_in[QUEUE_SCAN_LSB +: QUEUE_CHAINS]),
    .scan_out(scan_out[QUEUE_SCAN_LSB +: QUEUE_CHAINS])
  );

  // Lanes
  // Request and grant run between each lane and the queue as plain wires.
  rtu_lane u_lane0 (
    .clk,
    .rst(rst_lane[0]),
    .cfg_treelet_base(treelet_base),
    .request_valid(request_valid[0]),
    .request_free(request_free[0]),
    .grant_valid(grant_valid[0]),
    .grant_treelet(grant_treelet[0]),
    .grant_count(grant_count[0]),
    .ray_valid(ray_valid[0]),
    .ray_data,
    .exit_valid(exit_valid[0]),
    .exit_ready(exit_ready[0]),
    .exit_data(exit_data[0]),
    .leaf_valid(lane_leaf_valid[0]),
    .leaf_ready(lane_leaf_ready[0]),
    .leaf_data(lane_leaf_data[0]),
    .done_valid(done_valid[0]),
    .done_ready(done_ready[0]),
    .done_data(done_data[0]),
    .stat_step(stat_step[0]),
    .stat_busy(stat_busy[0]),
    .axi_arvalid(axi0_arvalid),
    .axi_arready(axi0_arready),
    .axi_araddr(lane_araddr[0]),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arid(),
    .axi_rvalid(axi0_rvalid),
    .axi_rready(axi0_rready),
    .axi_rdata(axi0_rdata),
    .axi_rresp(axi0_rresp),
    .axi_rlast(axi0_rlast),
    .axi_rid(axi0_rid),
    .mbist_en,
    .mbist_start(lane_bist_start[0]),
    .mbist_done(lane_bist_done[0]),
    .mbist_fail(lane_bist_fail[0]),
    .scan_en,
    .scan_in(scan_in[LANE_SCAN_LSB + 0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_LSB + 0*LANE_CHAINS +: LANE_CHAINS])
  );

  rtu_lane u_lane1 (
    .clk,
    .rst(rst_lane[1]),
    .cfg_treelet_base(treelet_base),
    .request_valid(request_valid[1]),
    .request_free(request_free[1]),
    .grant_valid(grant_valid[1]),
    .grant_treelet(grant_treelet[1]),
    .grant_count(grant_count[1]),
    .ray_valid(ray_valid[1]),
    .ray_data,
    .exit_valid(exit_valid[1]),
    .exit_ready(exit_ready[1]),
    .exit_data(exit_data[1]),
    .leaf_valid(lane_leaf_valid[1]),
    .leaf_ready(lane_leaf_ready[1]),
    .leaf_data(lane_leaf_data[1]),
    .done_valid(done_valid[1]),
    .done_ready(done_ready[1]),
    .done_data(done_data[1]),
    .stat_step(stat_step[1]),
    .stat_busy(stat_busy[1]),
    .axi_arvalid(axi1_arvalid),
    .axi_arready(axi1_arready),
    .axi_araddr(lane_araddr[1]),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arid(),
    .axi_rvalid(axi1_rvalid),
    .axi_rready(axi1_rready),
    .axi_rdata(axi1_rdata),
    .axi_rresp(axi1_rresp),
    .axi_rlast(axi1_rlast),
    .axi_rid(axi1_rid),
    .mbist_en,
    .mbist_start(lane_bist_start[1]),
    .mbist_done(lane_bist_done[1]),
    .mbist_fail(lane_bist_fail[1]),
    .scan_en,
    .scan_in(scan_in[LANE_SCAN_LSB + 1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_LSB + 1*LANE_CHAINS +: LANE_CHAINS])
  );

  rtu_lane u_lane2 (
    .clk,
    .rst(rst_lane[2]),
    .cfg_treelet_base(treelet_base),
    .request_valid(request_valid[2]),
    .request_free(request_free[2]),
    .grant_valid(grant_valid[2]),
    .grant_treelet(grant_treelet[2]),
    .grant_count(grant_count[2]),
    .ray_valid(ray_valid[2]),
    .ray_data,
    .exit_valid(exit_valid[2]),
    .exit_ready(exit_ready[2]),
    .exit_data(exit_data[2]),
    .leaf_valid(lane_leaf_valid[2]),
    .leaf_ready(lane_leaf_ready[2]),
    .leaf_data(lane_leaf_data[2]),
    .done_valid(done_valid[2]),
    .done_ready(done_ready[2]),
    .done_data(done_data[2]),
    .stat_step(stat_step[2]),
    .stat_busy(stat_busy[2]),
    .axi_arvalid(axi2_arvalid),
    .axi_arready(axi2_arready),
    .axi_araddr(lane_araddr[2]),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arid(),
    .axi_rvalid(axi2_rvalid),
    .axi_rready(axi2_rready),
    .axi_rdata(axi2_rdata),
    .axi_rresp(axi2_rresp),
    .axi_rlast(axi2_rlast),
    .axi_rid(axi2_rid),
    .mbist_en,
    .mbist_start(lane_bist_start[2]),
    .mbist_done(lane_bist_done[2]),
    .mbist_fail(lane_bist_fail[2]),
    .scan_en,
    .scan_in(scan_in[LANE_SCAN_LSB + 2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_LSB + 2*LANE_CHAINS +: LANE_CHAINS])
  );

  rtu_lane u_lane3 (
    .clk,
    .rst(rst_lane[3]),
    .cfg_treelet_base(treelet_base),
    .request_valid(request_valid[3]),
    .request_free(request_free[3]),
    .grant_valid(grant_valid[3]),
    .grant_treelet(grant_treelet[3]),
    .grant_count(grant_count[3]),
    .ray_valid(ray_valid[3]),
    .ray_data,
    .exit_valid(exit_valid[3]),
    .exit_ready(exit_ready[3]),
    .exit_data(exit_data[3]),
    .leaf_valid(lane_leaf_valid[3]),
    .leaf_ready(lane_leaf_ready[3]),
    .leaf_data(lane_leaf_data[3]),
    .done_valid(done_valid[3]),
    .done_ready(done_ready[3]),
    .done_data(done_data[3]),
    .stat_step(stat_step[3]),
    .stat_busy(stat_busy[3]),
    .axi_arvalid(axi3_arvalid),
    .axi_arready(axi3_arready),
    .axi_araddr(lane_araddr[3]),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arid(),
    .axi_rvalid(axi3_rvalid),
    .axi_rready(axi3_rready),
    .axi_rdata(axi3_rdata),
    .axi_rresp(axi3_rresp),
    .axi_rlast(axi3_rlast),
    .axi_rid(axi3_rid),
    .mbist_en,
    .mbist_start(lane_bist_start[3]),
    .mbist_done(lane_bist_done[3]),
    .mbist_fail(lane_bist_fail[3]),
    .scan_en,
    .scan_in(scan_in[LANE_SCAN_LSB + 3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_LSB + 3*LANE_CHAINS +: LANE_CHAINS])
  );

  // The top's own chains are stitched at scan insertion
  assign scan_out[0 +: TOP_CHAINS + TOP_CSR_CHAINS] = '0;

  // Lane ports

  logic [LANES-1:0] write_valid;
  logic [RAY_ID_W-1:0] write_ray [LANES];
  logic [STATE_W-1:0] write_state [LANES];
  logic [LANES-1:0] write_done [2];
  logic [LANES-1:0] leaf_request_valid;
  leaf_request_t leaf_request_data [LANES];
  logic [LANES-1:0] leaf_request_take;
  logic [LANES-1:0] leaf_request_counted;
  logic [LANES-1:0] report_valid;
  done_record_t report_data [LANES];
  logic [LANES-1:0] report_take;

  for (genvar n = 0; n < LANES; n++) begin : g_lane_port
    rtu_top_lane_port u_port (
      .clk,
      .rst(rst_core),
      .rst_early(reset_sync),
      .exit_valid(exit_valid[n]),
      .exit_ready(exit_ready[n]),
      .exit_data(exit_data[n]),
      .leaf_valid(lane_leaf_valid[n]),
      .leaf_ready(lane_leaf_ready[n]),
      .leaf_data(lane_leaf_data[n]),
      .done_valid(done_valid[n]),
      .done_ready(done_ready[n]),
      .done_data(done_data[n]),
      .append_valid(append_valid[n]),
      .append_ready(append_ready[n]),
      .append_data(append_data[n]),
      .write_valid(write_valid[n]),
      .write_ray(write_ray[n]),
      .write_state(write_state[n]),
      .write_take(write_done[0][n] | write_done[1][n]),
      .request_valid(leaf_request_valid[n]),
      .request_data(leaf_request_data[n]),
      .request_take(leaf_request_take[n]),
      .request_counted(leaf_request_counted[n]),
      .report_valid(report_valid[n]),
      .report_data(report_data[n]),
      .report_take(report_take[n])
    );
  end

  // Ray table
  logic free_found;
  logic [RAY_ID_W-1:0] free_lowest;
  logic alloc_valid;
  logic [RAY_ID_W-1:0] alloc_ray;
  logic freed_valid;
  logic [RAY_ID_W-1:0] freed_ray;
  logic freed_half;
  logic [2:0] recent_valid;
  logic [RAY_ID_W-1:0] recent_ray [3];
  logic done_set;
  logic done_write_ready;
  logic [RAY_ID_W-1:0] done_ray;
  logic done_error;
  logic finish_hold_off;
  logic candidate_found;
  logic [RAY_ID_W-1:0] candidate_ray;
  logic [RAY_ID_W-1:0] error_ray;
  logic error_failed;
  logic [1:0] hit_since_write;
  logic [7:0] hit_since_address [2];
  logic [1:0] hit_since_value;
  logic [7:0] hit_since_read_address [2];
  logic [1:0] hit_since_bit;
  logic [RAY_ID_W-1:0] count_ray;
  logic [RAY_ID_W-1:0] count_ray_next;
  logic count_full;
  logic count_limit;
  logic [1:0] count_lowered;
  logic [7:0] count_lowered_address [2];
  logic count_up;
  logic [RAY_ID_W-1:0] count_up_ray;
  logic [1:0] write_back_valid;
  logic [7:0] write_back_address [2];
  logic [1:0] release_valid;
  logic [1:0] release_ready;
  logic [7:0] release_address [2];
  logic response_valid;
  logic [RAY_ID_W-1:0] response_ray;

  rtu_top_ray_table u_table (
    .clk,
    .rst(rst_core),
    .alloc_valid,
    .alloc_ray,
    .free_valid(freed_valid),
    .free_ray(freed_ray),
    .free_found,
    .free_lowest,
    .done_valid(done_set),
    .done_ready(done_write_ready),
    .done_ray,
    .done_error,
    .finish_hold_off,
    .finish_found(candidate_found),
    .finish_ray(candidate_ray),
    .error_ray,
    .error_failed,
    .hit_since_write,
    .hit_since_address,
    .hit_since_value,
    .hit_since_read_address,
    .hit_since_read(hit_since_bit),
    .count_ray,
    .count_ray_next,
    .count_full,
    .count_limit,
    .lowered(count_lowered),
    .lowered_address(count_lowered_address),
    .count_up,
    .count_up_ray,
    .release_valid,
    .release_ready,
    .release_address,
    .response_valid,
    .response_ray
  );

  // Launch
  logic [RAY_ID_W:0] rays_in_flight;
  logic launch_request;
  logic [RAY_ID_W-1:0] launch_ray;
  logic [ORIGIN_WORD_W-1:0] launch_origin;
  logic [STATE_W-1:0] launch_state;
  logic [1:0] launch_grant;
  logic invalid_valid;
  logic [RAY_ID_W-1:0] invalid_ray;
  logic invalid_take;
  logic invalid_seen;

  rtu_top_launch u_launch (
    .clk,
    .rst(rst_core),
    .rst_early(reset_sync),
    .launch_valid,
    .launch_ready,
    .launch_data,
    .free_found,
    .free_lowest,
    .recent_valid,
    .recent_ray,
    .finished_valid(freed_valid),
    .finished_half(freed_half),
    .alloc_valid,
    .alloc_ray,
    .rays_in_flight,
    .write_request(launch_request),
    .write_ray(launch_ray),
    .write_origin(launch_origin),
    .write_state(launch_state),
    .write_grant(|launch_grant),
    .root_valid,
    .root_ready,
    .root_ray,
    .invalid_valid,
    .invalid_ray,
    .invalid_take,
    .invalid_seen
  );

  // Done reports
  logic axi_error;
  logic [TREELET_W-1:0] axi_error_treelet;

  rtu_top_done u_done (
    .clk,
    .rst(rst_core),
    .report_valid,
    .report_data,
    .report_take,
    .invalid_valid,
    .invalid_ray,
    .invalid_take,
    .done_valid(done_set),
    .done_ready(done_write_ready),
    .done_ray,
    .done_error,
    .axi_error,
    .axi_error_treelet
  );

  // Ray store: macros, bank controllers and their clients
  logic [1:0] origin_ce;
  logic [1:0] origin_we;
  logic [7:0] origin_address [2];
  logic [ORIGIN_WORD_W-1:0] origin_rdata [2];
  logic [1:0] state_ce;
  logic [1:0] state_we;
  logic [7:0] state_address [2];
  logic [STATE_W-1:0] state_wdata [2];
  logic [STATE_W-1:0] state_rdata [2];
  logic [1:0] dispatch_request;
  logic [7:0] dispatch_address;
  logic [1:0] dispatch_grant;
  logic [1:0] leaf_bank_request;
  logic [7:0] leaf_address;
  logic [1:0] leaf_grant;
  logic [1:0] finish_request;
  logic [7:0] finish_address;
  logic [1:0] finish_grant;
  logic [1:0] hit_free;
  logic [1:0] hit_load;
  logic [7:0] hit_address;
  logic [31:0] hit_t;
  logic [31:0] hit_prim;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_compare;
  logic bist_expect;
  logic bist_clear;
  logic top_bist_start;
  logic top_bist_done;
  logic [TOP_MACROS-1:0] top_bist_fail;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [LANES-1:0] bank_write_valid;
    logic [7:0] bank_write_address [LANES];

    for (genvar n = 0; n < LANES; n++) begin : g_write
      assign bank_write_valid[n] = write_valid[n] & (write_ray[n][0] == 1'(b));
      assign bank_write_address[n] = write_ray[n][RAY_ID_W-1:1];
    end

    rtu_top_bank u_bank (
      .clk,
      .rst(rst_core),
      .write_valid(bank_write_valid),
      .write_address(bank_write_address),
      .write_state,
      .write_done(write_done[b]),
      .hit_since_read_address(hit_since_read_address[b]),
      .hit_since_bit(hit_since_bit[b]),
      .hit_since_write(hit_since_write[b]),
      .hit_since_address(hit_since_address[b]),
      .hit_since_value(hit_since_value[b]),
      .hit_load(hit_load[b]),
      .hit_address,
      .hit_t,
      .hit_prim,
      .hit_free(hit_free[b]),
      .release_valid(write_back_valid[b]),
      .release_ready(release_ready[b]),
      .release_address(write_back_address[b]),
      .dispatch_request(dispatch_request[b]),
      .dispatch_address,
      .dispatch_grant(dispatch_grant[b]),
      .leaf_request(leaf_bank_request[b]),
      .leaf_address,
      .leaf_grant(leaf_grant[b]),
      .finish_request(finish_request[b]),
      .finish_address,
      .finish_grant(finish_grant[b]),
      .launch_request(launch_request & (launch_ray[0] == 1'(b))),
      .launch_address(launch_ray[RAY_ID_W-1:1]),
      .launch_state,
      .launch_grant(launch_grant[b]),
      .origin_ce(origin_ce[b]),
      .origin_we(origin_we[b]),
      .origin_address(origin_address[b]),
      .state_ce(state_ce[b]),
      .state_we(state_we[b]),
      .state_address(state_address[b]),
      .state_wdata(state_wdata[b]),
      .state_rdata(state_rdata[b])
    );

    // Origin words hold origin, inverse direction, t_min and sequence number; only launches write them
    rtu_sram_256x256 u_origin (
      .clk,
      .ce(origin_ce[b]),
      .we(origin_we[b]),
      .addr(origin_address[b]),
      .wdata(launch_origin),
      .rdata(origin_rdata[b]),
      .bist_en(mbist_en),
      .bist_ce,
      .bist_we,
      .bist_addr,
      .bist_data,
      .bist_compare,
      .bist_expect,
      .bist_clear,
      .bist_fail(top_bist_fail[b])
    );

    rtu_sram_256x128 u_state (
      .clk,
      .ce(state_ce[b]),
      .we(state_we[b]),
      .addr(state_address[b]),
      .wdata(state_wdata[b]),
      .rdata(state_rdata[b]),
      .bist_en(mbist_en),
      .bist_ce,
      .bist_we,
      .bist_addr,
      .bist_data,
      .bist_compare,
      .bist_expect,
      .bist_clear,
      .bist_fail(top_bist_fail[2 + b])
    );
  end

  rtu_mbist #(.DEPTH_BITS(8)) u_mbist (
    .clk,
    .rst(rst_core),
    .start(top_bist_start),
    .busy(),
    .done(top_bist_done),
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_data,
    .bist_compare,
    .bist_expect,
    .bist_clear
  );

  rtu_top_dispatch u_dispatch (
    .clk,
    .rst(rst_core),
    .rst_early(reset_sync),
    .disp_valid,
    .disp_ready,
    .disp_data,
    .request(dispatch_request),
    .address(dispatch_address),
    .grant(dispatch_grant),
    .origin_rdata,
    .state_rdata,
    .ray_valid,
    .ray_data
  );

  rtu_top_leaf u_leaf (
    .clk,
    .rst(rst_core),
    .request_valid(leaf_request_valid),
    .request_data(leaf_request_data),
    .request_take(leaf_request_take),
    .request_counted(leaf_request_counted),
    .count_ray,
    .count_ray_next,
    .count_full,
    .count_limit,
    .lowered(count_lowered),
    .lowered_address(count_lowered_address),
    .count_up,
    .count_up_ray,
    .release_ready,
    .bank_request(leaf_bank_request),
    .address(leaf_address),
    .grant(leaf_grant),
    .origin_rdata,
    .leaf_valid,
    .leaf_ready,
    .leaf_data
  );

  rtu_top_hit u_hit (
    .clk,
    .rst(rst_core),
    .rst_early(reset_sync),
    .hit_valid,
    .hit_ready,
    .hit_data,
    .write_back_valid,
    .write_back_address,
    .release_valid,
    .release_ready,
    .release_address,
    .bank_free(hit_free),
    .bank_load(hit_load),
    .address(hit_address),
    .t(hit_t),
    .prim(hit_prim),
    .response_valid,
    .response_ray
  );

  rtu_top_finish u_finish (
    .clk,
    .rst(rst_core),
    .candidate_found,
    .candidate_ray,
    .hold_off(finish_hold_off),
    .error_ray,
    .error_failed,
    .bank_request(finish_request),
    .address(finish_address),
    .grant(finish_grant),
    .origin_rdata,
    .state_rdata,
    .finish_valid,
    .finish_ready,
    .finish_data,
    .freed_valid,
    .freed_ray,
    .freed_half,
    .recent_valid,
    .recent_ray
  );

  // Register port

  // csr_rst_n alone: the csr_clk side drops an access in flight without acknowledging it. A write
  // that the clk side served before it saw csr_rst_n low takes effect once; the clk side serves no
  // request while it sees csr_rst_n low, so any other access is dropped. The next access waits until
  // the clk side has dropped its acknowledge. The registers keep their values.
  // rst_n alone: the registers return to their reset values. An access that the clk side served
  // before its reset keeps its acknowledge, and the csr_clk side completes it with the result from
  // before the reset. Any other access in flight stays requested on the csr_clk side and is served
  // after the reset, against the reset values.
  logic cross_request;
  logic cross_write;
  logic [7:0] cross_address;
  logic [31:0] cross_wdata;
  logic cross_acknowledge;
  logic [31:0] cross_rdata;

  rtu_top_csr_port u_csr_port (
    .csr_clk,
    .rst(rst_csr),
    .rst_early(csr_reset_sync),
    .csr_req,
    .csr_ack,
    .csr_write,
    .csr_addr,
    .csr_wdata,
    .csr_rdata,
    .cross_request,
    .cross_write,
    .cross_address,
    .cross_wdata,
    .cross_acknowledge,
    .cross_rdata
  );

  // Activity counters
  logic activity_snapshot;
  logic [31:0] activity_cycles;
  logic [31:0] activity_steps [LANES];
  logic [31:0] activity_busy [LANES];

  rtu_top_activity u_activity (
    .clk,
    .rst(rst_core),
    .lane_step(stat_step),
    .lane_busy(stat_busy),
    .snapshot(activity_snapshot),
    .snapshot_cycles(activity_cycles),
    .snapshot_steps(activity_steps),
    .snapshot_busy(activity_busy)
  );

  rtu_top_registers u_registers (
    .clk,
    .rst(rst_core),
    .csr_reset(csr_reset_seen),
    .cross_request,
    .cross_write,
    .cross_address,
    .cross_wdata,
    .cross_acknowledge,
    .cross_rdata,
    .treelet_base,
    .axi_error,
    .axi_error_treelet,
    .invalid_seen,
    .rays_in_flight,
    .activity_snapshot,
    .activity_cycles,
    .activity_steps,
    .activity_busy,
    .lane_start(lane_bist_start),
    .queue_start(queue_bist_start),
    .top_start(top_bist_start),
    .lane_done(lane_bist_done),
    .lane_fail(lane_bist_fail),
    .queue_done(queue_bist_done),
    .queue_fail(queue_bist_fail),
    .top_done(top_bist_done),
    .top_fail(top_bist_fail),
    .mbist_done,
    .mbist_fail
  );

endmodule
