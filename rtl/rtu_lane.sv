// Bowsaw-RTU lane partition

module rtu_lane
  import rtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [AXI_ADDR_W-12:0]    cfg_treelet_base,

  // queue handshake
  output logic                      request_valid,
  output logic [SLOT_COUNT_W-1:0]   request_free,
  input  logic                      grant_valid,
  input  logic [TREELET_W-1:0]      grant_treelet,
  input  logic [SLOT_COUNT_W-1:0]   grant_count,

  // dispatched rays
  input  logic                      ray_valid,
  input  ray_record_t               ray_data,

  // exits, leaf requests and done reports
  output logic                      exit_valid,
  input  logic                      exit_ready,
  output exit_record_t              exit_data,
  output logic                      leaf_valid,
  input  logic                      leaf_ready,
  output leaf_request_t             leaf_data,
  output logic                      done_valid,
  input  logic                      done_ready,
  output done_record_t              done_data,

  // activity counted at the top
  output logic                      stat_step,
  output logic [BOX_UNITS-1:0]      stat_busy,

  // treelet reads
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [AXI_ADDR_W-1:0]     axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic [AXI_ID_W-1:0]       axi_arid,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [NODE_BITS-1:0]      axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,
  input  logic [AXI_ID_W-1:0]       axi_rid,

  // memory BIST
  input  logic                      mbist_en,
  input  logic                      mbist_start,
  output logic                      mbist_done,
  output logic [LANE_MACROS-1:0]    mbist_fail,

  // scan
  input  logic                      scan_en,
  input  logic [LANE_CHAINS-1:0]    scan_in,
  output logic [LANE_CHAINS-1:0]    scan_out
);

  localparam int EVENT_DEPTH = 4;

  // what a step carries through a box unit
  typedef struct packed {
    logic error;
    logic [5:0] slot;
    logic half;
    logic [NODE_W-1:0] node;
    logic [RAY_ID_W-1:0] ray;
  } step_context_t;

  localparam int CONTEXT_W = 1 + 6 + 1 + NODE_W + RAY_ID_W;

  // Chains are stitched at scan insertion
  assign scan_out = '0;

  // Register every input port
  logic reset_in;
  logic rst_q;
  logic [AXI_ADDR_W-12:0] treelet_base;
  logic grant_valid_q;
  logic [TREELET_W-1:0] grant_treelet_q;
  logic [SLOT_COUNT_W-1:0] grant_count_q;
  logic ray_valid_q;
  ray_record_t ray_q;
  logic mbist_start_q;

  always_ff @(posedge clk) begin
    reset_in <= rst;
    treelet_base <= cfg_treelet_base;
    grant_valid_q <= grant_valid;
    grant_treelet_q <= grant_treelet;
    grant_count_q <= grant_count;
    ray_valid_q <= ray_valid;
    ray_q <= ray_data;
    mbist_start_q <= mbist_start;
  end

  // Reset the logic one stage behind the port register
  // The AXI4 valid and ready take the earlier stage, so they are low in every cycle of rst_q.
  always_ff @(posedge clk) begin
    rst_q <= reset_in;
  end

  // Arm the checks after eight cycles of reset, so that a random power-up state and the
  // random reset values ahead of the synchronizer are not judged
  logic [3:0] reset_run = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      reset_run <= '0;
    end else if (!reset_run[3]) begin
      reset_run <= reset_run + 4'd1;
    end
    if (reset_run[3]) begin
      checks_armed <= 1'b1;
    end
  end

  // Ignore grants and rays that arrive during reset
  logic grant;
  logic arrival;

  assign grant = grant_valid_q & ~rst_q;
  assign arrival = ray_valid_q & ~rst_q;

  // Batches, halves and the treelet loader
  logic arrival_half;
  logic [1:0] half_occupied;
  logic [1:0] half_loaded;
  logic [1:0] half_loaded_next;
  logic [1:0] half_error;
  logic [1:0][TREELET_W-1:0] half_treelet;
  logic load_request;
  logic load_half;
  logic [TREELET_W-1:0] load_treelet;
  logic load_accept;
  logic load_done;
  logic load_done_half;
  logic load_error;
  logic slot_freed;

  rtu_lane_batch u_batch (
    .clk(clk),
    .rst(rst_q),
    .request_valid(request_valid),
    .request_free(request_free),
    .grant_valid(grant),
    .grant_treelet(grant_treelet_q),
    .grant_count(grant_count_q),
    .arrival(arrival),
    .arrival_half(arrival_half),
    .slot_freed(slot_freed),
    .half_occupied(half_occupied),
    .half_loaded(half_loaded),
    .half_loaded_next(half_loaded_next),
    .half_error(half_error),
    .half_treelet(half_treelet),
    .load_request(load_request),
    .load_half(load_half),
    .load_treelet(load_treelet),
    .load_accept(load_accept),
    .load_done(load_done),
    .load_done_half(load_done_half),
    .load_error(load_error)
  );

  logic buffer_write;
  logic buffer_write_half;
  logic [NODE_W-1:0] buffer_write_address;
  logic [NODE_BITS-1:0] buffer_write_data;

  rtu_lane_loader u_loader (
    .clk(clk),
    .rst(rst_q),
    .port_rst(reset_in),
    .treelet_base(treelet_base),
    .load_request(load_request),
    .load_half(load_half),
    .load_treelet(load_treelet),
    .load_accept(load_accept),
    .load_done(load_done),
    .load_done_half(load_done_half),
    .load_error(load_error),
    .write_valid(buffer_write),
    .write_half(buffer_write_half),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid)
  );

  // Slots and the step scheduler
  logic [5:0] arrival_slot;
  logic lane_full;
  logic issue_valid;
  logic [1:0] issue_unit;
  logic [5:0] issue_slot;
  logic [NODE_W-1:0] issue_node;
  logic issue_half;
  logic issue_error;
  logic [5:0] fresh_slot;
  logic fresh;
  logic retire_valid;
  logic retire_commit;
  logic retire_final;
  logic [5:0] retire_slot;
  logic [NODE_W-1:0] retire_node;

  rtu_lane_slots #(
    .UNITS(BOX_UNITS)
  ) u_slots (
    .clk(clk),
    .rst(rst_q),
    .arrival(arrival),
    .arrival_half(arrival_half),
    .arrival_node(ray_q.node),
    .arrival_slot(arrival_slot),
    .lane_full(lane_full),
    .half_loaded(half_loaded),
    .half_loaded_next(half_loaded_next),
    .half_error(half_error),
    .half_occupied(half_occupied),
    .issue_valid(issue_valid),
    .issue_unit(issue_unit),
    .issue_slot(issue_slot),
    .issue_node(issue_node),
    .issue_half(issue_half),
    .issue_error(issue_error),
    .lookup_slot(fresh_slot),
    .lookup_fresh(fresh),
    .retire_valid(retire_valid),
    .retire_commit(retire_commit),
    .retire_final(retire_final),
    .retire_slot(retire_slot),
    .retire_node(retire_node)
  );

  assign slot_freed = retire_commit & retire_final;

  // Memory BIST engine, driving every collar of the lane in parallel
  // mbist_en reaches the collar selects unregistered, because it is a static mode pin that case analysis
  // follows to separate the functional and BIST paths.
  localparam int BIST_DEPTH_BITS = 6;

  logic bist_busy;
  logic bist_done;
  logic bist_ce;
  logic bist_we;
  logic [BIST_DEPTH_BITS-1:0] bist_address;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_compare;
  logic bist_expect;
  logic bist_clear;
  logic [LANE_MACROS-1:0] bist_fail;

  rtu_mbist #(
    .DEPTH_BITS(BIST_DEPTH_BITS)
  ) u_mbist (
    .clk(clk),
    .rst(rst_q),
    .start(mbist_start_q),
    .busy(bist_busy),
    .done(bist_done),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

  assign bist_addr = 8'(bist_address);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

  // Node buffer halves
  // The read path is the macro, the half select and one register. Loads only write a half that has
  // no ray in the lane, so a read and a write never meet on one macro.
  logic [1:0][NODE_BITS-1:0] buffer_rdata;
  logic [NODE_BITS-1:0] node_q;
  logic read_half_q;

  for (genvar h = 0; h < 2; h++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = buffer_write & (buffer_write_half == 1'(h));
    assign read_here = issue_valid & (issue_half == 1'(h));

    rtu_sram_64x256 u_buffer (
      .clk(clk),
      .ce(write_here | read_here),
      .we(write_here),
      .addr(write_here ? buffer_write_address : issue_node),
      .wdata(buffer_write_data),
      .rdata(buffer_rdata[h]),
      .bist_en(mbist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[h])
    );

    // Arm the checks at the first reset, so that a random power-up state is not judged
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        checks_armed <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !rst_q) begin
        assert (!(write_here && read_here));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_half_q <= issue_half;
    node_q <= read_half_q ? buffer_rdata[1] : buffer_rdata[0];
  end

  // Slot file, five words a slot
  // Word 0 origin_fix, word 1 inv_rp and ray ID, words 2 and 3 the state word, word 4 the local stack
  // with its depth in bits 63:60. Words 0 to 2 are written only on arrival, word 4 only at retire, and
  // word 3 by both, with arrivals first.
  logic [4:0] slot_write;
  logic [4:0][5:0] slot_write_address;
  logic [4:0][63:0] slot_write_data;
  logic [4:0][63:0] slot_write_mask;
  logic [4:0] slot_read;
  logic [4:0][5:0] slot_read_address;
  logic [4:0][63:0] slot_read_data;

  logic word3_write;
  logic [5:0] word3_address;
  logic [63:0] word3_data;
  logic word4_write;
  logic [5:0] word4_address;
  logic [63:0] word4_data;

  logic finishing_any;
  logic [5:0] finishing_slot;

  always_comb begin
    slot_write[0] = arrival;
    slot_write_address[0] = arrival_slot;
    slot_write_data[0] = 64'(ray_q.origin);
    slot_write_mask[0] = '1;
    slot_write[1] = arrival;
    slot_write_address[1] = arrival_slot;
    slot_write_data[1] = 64'({ray_q.ray, ray_q.inv});
    slot_write_mask[1] = '1;
    slot_write[2] = arrival;
    slot_write_address[2] = arrival_slot;
    slot_write_data[2] = ray_q.state[63:0];
    slot_write_mask[2] = '1;
    slot_write[3] = arrival | word3_write;
    slot_write_address[3] = arrival ? arrival_slot : word3_address;
    slot_write_data[3] = arrival ? ray_q.state[127:64] : word3_data;
    slot_write_mask[3] = '1;
    slot_write[4] = word4_write;
    slot_write_address[4] = word4_address;
    slot_write_data[4] = word4_data;
    slot_write_mask[4] = '1;
    for (int w = 0; w < 2; w++) begin
      slot_read[w] = issue_valid;
      slot_read_address[w] = issue_slot;
    end
    for (int w = 2; w < 5; w++) begin
      slot_read[w] = finishing_any;
      slot_read_address[w] = finishing_slot;
    end
  end

  for (genvar w = 0; w < 5; w++) begin : g_slot_word
    rtu_regfile_64x64 u_word (
      .clk(clk),
      .write_enable(slot_write[w]),
      .write_addr(slot_write_address[w]),
      .write_data(slot_write_data[w]),
      .write_mask(slot_write_mask[w]),
      .read_enable(slot_read[w]),
      .read_addr(slot_read_address[w]),
      .read_data(slot_read_data[w]),
      .bist_en(mbist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[2 + w])
    );
  end

  // Read the slot and the node, then load the unit
  logic issue2_valid;
  logic [1:0] issue2_unit;
  logic issue2_error;
  logic [5:0] issue2_slot;
  logic [NODE_W-1:0] issue2_node;
  logic [3*ORIGIN_FIX_W-1:0] origin_q;
  logic [3*INV_RP_W+RAY_ID_W-1:0] inverse_q;
  logic load_valid;
  logic [1:0] load_unit;
  logic load_step_error;
  logic [5:0] load_slot;
  logic load_half_q;
  logic [NODE_W-1:0] load_node;

  always_ff @(posedge clk) begin
    issue2_unit <= issue_unit;
    issue2_error <= issue_error;
    issue2_slot <= issue_slot;
    issue2_node <= issue_node;
    origin_q <= slot_read_data[0][3*ORIGIN_FIX_W-1:0];
    inverse_q <= slot_read_data[1][3*INV_RP_W+RAY_ID_W-1:0];
    load_unit <= issue2_unit;
    load_step_error <= issue2_error;
    load_slot <= issue2_slot;
    load_half_q <= read_half_q;
    load_node <= issue2_node;
    issue2_valid <= issue_valid;
    load_valid <= issue2_valid;
    if (rst_q) begin
      issue2_valid <= 1'b0;
      load_valid <= 1'b0;
    end
  end

  step_context_t unit_context;

  assign unit_context.error = load_step_error;
  assign unit_context.slot = load_slot;
  assign unit_context.half = load_half_q;
  assign unit_context.node = load_node;
  assign unit_context.ray = inverse_q[3*INV_RP_W +: RAY_ID_W];

  // Box-test units
  logic [BOX_UNITS-1:0] unit_busy;
  logic [BOX_UNITS-1:0] unit_finishing;
  logic [BOX_UNITS-1:0][CONTEXT_W-1:0] unit_finishing_context;
  logic [BOX_UNITS-1:0] unit_done;
  logic [BOX_UNITS-1:0][3:0] unit_hit;
  logic [BOX_UNITS-1:0][3:0][T_RP_W-1:0] unit_entry;
  logic [BOX_UNITS-1:0][3:0][1:0] unit_kind;
  logic [BOX_UNITS-1:0][3:0][NODE_REF_W-1:0] unit_ref;
  logic [BOX_UNITS-1:0][CONTEXT_W-1:0] unit_done_context;

  for (genvar u = 0; u < BOX_UNITS; u++) begin : g_unit
    rtu_box_unit #(
      .CONTEXT_W(CONTEXT_W)
    ) u_unit (
      .clk(clk),
      .rst(rst_q),
      .load(load_valid & (load_unit == 2'(u))),
      .node(node_q),
      .origin(origin_q),
      .inv(inverse_q[3*INV_RP_W-1:0]),
      .step_context(unit_context),
      .busy(unit_busy[u]),
      .finishing(unit_finishing[u]),
      .finishing_context(unit_finishing_context[u]),
      .done(unit_done[u]),
      .hit(unit_hit[u]),
      .entry(unit_entry[u]),
      .kind(unit_kind[u]),
      .child_ref(unit_ref[u]),
      .done_context(unit_done_context[u])
    );
  end

  // Units finish on distinct cycles, because each issues on its own phase
  step_context_t finishing_context;
  step_context_t done_context;
  logic step_valid;
  logic [3:0] step_hit;
  logic [3:0][T_RP_W-1:0] step_entry;
  logic [3:0][1:0] step_kind;
  logic [3:0][NODE_REF_W-1:0] step_ref;

  always_comb begin
    finishing_context = '0;
    done_context = '0;
    step_hit = '0;
    step_entry = '0;
    step_kind = '0;
    step_ref = '0;
    for (int u = 0; u < BOX_UNITS; u++) begin
      if (unit_finishing[u]) begin
        finishing_context = unit_finishing_context[u];
      end
      if (unit_done[u]) begin
        done_context = unit_done_context[u];
        step_hit = unit_hit[u];
        step_entry = unit_entry[u];
        step_kind = unit_kind[u];
        step_ref = unit_ref[u];
      end
    end
  end

  assign finishing_any = unit_finishing != '0;
  assign finishing_slot = finishing_context.slot;
  assign step_valid = unit_done != '0;

  // Register the activity for the top's counters
  // A step is counted when the retire stage commits it. A replayed attempt kept its unit busy but
  // changed nothing, so it appears in the busy count and not in the step count.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stat_step <= 1'b0;
      stat_busy <= '0;
    end else begin
      stat_step <= retire_commit;
      stat_busy <= unit_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst_q) begin
      assert ((unit_done & (unit_done - 1'b1)) == '0);
    end
  end

  // Traversal retire
  logic push;
  logic [3:0] push_leaves;
  logic push_exit;
  logic push_done;
  logic push_error;
  logic [RAY_ID_W-1:0] push_ray;
  logic [TREELET_W-1:0] push_treelet;
  logic [NODE_W-1:0] push_node;
  logic [STATE_W-1:0] push_state;
  logic [TREELET_W-1:0] push_exit_treelet;
  logic [NODE_W-1:0] push_exit_node;
  logic output_full;

  rtu_lane_retire u_retire (
    .clk(clk),
    .rst(rst_q),
    .step_valid(step_valid),
    .step_hit(step_hit),
    .step_entry(step_entry),
    .step_kind(step_kind),
    .step_ref(step_ref),
    .step_error(done_context.error),
    .step_slot(done_context.slot),
    .step_half(done_context.half),
    .step_node(done_context.node),
    .step_ray(done_context.ray),
    .word2(slot_read_data[2]),
    .word3(slot_read_data[3]),
    .word4(slot_read_data[4]),
    .fresh_slot(fresh_slot),
    .fresh(fresh),
    .half_treelet(half_treelet),
    .word3_busy(arrival),
    .output_full(output_full),
    .retire_valid(retire_valid),
    .retire_commit(retire_commit),
    .retire_final(retire_final),
    .retire_slot(retire_slot),
    .retire_node(retire_node),
    .word3_write(word3_write),
    .word3_address(word3_address),
    .word3_data(word3_data),
    .word4_write(word4_write),
    .word4_address(word4_address),
    .word4_data(word4_data),
    .push(push),
    .push_leaves(push_leaves),
    .push_exit(push_exit),
    .push_done(push_done),
    .push_error(push_error),
    .push_ray(push_ray),
    .push_treelet(push_treelet),
    .push_node(push_node),
    .push_state(push_state),
    .push_exit_treelet(push_exit_treelet),
    .push_exit_node(push_exit_node)
  );

  // Ordered outputs
  rtu_lane_output #(
    .DEPTH(EVENT_DEPTH)
  ) u_output (
    .clk(clk),
    .rst(rst_q),
    .port_rst(rst),
    .push(push),
    .push_leaves(push_leaves),
    .push_exit(push_exit),
    .push_done(push_done),
    .push_error(push_error),
    .push_ray(push_ray),
    .push_treelet(push_treelet),
    .push_node(push_node),
    .push_state(push_state),
    .push_exit_treelet(push_exit_treelet),
    .push_exit_node(push_exit_node),
    .full(output_full),
    .exit_valid(exit_valid),
    .exit_ready(exit_ready),
    .exit_data(exit_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_data(done_data)
  );

  // No ray arrives for a full lane
  always_ff @(posedge clk) begin
    if (checks_armed && !rst_q && arrival) begin
      assert (!lane_full);
    end
  end

endmodule
