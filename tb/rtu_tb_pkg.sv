// Bowsaw-RTU testbench scene and scoreboard

`timescale 1ns / 1ps

package rtu_tb_pkg;

  import rtu_pkg::*;

  // scene file limits
  localparam int MAX_RAYS = 4096;
  localparam int MAX_HITS = 65536;
  localparam int NODE_WORDS = TREELETS * NODES;

  // Port timing that the bench assumes. A finished ID can be taken by a launch accepted
  // FREE_LAG cycles after its finish record was accepted, and not earlier.
  localparam int FREE_LAG = 1;

  // Reset lengths and the cycles a synchronizer may take before readies must be low
  localparam int RESET_CYCLES = 16;
  localparam int RESET_ENTRY = 8;
  localparam int CSR_RESET_CYCLES = 4;
  localparam int CSR_RESET_ENTRY = 3;

  // CAPABILITY fields
  localparam logic [15:0] CAPABILITY_ID = 16'h0B57;

  // register addresses
  localparam logic [7:0] REG_CAPABILITY = 8'h00;
  localparam logic [7:0] REG_BASE_LO = 8'h04;
  localparam logic [7:0] REG_BASE_HI = 8'h08;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h10;
  localparam logic [7:0] REG_BIST_STATUS = 8'h14;
  localparam logic [7:0] REG_BIST_FAIL_LANES = 8'h18;
  localparam logic [7:0] REG_BIST_FAIL_OTHER = 8'h1C;
  localparam logic [7:0] REG_ERROR_STATUS = 8'h20;
  localparam logic [7:0] REG_RAYS_IN_FLIGHT = 8'h24;

  // run state
  int error_count = 0;
  longint cycle = 0;
  string test_name = "";

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // knobs, set by the test before traffic starts
  int launch_gap_pct = 0;
  int finish_ready_pct = 100;
  int finish_hold = 0;
  int launch_in_reset = 0;
  int in_flight_cap = RAYS;
  int leaf_ready_pct = 100;
  int hit_gap_pct = 0;
  int hit_latency_min = 1;
  int hit_latency_max = 4;
  int odd_latency_min = 0;
  int odd_latency_max = 0;
  int ar_ready_pct = 100;
  int axi_latency_min = 2;
  int axi_latency_max = 8;
  int beat_gap_pct = 0;
  int error_loads [$];
  logic [39:0] treelet_base = '0;

  // launch list: scene ray indexes in launch order, and how many the design took
  int launch_order [$];
  int launch_taken = 0;

  // shared AXI load count over the four slaves
  int load_count = 0;
  int error_treelets [$];
  longint error_cycles [$];

  //--------------------------------------------------------------------------
  // FP32 helpers

  function automatic bit fp_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic bit fp_infinite(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  // Order key for non-NaN values, with -0 equal to +0
  function automatic logic [31:0] fp_key(logic [31:0] value);
    if (value[30:0] == 0) begin
      return 32'h8000_0000;
    end
    if (value[31]) begin
      return ~value;
    end
    return value | 32'h8000_0000;
  endfunction

  function automatic bit fp_le(logic [31:0] a, logic [31:0] b);
    return fp_key(a) <= fp_key(b);
  endfunction

  function automatic bit fp_lt(logic [31:0] a, logic [31:0] b);
    return fp_key(a) < fp_key(b);
  endfunction

  // Inverse 1/d rounded toward zero, with +-0 and denormal d giving +-infinity.
  // A result below the normal range returns signed zero, which no valid launch reaches.
  function automatic logic [31:0] fp_inverse(logic [31:0] d);
    logic [7:0] exponent;
    logic [23:0] mantissa;
    logic [47:0] quotient;
    int result_exponent;
    exponent = d[30:23];
    if (exponent == 0) begin
      return {d[31], 8'hFF, 23'h0};
    end
    mantissa = {1'b1, d[22:0]};
    quotient = (48'h1 << 47) / {24'h0, mantissa};
    if (quotient[24]) begin
      result_exponent = 254 - int'(exponent);
      if (result_exponent <= 0) begin
        return {d[31], 31'h0};
      end
      return {d[31], result_exponent[7:0], 23'h0};
    end
    result_exponent = 253 - int'(exponent);
    if (result_exponent <= 0) begin
      return {d[31], 31'h0};
    end
    return {d[31], result_exponent[7:0], quotient[22:0]};
  endfunction

  // Launch rules as the bench reads them; only compared against the scene's expected flag
  function automatic bit launch_invalid(logic [255:0] data);
    logic [31:0] value;
    bit all_zero;
    all_zero = 1;
    for (int axis = 0; axis < 3; axis++) begin
      value = data[LAUNCH_ORIGIN_LSB + 32 * axis +: 32];
      if (value[30:23] == 8'hFF) begin
        return 1;
      end
      if (value[31] && value[30:0] != 0) begin
        return 1;
      end
      if (value[30:23] >= 8'd143) begin
        return 1;
      end
      value = data[LAUNCH_DIR_LSB + 32 * axis +: 32];
      if (value[30:23] == 8'hFF) begin
        return 1;
      end
      if (value[30:23] >= 8'd253) begin
        return 1;
      end
      if (value[30:0] != 0) begin
        all_zero = 0;
      end
    end
    if (all_zero) begin
      return 1;
    end
    value = data[LAUNCH_TMIN_LSB +: 32];
    if (value[30:23] == 8'hFF) begin
      return 1;
    end
    if (value[31] && value[30:0] != 0) begin
      return 1;
    end
    if (data[LAUNCH_TMAX_LSB + 23 +: 8] == 8'hFF) begin
      return 1;
    end
    if (fp_lt(data[LAUNCH_TMAX_LSB +: 32], value)) begin
      return 1;
    end
    return 0;
  endfunction

  //--------------------------------------------------------------------------
  // Scene

  logic [255:0] scene_nodes [NODE_WORDS];
  logic [255:0] scene_rays [MAX_RAYS];
  logic [95:0] scene_hits [MAX_HITS];
  logic [71:0] scene_expected [MAX_RAYS];
  logic [31:0] scene_counts [8];
  int hit_first [MAX_RAYS + 1];
  int ray_count = 0;
  int hit_count = 0;
  int step_count = 0;
  int visit_count = 0;
  bit scene_loaded = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit load_scene(string directory);
    string names [5];
    logic [31:0] previous;
    int index;
    int next;
    names = '{"counts.hex", "nodes.hex", "rays.hex", "hits.hex", "expected.hex"};
    foreach (names[i]) begin
      if (!file_exists({directory, "/", names[i]})) begin
        fail($sformatf("scene file %s/%s is missing", directory, names[i]));
        return 0;
      end
    end

    // Read the counts first, then size checks
    foreach (scene_counts[i]) begin
      scene_counts[i] = '0;
    end
    $readmemh({directory, "/counts.hex"}, scene_counts);
    ray_count = int'(scene_counts[0]);
    hit_count = int'(scene_counts[1]);
    step_count = int'(scene_counts[3]);
    visit_count = int'(scene_counts[4]);
    if (ray_count < 1 || ray_count > MAX_RAYS || hit_count < 0 || hit_count > MAX_HITS) begin
      fail($sformatf("scene %s: counts out of range (%0d rays, %0d hit entries)", directory, ray_count, hit_count));
      return 0;
    end

    $readmemh({directory, "/nodes.hex"}, scene_nodes);
    $readmemh({directory, "/rays.hex"}, scene_rays, 0, ray_count - 1);
    $readmemh({directory, "/expected.hex"}, scene_expected, 0, ray_count - 1);
    if (hit_count > 0) begin
      $readmemh({directory, "/hits.hex"}, scene_hits, 0, hit_count - 1);
    end

    // Index the hit table by ray and check its order
    previous = '0;
    next = 0;
    for (int entry = 0; entry < hit_count; entry++) begin
      index = int'(scene_hits[entry][95:80]);
      if (entry > 0 && scene_hits[entry][95:64] < previous) begin
        fail($sformatf("hits.hex entry %0d is out of order", entry));
        return 0;
      end
      if (index >= ray_count) begin
        fail($sformatf("hits.hex entry %0d names ray %0d of %0d", entry, index, ray_count));
        return 0;
      end
      previous = scene_hits[entry][95:64];
      while (next <= index) begin
        hit_first[next] = entry;
        next++;
      end
    end
    while (next <= ray_count) begin
      hit_first[next] = hit_count;
      next++;
    end

    // Compare the scene's error flags with the launch rules
    for (int ray = 0; ray < ray_count; ray++) begin
      if (launch_invalid(scene_rays[ray]) != (scene_expected[ray][71:68] != 0)) begin
        $display("NOTE ray %0d: expected.hex error flag %0d, bench launch rules say %0d", ray,
                 scene_expected[ray][71:68] != 0, launch_invalid(scene_rays[ray]));
      end
    end

    scene_loaded = 1;
    $display("scene %s: %0d rays, %0d hit entries, %0d steps, %0d visits", directory, ray_count,
             hit_count, step_count, visit_count);
    return 1;
  endfunction

  // Leaf child check against the node table
  function automatic bit scene_is_leaf(logic [14:0] leaf);
    logic [255:0] node;
    logic [1:0] child;
    node = scene_nodes[leaf[14:2]];
    child = leaf[1:0];
    return node[NODE_KIND_LSB + 2 * child +: 2] == CHILD_LEAF;
  endfunction

  // Triangle-unit answer: the closest entry of this ray and leaf within the record's interval
  function automatic void scene_answer(int index, logic [14:0] leaf, logic [31:0] t_min,
                                       logic [31:0] t_max, output bit hit, output logic [31:0] t,
                                       output logic [31:0] prim);
    logic [95:0] entry;
    hit = 0;
    t = '0;
    prim = '0;
    for (int i = hit_first[index]; i < hit_first[index + 1]; i++) begin
      entry = scene_hits[i];
      if (entry[78:64] == leaf && entry[79] == 1'b0 && fp_le(t_min, entry[63:32]) && fp_le(entry[63:32], t_max)) begin
        if (!hit || fp_lt(entry[63:32], t) || (fp_key(entry[63:32]) == fp_key(t) && entry[31:0] < prim)) begin
          hit = 1;
          t = entry[63:32];
          prim = entry[31:0];
        end
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Ray scoreboard, indexed by ray ID

  bit id_live [RAYS];
  int id_index [RAYS];
  int id_serial [RAYS];
  logic [15:0] id_seq [RAYS];
  longint id_launch_cycle [RAYS];
  longint id_freed_cycle [RAYS];
  int id_outstanding [RAYS];
  bit leaf_issued [longint];

  int taken_at_clear = 0;
  int finished_at_clear = 0;
  logic [15:0] next_seq = '0;
  int serial = 0;
  int live_count = 0;
  int launched = 0;
  int finished = 0;
  int finished_error = 0;
  int finished_axi_error = 0;
  int lost_to_reset = 0;
  int leaf_records = 0;
  int hit_responses = 0;
  bit axi_error_allowed = 0;

  function automatic void board_clear();
    foreach (id_live[id]) begin
      if (id_live[id]) begin
        lost_to_reset++;
      end
      id_live[id] = 0;
      id_outstanding[id] = 0;
      id_freed_cycle[id] = -1000;
    end
    live_count = 0;
    next_seq = '0;
    taken_at_clear = launch_taken;
    finished_at_clear = finished;
  endfunction

  // Rays in flight as the shader counts them, exact for its own launches in the current cycle
  function automatic int shader_in_flight();
    return (launch_taken - taken_at_clear) - (finished - finished_at_clear);
  endfunction

  function automatic int lowest_free(longint when);
    for (int id = 0; id < RAYS; id++) begin
      if (!id_live[id] && id_freed_cycle[id] + FREE_LAG <= when) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Launch accepted: bind the predicted ID
  function automatic void board_launch(int index, longint when);
    int id;
    id = lowest_free(when);
    if (id < 0) begin
      fail($sformatf("launch of ray %0d accepted with no free ray ID", index));
      return;
    end
    id_live[id] = 1;
    id_index[id] = index;
    id_serial[id] = serial;
    id_seq[id] = next_seq;
    id_launch_cycle[id] = when;
    id_outstanding[id] = 0;
    serial++;
    next_seq++;
    live_count++;
    launched++;
  endfunction

  function automatic string ray_name(int id);
    return $sformatf("ray ID %0d (index %0d, seq %0d)", id, id_index[id], id_seq[id]);
  endfunction

  // Leaf record accepted by the triangle unit
  function automatic void board_leaf(logic [LEAF_W-1:0] data);
    int id;
    logic [255:0] launch;
    logic [31:0] value;
    logic [71:0] expected;
    longint key;
    id = int'(data[LEAF_RAY_LSB +: RAY_ID_W]);
    leaf_records++;
    if (!id_live[id]) begin
      fail($sformatf("leaf record for ray ID %0d, which is not in flight", id));
      return;
    end
    launch = scene_rays[id_index[id]];
    expected = scene_expected[id_index[id]];
    if (expected[71:68] != 0) begin
      fail($sformatf("leaf record for %s, an invalid launch", ray_name(id)));
    end
    if (data[319:297] != 0 || data[LEAF_REF_LSB + 15 +: 17] != 0) begin
      fail($sformatf("leaf record for %s has nonzero reserved bits", ray_name(id)));
    end
    if (data[LEAF_ORIGIN_LSB +: 96] != launch[LAUNCH_ORIGIN_LSB +: 96]) begin
      fail($sformatf("leaf record origin %h for %s, launched %h", data[LEAF_ORIGIN_LSB +: 96], ray_name(id),
                     launch[LAUNCH_ORIGIN_LSB +: 96]));
    end
    for (int axis = 0; axis < 3; axis++) begin
      value = fp_inverse(launch[LAUNCH_DIR_LSB + 32 * axis +: 32]);
      if (data[LEAF_INV_LSB + 32 * axis +: 32] != value) begin
        fail($sformatf("leaf record inverse direction %0d is %h for %s, expected %h", axis,
                       data[LEAF_INV_LSB + 32 * axis +: 32], ray_name(id), value));
      end
    end
    if (data[LEAF_TMIN_LSB +: 32] != launch[LAUNCH_TMIN_LSB +: 32]) begin
      fail($sformatf("leaf record t_min %h for %s, launched %h", data[LEAF_TMIN_LSB +: 32], ray_name(id),
                     launch[LAUNCH_TMIN_LSB +: 32]));
    end

    // The record's t_max lies between the final result and the launch t_max
    value = data[LEAF_TMAX_LSB +: 32];
    if (expected[67:64] == 0 && value != launch[LAUNCH_TMAX_LSB +: 32]) begin
      fail($sformatf("leaf record t_max %h for %s, which never hits, launched %h", value, ray_name(id),
                     launch[LAUNCH_TMAX_LSB +: 32]));
    end
    if (expected[67:64] != 0 && (fp_lt(value, expected[63:32]) || fp_lt(launch[LAUNCH_TMAX_LSB +: 32], value))) begin
      fail($sformatf("leaf record t_max %h for %s lies outside [%h, %h]", value, ray_name(id), expected[63:32],
                     launch[LAUNCH_TMAX_LSB +: 32]));
    end

    // Leaf reference names a leaf child, at most once per launch
    if (!scene_is_leaf(data[LEAF_REF_LSB +: 15])) begin
      fail($sformatf("leaf record for %s names treelet %0d node %0d child %0d, which is no leaf", ray_name(id),
                     data[LEAF_REF_LSB + 8 +: 7], data[LEAF_REF_LSB + 2 +: 6], data[LEAF_REF_LSB +: 2]));
    end
    key = (longint'(id_serial[id]) << 16) | longint'(data[LEAF_REF_LSB +: 15]);
    if (leaf_issued.exists(key)) begin
      fail($sformatf("leaf %h sent twice for %s", data[LEAF_REF_LSB +: 15], ray_name(id)));
    end
    leaf_issued[key] = 1;
    id_outstanding[id]++;
  endfunction

  // Hit response accepted by the design
  function automatic void board_hit(logic [HIT_W-1:0] data);
    int id;
    id = int'(data[HIT_RAY_LSB +: RAY_ID_W]);
    hit_responses++;
    if (!id_live[id] || id_outstanding[id] == 0) begin
      fail($sformatf("bench sent a hit response for ray ID %0d with no leaf record outstanding", id));
      return;
    end
    id_outstanding[id]--;
  endfunction

  // Finish record accepted by the shader
  function automatic void board_finish(logic [FINISH_W-1:0] data, bit leaf_pending, longint when);
    int id;
    logic [71:0] expected;
    logic [255:0] launch;
    bit error;
    id = int'(data[FINISH_RAY_LSB +: RAY_ID_W]);
    if (!id_live[id]) begin
      fail($sformatf("finish record for ray ID %0d, which is not in flight", id));
      return;
    end
    expected = scene_expected[id_index[id]];
    launch = scene_rays[id_index[id]];
    error = data[FINISH_ERROR_BIT];
    if (data[13:9] != 0) begin
      fail($sformatf("finish record for %s has nonzero reserved bits", ray_name(id)));
    end
    if (data[FINISH_SEQ_LSB +: 16] != id_seq[id]) begin
      fail($sformatf("finish record for %s carries sequence number %0d", ray_name(id), data[FINISH_SEQ_LSB +: 16]));
    end
    if (id_outstanding[id] != 0 || leaf_pending) begin
      fail($sformatf("%s finished with %0d hit responses outstanding%s", ray_name(id), id_outstanding[id],
                     leaf_pending ? " and a leaf record waiting on leaf_" : ""));
    end
    if (error && expected[71:68] == 0 && axi_error_allowed) begin
      finished_axi_error++;
      foreach (error_cycles[i]) begin
        if (id_launch_cycle[id] < error_cycles[i]) begin
          error = 0;
        end
      end
      if (error) begin
        fail($sformatf("%s finished with the error flag but was launched after every failing treelet load", ray_name(id)));
      end
    end else if (error != (expected[71:68] != 0) || data[FINISH_HIT_BIT] != expected[64] ||
                 data[FINISH_T_LSB +: 32] != expected[63:32] || data[FINISH_PRIM_LSB +: 32] != expected[31:0]) begin
      fail($sformatf("%s finished with error %0d hit %0d t %h prim %h, expected error %0d hit %0d t %h prim %h",
                     ray_name(id), data[FINISH_ERROR_BIT], data[FINISH_HIT_BIT], data[FINISH_T_LSB +: 32],
                     data[FINISH_PRIM_LSB +: 32], expected[71:68] != 0, expected[64], expected[63:32], expected[31:0]));
    end
    if (data[FINISH_ERROR_BIT]) begin
      finished_error++;
    end
    id_live[id] = 0;
    id_freed_cycle[id] = when;
    live_count--;
    finished++;
  endfunction

endpackage
