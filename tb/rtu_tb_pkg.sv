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
  localparam int RESET_CYCLES = 32;
  localparam int RESET_ENTRY = 8;
  localparam int CSR_RESET_CYCLES = 8;
  localparam int CSR_RESET_ENTRY = 3;

  // An access that the clk side served before rst_n reached it may still be acknowledged this many
  // clk cycles plus csr_clk cycles after rst_n falls
  localparam int ACK_WINDOW_CYCLES = 6;
  localparam int ACK_WINDOW_CSR_CYCLES = 3;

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
  localparam logic [7:0] REG_ACTIVITY_CONTROL = 8'h28;
  localparam logic [7:0] REG_ACTIVITY_CYCLES = 8'h2C;
  localparam logic [7:0] REG_STEPS_LANE0 = 8'h30;
  localparam logic [7:0] REG_BUSY_LANE0 = 8'h34;
  localparam int REG_LANE_STRIDE = 8;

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

  // Each lane answers its own load of this index, counted from the start of the run, with an error (-1 for none)
  int lane_error_load [LANES] = '{-1, -1, -1, -1};

  // No hit response is sent while set
  bit hits_held = 0;

  // Matured hit responses leave oldest first while set, else in random order
  bit hits_in_order = 0;

  // The first hit response of each of these launches (by serial) waits until the test releases it
  int hold_serial [2] = '{-1, -1};
  bit hold_taken [2] = '{0, 0};
  bit hold_release [2] = '{0, 0};

  // launch list: scene ray indexes in launch order, and how many the design took
  int launch_order [$];
  int launch_taken = 0;

  // shared AXI load count over the four slaves
  int load_count = 0;
  int error_treelets [$];
  longint error_cycles [$];

  //--------------------------------------------------------------------------
  // Probes inside the design
  //
  // The bench proper sees only the ports. The wrapper rtu_tb_probed (tb/rtu_tb_probe.sv), which
  // tb/run.sh builds apart, fills these from inside the design once per core clock cycle, indexed
  // by the bench's cycle count. Without it probe_attached stays 0.

  // idle causes of a unit-cycle, by what the lane's issue logic saw at the unit's issue slot
  localparam int CAUSE_ISSUED = 0;
  localparam int CAUSE_NO_REQUEST = 1;
  localparam int CAUSE_GRANT_WAIT = 2;
  localparam int CAUSE_DISPATCH_WAIT = 3;
  localparam int CAUSE_LOAD_WAIT = 4;
  localparam int CAUSE_ALL_STEPPING = 5;
  localparam int CAUSES = 6;
  localparam int DEEP_QUEUE = 64;

  bit probe_attached = 0;
  longint probe_first_cycle = -1;
  int unsigned probe_steps [LANES][$];
  int unsigned probe_busy [LANES][$];
  int unsigned probe_idle [$];
  int unsigned probe_replays [LANES][$];
  int unsigned probe_misaligned [$];
  bit probe_deep [$];

  // Idle unit-cycles of one cause up to a probe index; the probe keeps CAUSES counts a cycle
  function automatic longint probe_idle_at(int cause, longint index);
    return longint'(probe_idle[index * CAUSES + cause]);
  endfunction
  int probe_grants = 0;
  int probe_deep_grants = 0;
  int probe_unsure_grants = 0;
  int probe_grant_hist [4] = '{0, 0, 0, 0};

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_ISSUED: return "unit idle after an issue (misaligned)";
      CAUSE_NO_REQUEST: return "no ray in the lane, no request open";
      CAUSE_GRANT_WAIT: return "no ray in the lane, request waiting for a grant";
      CAUSE_DISPATCH_WAIT: return "no ray in the lane, granted rays not yet dispatched";
      CAUSE_LOAD_WAIT: return "rays wait for their treelet to load";
      default: return "every ray in the lane is in a step";
    endcase
  endfunction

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

    foreach (box_mask[i]) begin
      box_mask[i] = -1;
      box_total[i] = -1;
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
  // Box test, bit for bit as the specification defines it

  localparam logic [19:0] T21_INFINITY = {8'hFF, 12'h000};
  localparam logic [19:0] T21_LARGEST = {8'hFE, 12'hFFF};
  localparam logic [19:0] T21_SMALLEST = {8'h01, 12'h000};

  // Order key of a T21 value, -0 equal to +0
  function automatic int t21_key(logic [20:0] code);
    return code[20] ? -int'(code[19:0]) : int'(code[19:0]);
  endfunction

  // Round v * 2^scale to T21, the magnitude up or down
  function automatic logic [20:0] t21_round(longint v, int scale, bit up, bit negative);
    logic [63:0] bits;
    longint kept;
    int top;
    int shift;
    int biased;
    logic [19:0] magnitude;
    if (v == 0) begin
      return '0;
    end
    bits = 64'(v);
    top = 63;
    while (!bits[top]) begin
      top--;
    end
    biased = top + scale + 127;
    if (top > 12) begin
      shift = top - 12;
      kept = v >>> shift;
      if (up && (bits & ((64'd1 << shift) - 64'd1)) != 0) begin
        kept++;
        if (kept == longint'(1) << 13) begin
          kept = kept >>> 1;
          biased++;
        end
      end
    end else begin
      kept = v <<< (12 - top);
    end
    if (biased > 254) begin
      magnitude = up ? T21_INFINITY : T21_LARGEST;
    end else if (biased < 1) begin
      magnitude = up ? T21_SMALLEST : '0;
    end else begin
      magnitude = {8'(biased), 12'(kept)};
    end
    return {negative, magnitude};
  endfunction

  // floor(16 o) of a legal origin component
  function automatic int origin_fix(logic [31:0] value);
    int exponent;
    longint mantissa;
    exponent = int'(value[30:23]);
    if (exponent == 0) begin
      return 0;
    end
    mantissa = longint'({1'b1, value[22:0]});
    if (exponent >= 146) begin
      return int'(mantissa <<< (exponent - 146));
    end
    if (146 - exponent > 40) begin
      return 0;
    end
    return int'(mantissa >>> (146 - exponent));
  endfunction

  // FP32 t_max rounded up to T21
  function automatic logic [20:0] tmax_up(logic [31:0] value);
    logic [12:0] kept;
    logic [8:0] exponent;
    if (value[30:23] == 8'h00) begin
      return (value[22:0] == 0) ? '0 : {value[31], T21_SMALLEST};
    end
    if (value[30:23] == 8'hFF) begin
      return {value[31], T21_INFINITY};
    end
    kept = {1'b0, value[22:11]} + 13'(value[10:0] != 0);
    exponent = {1'b0, value[30:23]} + 9'(kept[12]);
    return {value[31], exponent[7:0], kept[11:0]};
  endfunction

  // Near and far bound of one axis for one slab
  function automatic void axis_bounds(int lo, int hi, int fixed, logic [31:0] inverse, output logic [20:0] near,
                                      output logic [20:0] far);
    longint n_near;
    longint n_far;
    longint m;
    longint a;
    int scale;
    if (!inverse[31]) begin
      n_near = 16 * longint'(lo) - fixed - 1;
      n_far = 16 * longint'(hi) - fixed;
    end else begin
      n_near = fixed - 16 * longint'(hi);
      n_far = 1 - (16 * longint'(lo) - fixed);
    end
    if (inverse[30:23] == 8'hFF) begin
      near = (n_near > 0) ? {1'b0, T21_INFINITY} : {1'b1, T21_INFINITY};
      far = (n_far < 0) ? {1'b1, T21_INFINITY} : {1'b0, T21_INFINITY};
      return;
    end
    m = longint'({1'b1, inverse[22:14]});
    scale = int'(inverse[30:23]) - 127 - 9 - 4;
    if (n_near >= 0) begin
      near = t21_round(n_near * m, scale, 0, 0);
    end else begin
      a = -n_near * m;
      near = t21_round(a + (a + 255) / 256, scale, 1, 1);
    end
    if (n_far >= 0) begin
      a = n_far * m;
      far = t21_round(a + (a + 255) / 256, scale, 1, 0);
    end else begin
      far = t21_round(-n_far * m, scale, 0, 1);
    end
  endfunction

  // Entry and exit bounds of child c of a node for a launch record, as order keys
  function automatic void box_bounds(logic [255:0] node, int child, logic [255:0] launch, output int entry_key,
                                     output int exit_key, output logic [20:0] entry);
    int lo;
    int hi;
    int shift;
    logic [20:0] near;
    logic [20:0] far;
    logic [4:0] qlo;
    logic [4:0] qhi;
    entry_key = -(1 << 30);
    exit_key = 1 << 30;
    entry = '0;
    for (int axis = 0; axis < 3; axis++) begin
      qlo = node[NODE_BOUNDS_LSB + 30 * child + 10 * axis +: 5];
      qhi = node[NODE_BOUNDS_LSB + 30 * child + 10 * axis + 5 +: 5];
      shift = int'(node[NODE_SHIFT_LSB + 4 * axis +: 4]);
      lo = int'(node[NODE_P_LSB + 16 * axis +: 16]) + (int'(qlo) << shift);
      hi = int'(node[NODE_P_LSB + 16 * axis +: 16]) + ((int'(qhi) + 1) << shift);
      axis_bounds(lo, hi, origin_fix(launch[LAUNCH_ORIGIN_LSB + 32 * axis +: 32]),
                  fp_inverse(launch[LAUNCH_DIR_LSB + 32 * axis +: 32]), near, far);
      if (t21_key(near) > entry_key) begin
        entry_key = t21_key(near);
        entry = near;
      end
      if (t21_key(far) < exit_key) begin
        exit_key = t21_key(far);
      end
    end
  endfunction

  // Box test of child c. The margin is the smallest of the three comparisons in T21 steps, so a
  // caller can pick rays at the edge of a decision.
  function automatic bit box_hit(logic [255:0] node, int child, logic [255:0] launch, output int margin);
    int entry_key;
    int exit_key;
    int limit_key;
    logic [20:0] entry;
    margin = 1 << 30;
    if (node[NODE_KIND_LSB + 2 * child +: 2] == CHILD_EMPTY) begin
      return 0;
    end
    box_bounds(node, child, launch, entry_key, exit_key, entry);
    limit_key = t21_key(tmax_up(launch[LAUNCH_TMAX_LSB +: 32]));
    margin = exit_key - entry_key;
    if (exit_key < margin) begin
      margin = exit_key;
    end
    if (limit_key - entry_key < margin) begin
      margin = limit_key - entry_key;
    end
    return margin >= 0;
  endfunction

  //--------------------------------------------------------------------------
  // Box rounds: treelet 0 holds one root node of leaf and empty children, and each ray makes
  // exactly the leaf records of the children that the box test hits

  int box_mask [MAX_RAYS];
  int box_total [MAX_RAYS];
  bit count_hold = 0;
  int box_rays = 0;
  int box_close = 0;
  int box_leaves = 0;
  int box_checked = 0;

  // FP32 of a real value, truncated; tiny values flush to zero
  function automatic logic [31:0] fp_from_real(real value);
    logic [63:0] bits;
    int exponent;
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (value == 0.0 || exponent < 1) begin
      return {bits[63], 31'h0};
    end
    return {bits[63], 8'(exponent), bits[51:29]};
  endfunction

  function automatic real random_unit();
    return real'($urandom_range(1000000)) / 1000000.0;
  endfunction

  // Keep a box-round ray with the children that the box test hits, and no hit on any leaf
  function automatic void box_keep(int index, logic [255:0] launch, int mask, bit close);
    scene_rays[index] = launch;
    scene_expected[index] = {4'h0, 4'h0, launch[LAUNCH_TMAX_LSB +: 32], 32'h0};
    box_mask[index] = mask;
    box_total[index] = $countones(4'(mask));
    box_close += close ? 1 : 0;
    box_leaves += $countones(4'(mask));
  endfunction

  // Close a generated round: its rays, and no hit table since every leaf misses
  function automatic void round_close(int made);
    ray_count = made;
    hit_count = 0;
    for (int i = 0; i <= made; i++) begin
      hit_first[i] = 0;
    end
  endfunction

  // Root node with a random grid and four children, most of them leaves
  function automatic logic [255:0] box_node();
    logic [255:0] node;
    int shifts [4];
    int qlo;
    int qhi;
    shifts = '{0, 3, 8, 11};
    node = '0;
    for (int axis = 0; axis < 3; axis++) begin
      node[NODE_P_LSB + 16 * axis +: 16] = 16'($urandom_range(60000));
      node[NODE_SHIFT_LSB + 4 * axis +: 4] = 4'(($urandom_range(3) == 0) ? shifts[$urandom_range(3)] : $urandom_range(6));
    end
    for (int child = 0; child < 4; child++) begin
      if ($urandom_range(9) < 8) begin
        node[NODE_KIND_LSB + 2 * child +: 2] = CHILD_LEAF;
        for (int axis = 0; axis < 3; axis++) begin
          qlo = $urandom_range(31);
          qhi = $urandom_range(31, qlo);
          node[NODE_BOUNDS_LSB + 30 * child + 10 * axis +: 5] = 5'(qlo);
          node[NODE_BOUNDS_LSB + 30 * child + 10 * axis + 5 +: 5] = 5'(qhi);
        end
      end
    end
    return node;
  endfunction

  // A ray near one child's box: random, aimed at a corner or an edge, or starting on a face
  function automatic logic [255:0] box_ray(logic [255:0] node);
    logic [255:0] launch;
    real origin [3];
    real target [3];
    real direction [3];
    real lo [3];
    real hi [3];
    real span;
    real scale;
    int child;
    int style;
    int face;
    int shift;
    int entry_key;
    int exit_key;
    logic [20:0] entry;
    logic [31:0] value;
    bit all_zero;

    child = $urandom_range(3);
    for (int axis = 0; axis < 3; axis++) begin
      shift = int'(node[NODE_SHIFT_LSB + 4 * axis +: 4]);
      lo[axis] = real'(int'(node[NODE_P_LSB + 16 * axis +: 16]) +
                       (int'(node[NODE_BOUNDS_LSB + 30 * child + 10 * axis +: 5]) << shift));
      hi[axis] = real'(int'(node[NODE_P_LSB + 16 * axis +: 16]) +
                       ((int'(node[NODE_BOUNDS_LSB + 30 * child + 10 * axis + 5 +: 5]) + 1) << shift));
    end

    // Origin around the box, inside scene space
    style = $urandom_range(3);
    face = $urandom_range(2);
    for (int axis = 0; axis < 3; axis++) begin
      span = (hi[axis] - lo[axis] > 64.0) ? hi[axis] - lo[axis] : 64.0;
      origin[axis] = lo[axis] - span + random_unit() * (hi[axis] - lo[axis] + 2.0 * span);
      if (style == 3 && axis == face) begin
        origin[axis] = (($urandom_range(1) == 0) ? lo[axis] : hi[axis]) + (random_unit() - 0.5) * 0.25;
      end else if (style == 3) begin
        origin[axis] = lo[axis] + random_unit() * (hi[axis] - lo[axis]);
      end
      if (origin[axis] < 0.0) begin
        origin[axis] = random_unit() * 4.0;
      end
      if (origin[axis] >= 65535.0) begin
        origin[axis] = 65535.0 - random_unit() * 4.0;
      end
    end

    // Direction: random, or towards a corner or an edge of the box with a small offset
    for (int axis = 0; axis < 3; axis++) begin
      target[axis] = (($urandom_range(1) == 0) ? lo[axis] : hi[axis]) + (random_unit() - 0.5) * 0.25;
      if (style == 2 && axis == face) begin
        target[axis] = lo[axis] + random_unit() * (hi[axis] - lo[axis]);
      end
      direction[axis] = target[axis] - origin[axis];
      if (style == 0 || style == 3) begin
        direction[axis] = (random_unit() - 0.5) * 1000.0;
      end
    end
    scale = real'(longint'(1) << $urandom_range(24)) / 4096.0;

    launch = '0;
    all_zero = 1;
    for (int axis = 0; axis < 3; axis++) begin
      launch[LAUNCH_ORIGIN_LSB + 32 * axis +: 32] = fp_from_real(origin[axis]);
      value = fp_from_real(direction[axis] * scale);
      if ($urandom_range(19) == 0) begin
        value = {1'($urandom_range(1)), 8'h00, ($urandom_range(1) == 0) ? 23'h0 : 23'($urandom_range(1, 8388607))};
      end

      // A ray that starts on a face may cross it with a direction just below the 2^126 limit. Its
      // inverse is then about 2^-126, so the bounds of that axis fall below the T21 range.
      if (style == 3 && axis == face && $urandom_range(1) == 0) begin
        value = {1'($urandom_range(1)), 8'd252, 23'($urandom)};
      end
      launch[LAUNCH_DIR_LSB + 32 * axis +: 32] = value;
      all_zero = all_zero && value[30:0] == 0;
    end
    if (all_zero) begin
      launch[LAUNCH_DIR_LSB +: 32] = 32'h3F80_0000;
    end

    // t_max: large, a denormal, or at one T21 step of the child's entry bound
    launch[LAUNCH_TMIN_LSB +: 32] = ($urandom_range(7) == 0) ? 32'h8000_0000 : 32'h0;
    launch[LAUNCH_TMAX_LSB +: 32] = fp_from_real(random_unit() * 1.0e6);
    if ($urandom_range(24) == 0) begin
      launch[LAUNCH_TMAX_LSB +: 32] = {9'h000, 23'($urandom_range(1, 8388607))};
    end else if ($urandom_range(1) == 0) begin
      box_bounds(node, child, launch, entry_key, exit_key, entry);
      if (!entry[20] && entry[19:12] != 8'hFF && entry[19:0] != 0) begin
        case ($urandom_range(2))
          0: launch[LAUNCH_TMAX_LSB +: 32] = {1'b0, entry[19:0], 11'h000};
          1: launch[LAUNCH_TMAX_LSB +: 32] = {1'b0, entry[19:0] - 20'd1, 11'h000};
          default: launch[LAUNCH_TMAX_LSB +: 32] = {1'b0, entry[19:0] - 20'd1, 11'h001};
        endcase
      end
    end
    return launch;
  endfunction

  // Replace the scene with one root node and rays of which most lie at the edge of a decision.
  // A sparse node keeps only children 0 and 1, so that many rays end their step with no leaf record,
  // and a quarter as many invalid launches (t_min above t_max) follow the rays.
  function automatic void box_round(int count, bit sparse);
    logic [255:0] node;
    logic [255:0] launch;
    int margin;
    int closest;
    int mask;
    int tries;
    int made;
    node = box_node();
    if (sparse) begin
      node[NODE_BOUNDS_LSB + 60 +: 60] = '0;
      node[NODE_KIND_LSB + 4 +: 4] = '0;
    end
    foreach (scene_nodes[i]) begin
      scene_nodes[i] = '0;
    end
    scene_nodes[0] = node;
    made = 0;
    tries = 0;
    while (made < count) begin
      launch = box_ray(node);
      if (launch_invalid(launch)) begin
        continue;
      end
      mask = 0;
      closest = 1 << 30;
      for (int child = 0; child < 4; child++) begin
        if (box_hit(node, child, launch, margin)) begin
          mask |= 1 << child;
        end
        if (margin < 0) begin
          margin = -margin;
        end
        if (margin < closest) begin
          closest = margin;
        end
      end
      tries++;
      if (closest <= 24 || $urandom_range(3) == 0 || tries > 40 * count) begin
        box_keep(made, launch, mask, closest <= 24);
        made++;
      end
    end
    box_rays += count;
    if (sparse) begin
      for (int i = 0; i < count / 4; i++) begin
        launch = scene_rays[i];
        launch[LAUNCH_TMIN_LSB +: 32] = 32'h7F00_0000;
        scene_rays[made] = launch;
        scene_expected[made] = {4'h1, 4'h0, launch[LAUNCH_TMAX_LSB +: 32], 32'h0};
        box_mask[made] = -1;
        box_total[made] = -1;
        made++;
      end
    end
    round_close(made);
  endfunction

  // Direction whose reduced inverse has this sign, exponent and 9-bit fraction, or 0 if none is found
  function automatic logic [31:0] direction_for_inverse(bit negative, int exponent, int fraction);
    logic [31:0] direction;
    logic [31:0] inverse;
    real wanted;
    wanted = (512.0 + real'(fraction) + 0.5) / 512.0 * (2.0 ** (exponent - 127));
    direction = fp_from_real(1.0 / wanted);
    for (int step = 0; step < 8; step++) begin
      inverse = fp_inverse(direction);
      if (inverse[30:23] == 8'(exponent) && inverse[22:14] == 9'(fraction)) begin
        return {negative, direction[30:0]};
      end
      direction = (int'(inverse[22:14]) > fraction || int'(inverse[30:23]) > exponent) ? direction + 1 : direction - 1;
    end
    return '0;
  endfunction

  // Fixed-point origin that puts a slab plane at distance N (in 1/16 units) from the ray, as the
  // box test forms N for the near or far plane of a positive or negative direction
  function automatic longint plane_fixed(bit far, bit negative, int lo, int hi, int distance);
    if (!negative) begin
      return far ? 16 * longint'(hi) - distance : 16 * longint'(lo) - 1 - distance;
    end
    return far ? 16 * longint'(lo) - 1 + distance : 16 * longint'(hi) + distance;
  endfunction

  // A ray whose exit through the far plane of axis far_axis meets its entry through the near plane
  // of axis near_axis in the same T21 value, and no more. The far product a is not a multiple of
  // 256, so the exit bound reaches the entry bound only through the upward term ceil(a / 256). The
  // third axis has a zero direction and an origin inside its slab.
  function automatic logic [255:0] rounding_ray(logic [255:0] node, int child, int far_axis, int near_axis);
    logic [255:0] launch;
    int lo [3];
    int hi [3];
    int shift;
    int exponent;
    int far_distance;
    int near_distance;
    int far_mantissa;
    int near_mantissa;
    longint product;
    longint exit_value;
    longint fixed [3];
    bit negative [3];
    logic [31:0] direction;
    int entry_key;
    int exit_key;
    int margin;
    logic [20:0] entry;

    for (int axis = 0; axis < 3; axis++) begin
      shift = int'(node[NODE_SHIFT_LSB + 4 * axis +: 4]);
      lo[axis] = int'(node[NODE_P_LSB + 16 * axis +: 16]) + (int'(node[NODE_BOUNDS_LSB + 30 * child + 10 * axis +: 5]) << shift);
      hi[axis] = int'(node[NODE_P_LSB + 16 * axis +: 16]) +
                 ((int'(node[NODE_BOUNDS_LSB + 30 * child + 10 * axis + 5 +: 5]) + 1) << shift);
      negative[axis] = $urandom_range(1) == 1;
    end

    // Pick the two distances and mantissas so that a + ceil(a / 256) equals the near product
    far_distance = $urandom_range(1, 4);
    near_distance = $urandom_range(1, 4);
    far_mantissa = $urandom_range(512, 1023);
    product = longint'(far_distance) * far_mantissa;
    exit_value = product + (product + 255) / 256;
    if (product % 256 == 0 || exit_value % near_distance != 0) begin
      return '0;
    end
    near_mantissa = int'(exit_value / near_distance);
    if (near_mantissa < 512 || near_mantissa > 1023) begin
      return '0;
    end

    // Same inverse exponent on both axes, so equal products give equal bounds
    exponent = $urandom_range(118, 136);
    launch = '0;
    fixed[far_axis] = plane_fixed(1, negative[far_axis], lo[far_axis], hi[far_axis], far_distance);
    fixed[near_axis] = plane_fixed(0, negative[near_axis], lo[near_axis], hi[near_axis], near_distance);
    for (int axis = 0; axis < 3; axis++) begin
      if (axis == far_axis || axis == near_axis) begin
        direction = direction_for_inverse(negative[axis], exponent,
                                          ((axis == far_axis) ? far_mantissa : near_mantissa) - 512);
        if (direction == '0) begin
          return '0;
        end
      end else begin
        fixed[axis] = 8 * (longint'(lo[axis]) + longint'(hi[axis]));
        direction = {negative[axis], 31'h0};
      end
      if (fixed[axis] < 0 || fixed[axis] >= 16 * 65535) begin
        return '0;
      end
      launch[LAUNCH_ORIGIN_LSB + 32 * axis +: 32] = fp_from_real((real'(fixed[axis]) + 0.5) / 16.0);
      launch[LAUNCH_DIR_LSB + 32 * axis +: 32] = direction;
      if (origin_fix(launch[LAUNCH_ORIGIN_LSB + 32 * axis +: 32]) != fixed[axis]) begin
        return '0;
      end
    end
    launch[LAUNCH_TMAX_LSB +: 32] = fp_from_real(1.0e6);

    // Keep the ray only when the bounds meet exactly
    box_bounds(node, child, launch, entry_key, exit_key, entry);
    if (!box_hit(node, child, launch, margin) || margin != 0 || exit_key != entry_key || launch_invalid(launch)) begin
      return '0;
    end
    return launch;
  endfunction

  // Rounding round: one root node, and rays whose box test of one child is decided by the upward
  // rounding of a far bound, each far axis against each other axis's near bound
  function automatic void rounding_round(int count);
    logic [255:0] node;
    logic [255:0] launch;
    int margin;
    int mask;
    int child;
    int far_axis;
    int near_axis;
    int made;
    int misses;
    int roots;
    bit usable;

    // Draw roots until one gives a ray for every pair of far and near axes
    // Some random grids put a pair's planes out of the origin's range for every child, and the
    // search for that pair's rays would then never end.
    usable = 0;
    for (roots = 0; roots < 100 && !usable; roots++) begin
      node = box_node();
      for (int child = 0; child < 4; child++) begin
        node[NODE_KIND_LSB + 2 * child +: 2] = CHILD_LEAF;
      end
      usable = 1;
      for (int pair = 0; pair < 6 && usable; pair++) begin
        far_axis = pair % 3;
        near_axis = (far_axis + 1 + pair / 3) % 3;
        launch = '0;
        for (misses = 0; misses < 20000 && launch == '0; misses++) begin
          launch = rounding_ray(node, $urandom_range(3), far_axis, near_axis);
        end
        usable = launch != '0;
      end
    end
    if (!usable) begin
      fail($sformatf("rounding round: no root of %0d gives a ray for every axis pair", roots));
      return;
    end
    foreach (scene_nodes[i]) begin
      scene_nodes[i] = '0;
    end
    scene_nodes[0] = node;

    // Make the rays, each pair of axes in turn
    made = 0;
    misses = 0;
    while (made < count) begin
      child = $urandom_range(3);
      far_axis = made % 3;
      near_axis = (far_axis + 1 + (made / 3) % 2) % 3;
      launch = rounding_ray(node, child, far_axis, near_axis);
      if (launch == '0) begin
        misses++;
        if (misses == 10000000) begin
          fail($sformatf("rounding round: %0d misses with %0d of %0d rays made", misses, made, count));
          return;
        end
        continue;
      end
      mask = 0;
      for (int other = 0; other < 4; other++) begin
        if (box_hit(node, other, launch, margin)) begin
          mask |= 1 << other;
        end
      end
      box_keep(made, launch, mask, 1);
      made++;
    end
    box_rays += count;
    round_close(made);
  endfunction

  // Order round: the root's inner children 0 and 1 share their x slab, and the origin lies inside
  // both boxes, so their near bounds are negative. Child 1's entry is its x bound, which v rounds
  // up through bit 7 alone (v in [2^20, 2^21) and v mod 256 = 128). Child 0's y slab starts nearer
  // and sets its entry to the next T21 value above, so child 1 is the nearer by one step and its
  // subtree's leaf must come first. Each child leads to a node with one leaf that every ray hits.
  int order_first [MAX_RAYS] = '{default: -1};
  int order_total = 0;

  function automatic void order_clear();
    foreach (order_first[i]) begin
      order_first[i] = -1;
    end
  endfunction

  function automatic void order_round(int count);
    logic [255:0] node;
    logic [255:0] launch;
    longint product;
    longint value;
    longint x_distance;
    longint y_distance;
    longint fixed [3];
    int x_mantissa;
    int y_mantissa;
    int exponent;
    int y_step;
    int entry_key [2];
    int exit_key;
    int margin;
    int hits;
    int made;
    logic [20:0] entry;

    // Root with two inner children, and two nodes of one large leaf each
    foreach (scene_nodes[i]) begin
      scene_nodes[i] = '0;
    end
    node = '0;
    for (int axis = 0; axis < 3; axis++) begin
      node[NODE_P_LSB + 16 * axis +: 16] = 16'(1000 + 4000 * axis);
      node[NODE_SHIFT_LSB + 4 * axis +: 4] = 4'd3;
    end
    for (int child = 0; child < 2; child++) begin
      for (int axis = 0; axis < 3; axis++) begin
        node[NODE_BOUNDS_LSB + 30 * child + 10 * axis + 5 +: 5] = 5'd31;
      end
      node[NODE_KIND_LSB + 2 * child +: 2] = CHILD_INNER;
      node[NODE_REF_LSB + NODE_REF_W * child +: NODE_REF_W] = NODE_REF_W'(child + 1);
    end
    y_step = 2;
    node[NODE_BOUNDS_LSB + 10 +: 5] = 5'(y_step);
    scene_nodes[0] = node;
    for (int index = 1; index < 3; index++) begin
      node = '0;
      for (int axis = 0; axis < 3; axis++) begin
        node[NODE_SHIFT_LSB + 4 * axis +: 4] = 4'd11;
        node[NODE_BOUNDS_LSB + 10 * axis + 5 +: 5] = 5'd31;
      end
      node[NODE_KIND_LSB +: 2] = CHILD_LEAF;
      scene_nodes[index] = node;
    end

    made = 0;
    while (made < count) begin
      // Child 1's x distance and mantissa: v in [2^20, 2^21) with bit 7 the only bit below the mantissa
      x_mantissa = $urandom_range(512, 1023);
      x_distance = $urandom_range(1024, 2047);
      product = x_distance * x_mantissa;
      value = product + (product + 255) / 256;
      if (value < (longint'(1) << 20) || value >= (longint'(1) << 21) || value % 256 != 128) begin
        continue;
      end

      // Child 0's y distance, rounding up to the value just below child 1's bound
      y_mantissa = $urandom_range(512, 1023);
      y_distance = ((value - 128) * 256 / 257) / y_mantissa;
      product = y_distance * y_mantissa;
      if (product + (product + 255) / 256 <= value - 384 || product + (product + 255) / 256 > value - 128) begin
        continue;
      end

      // Origin x inside the shared x slab, y inside both y slabs, z in the middle
      node = scene_nodes[0];
      fixed[0] = 16 * longint'(node[NODE_P_LSB +: 16]) - 1 + x_distance;
      fixed[1] = 16 * (longint'(node[NODE_P_LSB + 16 +: 16]) + 8 * y_step) - 1 + y_distance;
      fixed[2] = 16 * (longint'(node[NODE_P_LSB + 32 +: 16]) + 128);
      exponent = $urandom_range(120, 134);
      launch = '0;
      launch[LAUNCH_DIR_LSB +: 32] = direction_for_inverse(0, exponent, x_mantissa - 512);
      launch[LAUNCH_DIR_LSB + 32 +: 32] = direction_for_inverse(0, exponent, y_mantissa - 512);
      launch[LAUNCH_DIR_LSB + 64 +: 32] = '0;
      for (int axis = 0; axis < 3; axis++) begin
        launch[LAUNCH_ORIGIN_LSB + 32 * axis +: 32] = fp_from_real((real'(fixed[axis]) + 0.5) / 16.0);
      end
      launch[LAUNCH_TMAX_LSB +: 32] = fp_from_real(1.0e6);
      if (launch[LAUNCH_DIR_LSB +: 32] == '0 || launch[LAUNCH_DIR_LSB + 32 +: 32] == '0 || launch_invalid(launch)) begin
        continue;
      end

      // Keep the ray when both children are hit and child 1 enters exactly one T21 step before child 0
      hits = 0;
      for (int child = 0; child < 2; child++) begin
        box_bounds(scene_nodes[0], child, launch, entry_key[child], exit_key, entry);
        hits += box_hit(scene_nodes[0], child, launch, margin) ? 1 : 0;
      end
      if (hits != 2 || entry_key[0] - entry_key[1] != 1 || !box_hit(scene_nodes[1], 0, launch, margin) ||
          !box_hit(scene_nodes[2], 0, launch, margin)) begin
        continue;
      end
      scene_rays[made] = launch;
      scene_expected[made] = {4'h0, 4'h0, launch[LAUNCH_TMAX_LSB +: 32], 32'h0};
      box_mask[made] = -1;
      box_total[made] = 2;
      order_first[made] = 2 << 2;
      made++;
    end
    order_total += count;
    round_close(made);
  endfunction

  // Count round: both levels of a two-level treelet share one box that holds every ray origin, so
  // each ray hits both inner children of the root and their eight leaves, each with a hit at its
  // own distance
  function automatic void count_round(int count);
    logic [255:0] node;
    logic [255:0] launch;
    int margin;
    int hits;
    int made;
    int closest;
    logic [31:0] t;
    for (int index = 0; index < 3; index++) begin
      node = '0;
      for (int axis = 0; axis < 3; axis++) begin
        node[NODE_P_LSB + 16 * axis +: 16] = 16'd1000;
        node[NODE_SHIFT_LSB + 4 * axis +: 4] = 4'd6;
      end
      for (int child = 0; child < ((index == 0) ? 2 : 4); child++) begin
        for (int axis = 0; axis < 3; axis++) begin
          node[NODE_BOUNDS_LSB + 30 * child + 10 * axis + 5 +: 5] = 5'd31;
        end
        if (index == 0) begin
          node[NODE_KIND_LSB + 2 * child +: 2] = CHILD_INNER;
          node[NODE_REF_LSB + NODE_REF_W * child +: NODE_REF_W] = NODE_REF_W'(child + 1);
        end else begin
          node[NODE_KIND_LSB + 2 * child +: 2] = CHILD_LEAF;
        end
      end
      scene_nodes[index] = node;
    end
    for (int index = 3; index < NODE_WORDS; index++) begin
      scene_nodes[index] = '0;
    end
    made = 0;
    while (made < count) begin
      launch = '0;
      for (int axis = 0; axis < 3; axis++) begin
        launch[LAUNCH_ORIGIN_LSB + 32 * axis +: 32] = fp_from_real(1100.0 + random_unit() * 1800.0);
        launch[LAUNCH_DIR_LSB + 32 * axis +: 32] = fp_from_real((random_unit() - 0.5) * 8.0);
      end
      launch[LAUNCH_TMAX_LSB +: 32] = fp_from_real(1.0e4 + random_unit() * 1.0e6);
      hits = 0;
      for (int index = 0; index < 3; index++) begin
        for (int child = 0; child < 4; child++) begin
          hits += box_hit(scene_nodes[index], child, launch, margin) ? 1 : 0;
        end
      end
      if (hits == 10 && !launch_invalid(launch)) begin
        scene_rays[made] = launch;
        box_mask[made] = -1;
        box_total[made] = 8;
        hit_first[made] = 8 * made;
        closest = $urandom_range(7);
        for (int leaf = 0; leaf < 8; leaf++) begin
          t = fp_from_real(100.0 + 10.0 * real'((leaf + 8 - closest) % 8) + random_unit());
          scene_hits[8 * made + leaf] = {16'(made), 1'b0, 7'd0, 6'(1 + leaf / 4), 2'(leaf % 4), t,
                                         32'(8 * made + leaf)};
          if (leaf == closest) begin
            scene_expected[made] = {4'h0, 4'h1, t, 32'(8 * made + leaf)};
          end
        end
        made++;
      end
    end
    ray_count = count;
    hit_count = 8 * count;
    hit_first[count] = hit_count;
    box_rays += count;
  endfunction

  // Halves round: treelet 0 is a full tree of three levels, the root and its four inner children
  // with four inner children each, and every box holds every ray origin. Each ray walks all 21 nodes
  // and makes 64 leaf records, four in each of 16 steps, with hits on four of the leaves.
  localparam int HALVES_LEAVES = 64;

  function automatic void halves_round(int count);
    logic [255:0] node;
    logic [255:0] launch;
    int leaf;
    int closest;
    int margin;
    int hits;
    int made;
    logic [31:0] t;
    foreach (scene_nodes[i]) begin
      scene_nodes[i] = '0;
    end
    for (int index = 0; index < 21; index++) begin
      node = '0;
      for (int axis = 0; axis < 3; axis++) begin
        node[NODE_P_LSB + 16 * axis +: 16] = 16'd1000;
        node[NODE_SHIFT_LSB + 4 * axis +: 4] = 4'd6;
      end
      for (int child = 0; child < 4; child++) begin
        for (int axis = 0; axis < 3; axis++) begin
          node[NODE_BOUNDS_LSB + 30 * child + 10 * axis + 5 +: 5] = 5'd31;
        end
        if (index < 5) begin
          node[NODE_KIND_LSB + 2 * child +: 2] = CHILD_INNER;
          node[NODE_REF_LSB + NODE_REF_W * child +: NODE_REF_W] = NODE_REF_W'(4 * index + child + 1);
        end else begin
          node[NODE_KIND_LSB + 2 * child +: 2] = CHILD_LEAF;
        end
      end
      scene_nodes[index] = node;
    end

    // Start every ray inside every box. Leaf 16k + j is child j % 4 of node 5 + 4k + j / 4.
    made = 0;
    while (made < count) begin
      launch = '0;
      for (int axis = 0; axis < 3; axis++) begin
        launch[LAUNCH_ORIGIN_LSB + 32 * axis +: 32] = fp_from_real(1100.0 + random_unit() * 1800.0);
        launch[LAUNCH_DIR_LSB + 32 * axis +: 32] = fp_from_real((random_unit() - 0.5) * 8.0);
      end
      launch[LAUNCH_TMAX_LSB +: 32] = fp_from_real(1.0e4 + random_unit() * 1.0e6);
      hits = 0;
      for (int index = 0; index < 21; index++) begin
        for (int child = 0; child < 4; child++) begin
          hits += box_hit(scene_nodes[index], child, launch, margin) ? 1 : 0;
        end
      end
      if (hits != 84 || launch_invalid(launch)) begin
        continue;
      end
      scene_rays[made] = launch;
      box_mask[made] = -1;
      box_total[made] = HALVES_LEAVES;
      hit_first[made] = 4 * made;
      closest = $urandom_range(3);
      for (int k = 0; k < 4; k++) begin
        leaf = 16 * k + $urandom_range(15);
        t = fp_from_real(100.0 + 10.0 * real'((k + 4 - closest) % 4) + random_unit());
        scene_hits[4 * made + k] = {16'(made), 1'b0, 7'd0, 6'(5 + leaf / 4), 2'(leaf % 4), t, 32'(4 * made + k)};
        if (k == closest) begin
          scene_expected[made] = {4'h0, 4'h1, t, 32'(4 * made + k)};
        end
      end
      made++;
    end
    ray_count = count;
    hit_count = 4 * count;
    hit_first[count] = hit_count;
  endfunction

  //--------------------------------------------------------------------------
  // Link rounds: treelet 0 splits scene space along x into 64 columns of 1,024 units, and column k of
  // the first 42 links to a group of three treelets r = 3k + 1, r + 1 and r + 2. A ray starts in one
  // column and ends well inside it, so it hits exactly the boxes of its column and visits 0, r, r + 1
  // and r + 2 in that order, with four leaf records and its closest hit in treelet r + 1.

  localparam int LINK_GROUPS = 42;

  int link_rays = 0;
  int link_group_rays [LINK_GROUPS];

  // A node on an x grid; y and z span the whole scene
  function automatic logic [255:0] grid_node(int p_x, int shift_x);
    logic [255:0] node;
    node = '0;
    node[NODE_P_LSB +: 16] = 16'(p_x);
    node[NODE_SHIFT_LSB +: 4] = 4'(shift_x);
    node[NODE_SHIFT_LSB + 4 +: 4] = 4'd11;
    node[NODE_SHIFT_LSB + 8 +: 4] = 4'd11;
    return node;
  endfunction

  // Child c covers x grid steps lo to hi of its node, and y and z whole
  function automatic logic [255:0] grid_child(logic [255:0] node, int child, logic [1:0] kind, int reference,
                                              int lo, int hi);
    node[NODE_KIND_LSB + 2 * child +: 2] = kind;
    node[NODE_REF_LSB + NODE_REF_W * child +: NODE_REF_W] = NODE_REF_W'(reference);
    node[NODE_BOUNDS_LSB + 30 * child +: 5] = 5'(lo);
    node[NODE_BOUNDS_LSB + 30 * child + 5 +: 5] = 5'(hi);
    for (int axis = 1; axis < 3; axis++) begin
      node[NODE_BOUNDS_LSB + 30 * child + 10 * axis + 5 +: 5] = 5'd31;
    end
    return node;
  endfunction

  function automatic int link_reference(int target, int last);
    return (last << 7) | target;
  endfunction

  // Build the treelets, then rays of which a share goes to two busy groups: group 10 (treelets 31
  // to 33) and group 38 (115 to 117), so that their queues hold many rays at once
  function automatic void link_round(int count);
    logic [255:0] node;
    logic [255:0] launch;
    int column;
    int root;
    int base;
    int pick;
    real length;
    real t [3];
    foreach (scene_nodes[i]) begin
      scene_nodes[i] = '0;
    end

    // Treelet 0: quarters, sixteenths and cells of x, three levels of inner nodes
    node = grid_node(0, 14);
    for (int child = 0; child < 4; child++) begin
      node = grid_child(node, child, CHILD_INNER, 1 + child, child, child);
    end
    scene_nodes[0] = node;
    for (int quarter = 0; quarter < 4; quarter++) begin
      node = grid_node(16384 * quarter, 12);
      for (int child = 0; child < 4; child++) begin
        node = grid_child(node, child, CHILD_INNER, 5 + 4 * quarter + child, child, child);
      end
      scene_nodes[1 + quarter] = node;
      for (int part = 0; part < 4; part++) begin
        node = grid_node(16384 * quarter + 4096 * part, 10);
        for (int child = 0; child < 4; child++) begin
          column = 16 * quarter + 4 * part + child;
          if (column < LINK_GROUPS) begin
            node = grid_child(node, child, CHILD_LINK, link_reference(3 * column + 1, 3 * column + 3), child, child);
          end
        end
        scene_nodes[5 + 4 * quarter + part] = node;
      end
    end

    // Group treelets: r inserts links to r + 1 and then r + 2 (the second from child 1 of node 1),
    // r + 1 has its leaf and three inner children at the root, three inner children below each of
    // those and a second leaf on the last of them (13 steps), r + 2 one leaf
    for (int group = 0; group < LINK_GROUPS; group++) begin
      root = 3 * group + 1;
      base = 64 * root;
      node = grid_node(1024 * group, 5);
      node = grid_child(node, 0, CHILD_LEAF, 0, 0, 31);
      node = grid_child(node, 1, CHILD_INNER, 1, 0, 31);
      node = grid_child(node, 2, CHILD_LINK, link_reference(root + 1, root + 1), 0, 31);
      scene_nodes[base] = node;
      node = grid_node(1024 * group, 5);
      scene_nodes[base + 1] = grid_child(node, 1, CHILD_LINK, link_reference(root + 2, root + 2), 0, 31);
      base = 64 * (root + 1);
      node = grid_child(grid_node(1024 * group, 5), 0, CHILD_LEAF, 0, 0, 31);
      for (int child = 1; child < 4; child++) begin
        node = grid_child(node, child, CHILD_INNER, child, 0, 31);
      end
      scene_nodes[base] = node;
      for (int parent = 1; parent < 4; parent++) begin
        node = grid_node(1024 * group, 5);
        for (int child = 0; child < 3; child++) begin
          node = grid_child(node, child, CHILD_INNER, 3 * parent + 1 + child, 0, 31);
        end
        scene_nodes[base + parent] = node;
      end
      for (int leaf = 4; leaf < 13; leaf++) begin
        scene_nodes[base + leaf] = grid_node(1024 * group, 5);
      end
      scene_nodes[base + 12] = grid_child(grid_node(1024 * group, 5), 0, CHILD_LEAF, 0, 0, 31);
      scene_nodes[64 * (root + 2)] = grid_child(grid_node(1024 * group, 5), 0, CHILD_LEAF, 0, 0, 31);
    end

    // Rays start at least 200 units inside their column and run at most 60 units, so no other box
    // comes within reach of the conservative test
    for (int index = 0; index < count; index++) begin
      pick = $urandom_range(9);
      column = (pick < 3) ? 10 : (pick < 6) ? 38 : $urandom_range(LINK_GROUPS - 1);
      root = 3 * column + 1;
      link_group_rays[column]++;
      launch = '0;
      launch[LAUNCH_ORIGIN_LSB +: 32] = fp_from_real(1024.0 * real'(column) + 200.0 + 624.0 * random_unit());
      for (int axis = 1; axis < 3; axis++) begin
        launch[LAUNCH_ORIGIN_LSB + 32 * axis +: 32] = fp_from_real(2000.0 + 61000.0 * random_unit());
      end
      for (int axis = 0; axis < 3; axis++) begin
        length = 0.001 + 0.016 * random_unit();
        launch[LAUNCH_DIR_LSB + 32 * axis +: 32] = fp_from_real(($urandom_range(1) == 0) ? length : -length);
      end
      launch[LAUNCH_TMAX_LSB +: 32] = fp_from_real(2000.0);
      scene_rays[index] = launch;

      // Hits: root leaf of r, root leaf of r + 1 (the closest), leaf of r + 2; none on the deep leaf
      t[1] = 100.0 + 900.0 * random_unit();
      t[0] = t[1] + 1.0 + 400.0 * random_unit();
      t[2] = t[1] + 1.0 + 400.0 * random_unit();
      for (int leaf = 0; leaf < 3; leaf++) begin
        scene_hits[3 * index + leaf] = {16'(index), 1'b0, 7'(root + leaf), 6'd0, 2'd0, fp_from_real(t[leaf]),
                                        32'(3 * index + leaf)};
      end
      hit_first[index] = 3 * index;
      scene_expected[index] = {4'h0, 4'h1, fp_from_real(t[1]), 32'(3 * index + 1)};
      box_mask[index] = -1;
      box_total[index] = 4;
    end
    ray_count = count;
    hit_count = 3 * count;
    hit_first[count] = hit_count;
    link_rays += count;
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
  int id_leaves [RAYS];
  logic [31:0] leaf_issued [longint];
  bit id_repeated [RAYS];

  int taken_at_clear = 0;
  int finished_at_clear = 0;
  logic [15:0] next_seq = '0;
  bit half_used [2] = '{0, 0};
  int serial = 0;
  int live_count = 0;
  int launched = 0;
  int finished = 0;
  int finished_error = 0;
  int finished_axi_error = 0;
  int lost_to_reset = 0;
  int leaf_records = 0;
  int hit_responses = 0;
  int leaf_repeats = 0;
  int rays_repeating = 0;
  longint latency_total = 0;
  longint first_launch_cycle = -1;
  bit axi_error_allowed = 0;

  // Every ray of the scene visits one treelet once, so a ray of a failed load makes no leaf record
  bit single_visit = 0;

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
    half_used = '{0, 0};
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

  // A launch that opens a sequence half again while a ray of its previous use is unfinished
  function automatic int sequence_blocker();
    if (next_seq[14:0] != 0 || !half_used[next_seq[15]]) begin
      return -1;
    end
    foreach (id_live[id]) begin
      if (id_live[id] && id_seq[id][15] == next_seq[15]) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Launch accepted: check the sequence rule and bind the predicted ID
  function automatic void board_launch(int index, longint when);
    int id;
    id = sequence_blocker();
    if (id >= 0) begin
      fail($sformatf("launch with sequence number %h accepted while %s of that half's previous use is unfinished",
                     next_seq, ray_name(id)));
    end
    if (next_seq[14:0] == 0) begin
      half_used[next_seq[15]] = 1;
    end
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
    if (first_launch_cycle < 0) begin
      first_launch_cycle = when;
    end
    id_outstanding[id] = 0;
    id_leaves[id] = 0;
    id_repeated[id] = 0;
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

    // Leaf reference names a leaf child
    if (!scene_is_leaf(data[LEAF_REF_LSB +: 15])) begin
      fail($sformatf("leaf record for %s names treelet %0d node %0d child %0d, which is no leaf", ray_name(id),
                     data[LEAF_REF_LSB + 8 +: 7], data[LEAF_REF_LSB + 2 +: 6], data[LEAF_REF_LSB +: 2]));
    end

    // The nearer inner child's leaf leads in an order round
    if (order_first[id_index[id]] >= 0 && id_leaves[id] == 0 && int'(data[LEAF_REF_LSB +: 15]) != order_first[id_index[id]]) begin
      fail($sformatf("%s sent its first leaf record for node %0d, the nearer inner child leads to node %0d", ray_name(id),
                     data[LEAF_REF_LSB + 2 +: 6], order_first[id_index[id]] >> 2));
    end

    // A ray that walks a treelet again repeats its leaf records. The stored t_max only falls, so a
    // repeat never carries a larger t_max than the record before it.
    key = (longint'(id_serial[id]) << 16) | longint'(data[LEAF_REF_LSB +: 15]);
    if (leaf_issued.exists(key)) begin
      leaf_repeats++;
      rays_repeating += id_repeated[id] ? 0 : 1;
      id_repeated[id] = 1;
      if (fp_lt(leaf_issued[key], value)) begin
        fail($sformatf("leaf %h sent again for %s with t_max %h, above the %h of its earlier record",
                       data[LEAF_REF_LSB +: 15], ray_name(id), value, leaf_issued[key]));
      end
    end
    leaf_issued[key] = value;
    id_outstanding[id]++;
    id_leaves[id]++;

    // The top counts a record before it leaves and lowers the count only after the response, so at
    // most seven records of a ray are ever open here
    if (id_outstanding[id] > 7) begin
      fail($sformatf("%s has %0d leaf records without a response, above the limit of 7", ray_name(id),
                     id_outstanding[id]));
    end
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
    bit load_failed;
    int mask;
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
    load_failed = error && expected[71:68] == 0 && axi_error_allowed;
    if (load_failed && single_visit && id_leaves[id] != 0) begin
      fail($sformatf("%s finished with the AXI error flag after %0d leaf records from its only treelet visit",
                     ray_name(id), id_leaves[id]));
    end
    if (load_failed) begin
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

    // A ray of a box round makes exactly the leaf records of the children that the box test hits
    if (box_mask[id_index[id]] >= 0) begin
      mask = 0;
      for (int child = 0; child < 4; child++) begin
        if (leaf_issued.exists((longint'(id_serial[id]) << 16) | longint'(child))) begin
          mask |= 1 << child;
        end
      end
      if (mask != box_mask[id_index[id]]) begin
        fail($sformatf("%s sent leaf records for children %b of the root node, the box test hits %b", ray_name(id),
                       4'(mask), 4'(box_mask[id_index[id]])));
      end
      box_checked++;
    end
    if (box_total[id_index[id]] >= 0 && !load_failed && id_leaves[id] != box_total[id_index[id]]) begin
      fail($sformatf("%s sent %0d leaf records, the box test hits %0d leaves", ray_name(id), id_leaves[id],
                     box_total[id_index[id]]));
    end
    if (data[FINISH_ERROR_BIT]) begin
      finished_error++;
    end
    id_live[id] = 0;
    id_freed_cycle[id] = when;
    latency_total += when - id_launch_cycle[id];
    live_count--;
    finished++;
  endfunction

endpackage
