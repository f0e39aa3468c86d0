// Lane traversal retire

module rtu_lane_retire
  import rtu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // finished step from a box unit, with slot words 2 to 4 read for it
  input  logic                         step_valid,
  input  logic [3:0]                   step_hit,
  input  logic [3:0][T_RP_W-1:0]       step_entry,
  input  logic [3:0][1:0]              step_kind,
  input  logic [3:0][NODE_REF_W-1:0]   step_ref,
  input  logic                         step_error,
  input  logic [5:0]                   step_slot,
  input  logic                         step_half,
  input  logic [NODE_W-1:0]            step_node,
  input  logic [RAY_ID_W-1:0]          step_ray,
  input  logic [63:0]                  word2,
  input  logic [63:0]                  word3,
  input  logic [63:0]                  word4,

  // slot and half lookups
  output logic [5:0]                   fresh_slot,
  input  logic                         fresh,
  input  logic [1:0][TREELET_W-1:0]    half_treelet,

  // resources taken at commit
  input  logic                         word3_busy,
  input  logic                         output_full,

  // commit or replay
  output logic                         retire_valid,
  output logic                         retire_commit,
  output logic                         retire_final,
  output logic [5:0]                   retire_slot,
  output logic [NODE_W-1:0]            retire_node,

  // slot file write-back
  output logic                         word3_write,
  output logic [5:0]                   word3_address,
  output logic [63:0]                  word3_data,
  output logic                         word4_write,
  output logic [5:0]                   word4_address,
  output logic [63:0]                  word4_data,

  // step record to the output queue
  output logic                         push,
  output logic [3:0]                   push_leaves,
  output logic                         push_exit,
  output logic                         push_done,
  output logic                         push_error,
  output logic [RAY_ID_W-1:0]          push_ray,
  output logic [TREELET_W-1:0]         push_treelet,
  output logic [NODE_W-1:0]            push_node,
  output logic [STATE_W-1:0]           push_state,
  output logic [TREELET_W-1:0]         push_exit_treelet,
  output logic [NODE_W-1:0]            push_exit_node
);

  localparam int DEPTH_W = 4;
  localparam logic [DEPTH_W-1:0] STACK_ENTRIES = DEPTH_W'(LOCAL_STACK_DEPTH);
  localparam logic [TREELET_W-1:0] LAST_TREELET = TREELET_W'(TREELETS - 1);

  // upper half of the state word, as held in slot word 3
  typedef struct packed {
    logic [3:0] zero;
    logic [TREELET_W-1:0] candidate_end;
    logic [TREELET_W-1:0] candidate_target;
    logic candidate_valid;
    logic descent;
    logic restart;
    logic [TREELET_W-1:0] descent_end;
    logic [TREELET_W-1:0] restart_key;
    ss_entry_t short1;
    ss_entry_t short0;
    logic hit;
  } upper_t;

  typedef struct packed {
    logic valid;
    logic [TREELET_W-1:0] target;
    logic [TREELET_W-1:0] target_end;
  } candidate_t;

  // Capture the unit results and slot words 2 to 4
  logic cap_valid;
  logic [3:0] cap_hit;
  logic [3:0][T_RP_W-1:0] cap_entry;
  logic [3:0][1:0] cap_kind;
  logic [3:0][NODE_REF_W-1:0] cap_ref;
  logic cap_error;
  logic [5:0] cap_slot;
  logic cap_half;
  logic [NODE_W-1:0] cap_node;
  logic [RAY_ID_W-1:0] cap_ray;
  logic [63:0] cap_word2;
  logic [T_RP_W-1:0] cap_tmax_key;
  upper_t cap_upper;
  logic [63:0] cap_word4;

  // Round t_max up to T21 as the word leaves the macro
  // The mantissa is cut to 12 bits and goes up one unit when a dropped bit is set. A denormal rounds
  // up to 2^-126.
  logic [19:0] tmax_rounded;
  logic [19:0] tmax_magnitude;

  assign tmax_rounded = {word2[30:23], word2[22:11]} + 20'(|word2[10:0]);

  always_comb begin
    if (word2[30:23] == 8'h00) begin
      tmax_magnitude = (word2[22:0] != '0) ? {8'h01, 12'h000} : '0;
    end else if (word2[30:23] == 8'hFF) begin
      tmax_magnitude = {8'hFF, 12'h000};
    end else begin
      tmax_magnitude = tmax_rounded;
    end
  end

  always_ff @(posedge clk) begin
    cap_tmax_key <= (word2[31] & (tmax_magnitude != '0)) ? {1'b0, ~tmax_magnitude} : {1'b1, tmax_magnitude};
  end

  always_ff @(posedge clk) begin
    cap_hit <= step_hit;
    cap_entry <= step_entry;
    cap_kind <= step_kind;
    cap_ref <= step_ref;
    cap_error <= step_error;
    cap_slot <= step_slot;
    cap_half <= step_half;
    cap_node <= step_node;
    cap_ray <= step_ray;
    cap_word2 <= word2;
    cap_upper <= word3;
    cap_word4 <= word4;
    cap_valid <= step_valid;
    if (rst) begin
      cap_valid <= 1'b0;
    end
  end

  // Classify the children against t_max and rank the inner ones by entry
  logic [3:0] hit;
  logic [3:0] inner;
  logic [3:0] link;
  logic [3:0] leaf;
  logic [3:0] inner_partial;
  logic [3:0][1:0] rank;
  logic [DEPTH_W-1:0] depth;
  logic [NODE_W-1:0] stack_top;
  logic [3:0] qualified;
  logic [2:0] inner_count;
  logic [DEPTH_W-1:0] sum_depth;
  logic [1:0] overflow;
  logic [3:0] spills;
  logic [3:0][NODE_W-1:0] spill_node;

  for (genvar c = 0; c < 4; c++) begin : g_classify
    assign hit[c] = cap_hit[c] & (cap_entry[c] <= cap_tmax_key) & ~cap_error;
    assign inner_partial[c] = cap_hit[c] & (cap_kind[c] == CHILD_INNER);
    assign inner[c] = hit[c] & (cap_kind[c] == CHILD_INNER);
    assign link[c] = hit[c] & (cap_kind[c] == CHILD_LINK);
    assign leaf[c] = hit[c] & (cap_kind[c] == CHILD_LEAF);
    assign qualified[c] = link[c] & (cap_ref[c][NODE_REF_W-1:TREELET_W] >= cap_upper.restart_key);
  end

  // Sort key t_entry, ties to the lower child
  // Ranks are taken before the t_max test. A child that fails it has a larger entry than every child
  // that passes, so it never counts towards a passing child's rank.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rank[c] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j < c) begin
          rank[c] = rank[c] + 2'(inner_partial[j] & (cap_entry[j] <= cap_entry[c]));
        end else if (j > c) begin
          rank[c] = rank[c] + 2'(inner_partial[j] & (cap_entry[j] < cap_entry[c]));
        end
      end
    end
  end

  // A slot's stack word is stale until its first write-back, so a fresh slot starts empty
  assign fresh_slot = cap_slot;
  assign depth = fresh ? '0 : cap_word4[63:60];

  always_comb begin
    stack_top = '0;
    for (int e = 0; e < LOCAL_STACK_DEPTH; e++) begin
      if (depth == DEPTH_W'(e + 1)) begin
        stack_top = cap_word4[NODE_W*e +: NODE_W];
      end
    end
  end

  // Count the pushes of the step and the oldest entries they push out of a full local stack
  assign inner_count = 3'(inner[0]) + 3'(inner[1]) + 3'(inner[2]) + 3'(inner[3]);
  assign sum_depth = depth + DEPTH_W'(inner_count) - DEPTH_W'(1);
  assign overflow = (inner_count != '0 && sum_depth > STACK_ENTRIES) ? 2'(sum_depth - STACK_ENTRIES) : 2'd0;

  // Spill j, the old stack entry j, travels with the inner child of rank j + 1, which exists because
  // every spill comes with a push
  logic [3:0][1:0] spill_index;

  for (genvar c = 0; c < 4; c++) begin : g_spill
    assign spills[c] = inner[c] & (rank[c] != '0) & (rank[c] <= overflow);
    assign spill_index[c] = rank[c] - 2'd1;
    assign spill_node[c] = cap_word4[NODE_W*spill_index[c] +: NODE_W];
  end

  logic cls_valid;
  logic [3:0] cls_inner;
  logic [3:0] cls_link;
  logic [3:0] cls_leaf;
  logic [3:0] cls_qualified;
  logic [3:0][1:0] cls_rank;
  logic [DEPTH_W-1:0] cls_depth;
  logic [NODE_W-1:0] cls_stack_top;
  logic [LOCAL_STACK_DEPTH-1:0][NODE_W-1:0] cls_stack;
  logic [2:0] cls_inner_count;
  logic [DEPTH_W-1:0] cls_sum_depth;
  logic [1:0] cls_overflow;
  logic [3:0] cls_spills;
  logic [3:0][NODE_W-1:0] cls_spill_node;
  logic [3:0][NODE_REF_W-1:0] cls_ref;
  logic cls_error;
  logic [5:0] cls_slot;
  logic cls_half;
  logic [NODE_W-1:0] cls_node;
  logic [RAY_ID_W-1:0] cls_ray;
  logic [63:0] cls_word2;
  upper_t cls_upper;

  always_ff @(posedge clk) begin
    cls_inner <= inner;
    cls_link <= link;
    cls_leaf <= leaf;
    cls_qualified <= qualified;
    cls_rank <= rank;
    cls_depth <= depth;
    cls_stack_top <= stack_top;
    cls_stack <= cap_word4[NODE_W*LOCAL_STACK_DEPTH-1:0];
    cls_inner_count <= inner_count;
    cls_sum_depth <= sum_depth;
    cls_overflow <= overflow;
    cls_spills <= spills;
    cls_spill_node <= spill_node;
    cls_ref <= cap_ref;
    cls_error <= cap_error;
    cls_slot <= cap_slot;
    cls_half <= cap_half;
    cls_node <= cap_node;
    cls_ray <= cap_ray;
    cls_word2 <= cap_word2;
    cls_upper <= cap_upper;
    cls_valid <= cap_valid;
    if (rst) begin
      cls_valid <= 1'b0;
    end
  end

  // Push the farther inner children, insert links and spills into the short stack
  logic [TREELET_W-1:0] treelet;
  logic any_inner;
  logic [1:0] pushes;
  logic [3:0] pushed;
  logic [2:0][NODE_W-1:0] push_order_node;
  logic [DEPTH_W-1:0] new_depth;
  logic [NODE_W-1:0] nearest_node;
  logic local_continue;
  logic [NODE_W-1:0] local_next;
  logic [LOCAL_STACK_DEPTH-1:0][NODE_W-1:0] new_stack;
  logic [63:0] stack_data;

  // Split each child's reference: inner node, link target and link end
  logic [3:0][NODE_W-1:0] child_node;
  logic [3:0][TREELET_W-1:0] child_target;
  logic [3:0][TREELET_W-1:0] child_end;

  for (genvar c = 0; c < 4; c++) begin : g_reference
    assign child_node[c] = cls_ref[c][NODE_W-1:0];
    assign child_target[c] = cls_ref[c][TREELET_W-1:0];
    assign child_end[c] = cls_ref[c][NODE_REF_W-1:TREELET_W];
  end

  assign treelet = half_treelet[cls_half];
  assign any_inner = cls_inner != '0;
  assign pushes = 2'(cls_inner_count - 3'd1);

  // The farthest child is pushed first, so a child's push order is (pushes - rank)
  always_comb begin
    nearest_node = '0;
    push_order_node = '0;
    for (int c = 0; c < 4; c++) begin
      pushed[c] = cls_inner[c] & (cls_rank[c] != '0);
      if (cls_inner[c] && cls_rank[c] == '0) begin
        nearest_node = child_node[c];
      end
      for (int k = 0; k < 3; k++) begin
        if (pushed[c] && pushes - cls_rank[c] == 2'(k)) begin
          push_order_node[k] = child_node[c];
        end
      end
    end
  end

  assign local_continue = any_inner | (cls_depth != '0);
  assign local_next = any_inner ? nearest_node : cls_stack_top;

  always_comb begin
    if (any_inner) begin
      new_depth = (cls_sum_depth > STACK_ENTRIES) ? STACK_ENTRIES : cls_sum_depth;
    end else if (cls_depth != '0) begin
      new_depth = cls_depth - DEPTH_W'(1);
    end else begin
      new_depth = '0;
    end
  end

  // Rewrite the whole stack word
  // A push onto a full stack moves the bottom entry out to the short stack, so the old entries slide
  // down by the overflow and the pushes follow them in push order.
  always_comb begin
    for (int i = 0; i < LOCAL_STACK_DEPTH; i++) begin
      new_stack[i] = '0;
      for (int o = 0; o < 4; o++) begin
        if (cls_overflow == 2'(o)) begin
          if (i + o < LOCAL_STACK_DEPTH && DEPTH_W'(i + o) < cls_depth) begin
            new_stack[i] = cls_stack[i + o];
          end else begin
            for (int k = 0; k < 3; k++) begin
              if (DEPTH_W'(i + o) == cls_depth + DEPTH_W'(k)) begin
                new_stack[i] = push_order_node[k];
              end
            end
          end
        end
      end
    end
  end

  assign stack_data = {new_depth, new_stack};

  // Keep the two smallest {treelet, node} of the old short-stack entries and the new ones
  // Applying the inserts one at a time in child order leaves the same two entries, and drops one exactly
  // when more than two are valid.
  localparam int KEY_W = TREELET_W + NODE_W;

  logic [5:0] entry_valid;
  logic [5:0][KEY_W-1:0] entry_key;
  logic [5:0] entry_same;
  logic [35:0] precedes;
  logic [5:0] first;
  logic [5:0] second;
  logic [5:0] third;
  logic [5:0] dropped;
  logic [5:0][2:0] ahead;
  logic [KEY_W-1:0] first_key;
  logic [KEY_W-1:0] second_key;
  logic [KEY_W-1:0] third_key;
  ss_entry_t new_short0;
  ss_entry_t new_short1;
  logic dropped_same;

  assign entry_valid[0] = cls_upper.short0.valid;
  assign entry_key[0] = {cls_upper.short0.treelet, cls_upper.short0.node};
  assign entry_valid[1] = cls_upper.short1.valid;
  assign entry_key[1] = {cls_upper.short1.treelet, cls_upper.short1.node};

  // A link enters as (target, 0), a spill as (this treelet, node)
  for (genvar c = 0; c < 4; c++) begin : g_insert
    assign entry_valid[c + 2] = cls_link[c] ? ~cls_upper.descent : cls_spills[c];
    assign entry_key[c + 2] = cls_link[c] ? {child_target[c], NODE_W'(0)} : {treelet, cls_spill_node[c]};
  end

  for (genvar i = 0; i < 6; i++) begin : g_same
    assign entry_same[i] = entry_key[i][KEY_W-1:NODE_W] == treelet;
  end

  // Order the six entries, equal keys by position
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (i < j) begin
          precedes[6*i + j] = entry_valid[i] & (~entry_valid[j] | (entry_key[i] <= entry_key[j]));
        end else if (i > j) begin
          precedes[6*i + j] = entry_valid[i] & (~entry_valid[j] | (entry_key[i] < entry_key[j]));
        end else begin
          precedes[6*i + j] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 6; i++) begin
      ahead[i] = 3'(precedes[i]) + 3'(precedes[6 + i]) + 3'(precedes[12 + i]) + 3'(precedes[18 + i])
                 + 3'(precedes[24 + i]) + 3'(precedes[30 + i]);
      first[i] = entry_valid[i] & (ahead[i] == 3'd0);
      second[i] = entry_valid[i] & (ahead[i] == 3'd1);
      third[i] = entry_valid[i] & (ahead[i] == 3'd2);
      dropped[i] = entry_valid[i] & (ahead[i] >= 3'd2);
    end
  end

  always_comb begin
    first_key = '0;
    second_key = '0;
    third_key = '0;
    for (int i = 0; i < 6; i++) begin
      first_key = first_key | (first[i] ? entry_key[i] : '0);
      second_key = second_key | (second[i] ? entry_key[i] : '0);
      third_key = third_key | (third[i] ? entry_key[i] : '0);
    end
  end

  assign dropped_same = (dropped & entry_same) != '0;
  assign new_short0 = {first != '0, first_key};
  assign new_short1 = {second != '0, second_key};

  // Descent candidate: the smallest target among the held one and the qualifying links
  logic [4:0] candidate_valid;
  logic [4:0][TREELET_W-1:0] candidate_target;
  logic [4:0][TREELET_W-1:0] candidate_end;
  logic [4:0] best;
  candidate_t new_candidate;

  assign candidate_valid[0] = cls_upper.candidate_valid;
  assign candidate_target[0] = cls_upper.candidate_target;
  assign candidate_end[0] = cls_upper.candidate_end;

  for (genvar c = 0; c < 4; c++) begin : g_candidate
    assign candidate_valid[c + 1] = cls_qualified[c] & cls_upper.descent;
    assign candidate_target[c + 1] = child_target[c];
    assign candidate_end[c + 1] = child_end[c];
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      best[i] = candidate_valid[i];
      for (int j = 0; j < 5; j++) begin
        if (j < i) begin
          best[i] = best[i] & (~candidate_valid[j] | (candidate_target[i] < candidate_target[j]));
        end else if (j > i) begin
          best[i] = best[i] & (~candidate_valid[j] | (candidate_target[i] <= candidate_target[j]));
        end
      end
    end
    new_candidate = '0;
    for (int i = 0; i < 5; i++) begin
      new_candidate = new_candidate | (best[i] ? {1'b1, candidate_target[i], candidate_end[i]} : '0);
    end
  end

  logic stk_valid;
  logic stk_local_continue;
  logic [NODE_W-1:0] stk_local_next;
  logic [63:0] stk_stack_data;
  ss_entry_t stk_short0;
  ss_entry_t stk_short1;
  logic stk_restart;
  logic stk_drop;
  logic [TREELET_W-1:0] stk_dropped;
  candidate_t stk_candidate;
  logic [3:0] stk_leaves;
  logic [TREELET_W-1:0] stk_treelet;
  logic stk_error;
  logic [5:0] stk_slot;
  logic [NODE_W-1:0] stk_node;
  logic [RAY_ID_W-1:0] stk_ray;
  logic [63:0] stk_word2;
  upper_t stk_upper;

  always_ff @(posedge clk) begin
    stk_local_continue <= local_continue;
    stk_local_next <= local_next;
    stk_stack_data <= stack_data;
    stk_short0 <= new_short0;
    stk_short1 <= new_short1;
    stk_restart <= cls_upper.restart | (dropped != '0);
    stk_drop <= (dropped != '0) & ~cls_upper.descent;
    stk_dropped <= third_key[KEY_W-1:NODE_W];
    stk_candidate <= new_candidate;
    stk_leaves <= cls_leaf & {4{~cls_upper.descent}};
    stk_treelet <= treelet;
    stk_error <= cls_error;
    stk_slot <= cls_slot;
    stk_node <= cls_node;
    stk_ray <= cls_ray;
    stk_word2 <= cls_word2;
    stk_upper <= cls_upper;
    stk_valid <= cls_valid;
    if (rst) begin
      stk_valid <= 1'b0;
    end
  end

  // Decide whether the ray continues in the treelet, exits, starts a descent or finishes
  upper_t next_upper;
  logic continuing;
  logic finish_exit;
  logic finish_done;
  logic [NODE_W-1:0] next_node;
  logic [TREELET_W-1:0] exit_treelet;
  logic [NODE_W-1:0] exit_node;
  logic top_same;
  logic need_word3;
  logic [TREELET_W-1:0] key;

  assign top_same = stk_short0.valid & (stk_short0.treelet == stk_treelet);

  // In normal mode K keeps the smallest treelet dropped from the short stack, 0 meaning none
  assign key = (stk_drop && (stk_upper.restart_key == '0 || stk_dropped < stk_upper.restart_key)) ? stk_dropped
                                                                                                  : stk_upper.restart_key;

  always_comb begin
    next_upper = stk_upper;
    next_upper.short0 = stk_short0;
    next_upper.short1 = stk_short1;
    next_upper.restart = stk_restart;
    next_upper.restart_key = key;
    next_upper.candidate_valid = stk_candidate.valid;
    next_upper.candidate_target = stk_candidate.target;
    next_upper.candidate_end = stk_candidate.target_end;
    continuing = 1'b0;
    finish_exit = 1'b0;
    finish_done = 1'b0;
    next_node = stk_local_next;
    exit_treelet = '0;
    exit_node = '0;
    if (stk_error) begin
      finish_done = 1'b1;
    end else if (stk_local_continue) begin
      continuing = 1'b1;
    end else if (top_same || (stk_short0.valid && !stk_upper.descent)) begin
      // Pop the short stack, staying when the entry is in this treelet
      // Descent mode leaves entries of other treelets where they are and goes to its candidate.
      next_upper.short0 = stk_short1;
      next_upper.short1 = '0;
      next_node = stk_short0.node;
      exit_treelet = stk_short0.treelet;
      exit_node = stk_short0.node;
      continuing = top_same;
      finish_exit = ~top_same;
    end else if (!stk_upper.descent) begin
      // Treelet ran dry in normal mode
      // A descent starts at K, or after this treelet when nothing was dropped since the normal walk began.
      if (!stk_restart || (key == '0 && stk_treelet == LAST_TREELET)) begin
        finish_done = 1'b1;
      end else begin
        if (key == '0) begin
          next_upper.restart_key = stk_treelet + TREELET_W'(1);
        end
        next_upper.descent_end = LAST_TREELET;
        next_upper.descent = 1'b1;
        finish_exit = 1'b1;
      end
    end else if (stk_candidate.valid) begin
      // Treelet ran dry in descent mode with a candidate
      next_upper.candidate_valid = 1'b0;
      next_upper.candidate_target = '0;
      next_upper.candidate_end = '0;
      exit_treelet = stk_candidate.target;
      finish_exit = 1'b1;
      if (stk_candidate.target >= stk_upper.restart_key) begin
        next_upper.descent = 1'b0;
        next_upper.restart_key = '0;
      end else begin
        next_upper.descent_end = stk_candidate.target_end;
      end
    end else begin
      // Descent found nothing below the end of its range
      next_upper.restart_key = stk_upper.descent_end + TREELET_W'(1);
      if (stk_upper.descent_end == LAST_TREELET) begin
        next_upper.restart = 1'b0;
        next_upper.descent = 1'b0;
        finish_done = 1'b1;
      end else begin
        next_upper.descent_end = LAST_TREELET;
        finish_exit = 1'b1;
      end
    end
  end

  assign need_word3 = continuing & (next_upper != stk_upper);

  logic dec_valid;
  logic dec_final;
  logic dec_exit;
  logic dec_done;
  logic dec_error;
  logic dec_need_word3;
  logic dec_has_event;
  upper_t dec_upper;
  logic [NODE_W-1:0] dec_next_node;
  logic [63:0] dec_stack_data;
  logic [3:0] dec_leaves;
  logic [5:0] dec_slot;
  logic [NODE_W-1:0] dec_node;
  logic [RAY_ID_W-1:0] dec_ray;
  logic [TREELET_W-1:0] dec_treelet;
  logic [63:0] dec_word2;
  logic [TREELET_W-1:0] dec_exit_treelet;
  logic [NODE_W-1:0] dec_exit_node;

  always_ff @(posedge clk) begin
    dec_final <= finish_exit | finish_done;
    dec_exit <= finish_exit;
    dec_done <= finish_done;
    dec_error <= stk_error;
    dec_need_word3 <= need_word3;
    dec_has_event <= finish_exit | finish_done | (stk_leaves != '0);
    dec_upper <= next_upper;
    dec_next_node <= next_node;
    dec_stack_data <= stk_stack_data;
    dec_leaves <= stk_leaves;
    dec_slot <= stk_slot;
    dec_node <= stk_node;
    dec_ray <= stk_ray;
    dec_treelet <= stk_treelet;
    dec_word2 <= stk_word2;
    dec_exit_treelet <= exit_treelet;
    dec_exit_node <= exit_node;
    dec_valid <= stk_valid;
    if (rst) begin
      dec_valid <= 1'b0;
    end
  end

  // Commit, or replay the step when its write port or the output queue is taken
  // A replayed step has changed nothing, so the ray simply runs the same step again later.
  logic commit;

  assign commit = dec_valid & ~(dec_need_word3 & word3_busy) & ~(dec_has_event & output_full);

  assign retire_valid = dec_valid;
  assign retire_commit = commit;
  assign retire_final = dec_final;
  assign retire_slot = dec_slot;
  assign retire_node = dec_next_node;

  assign word3_write = commit & dec_need_word3;
  assign word3_address = dec_slot;
  assign word3_data = dec_upper;
  assign word4_write = commit & ~dec_final;
  assign word4_address = dec_slot;
  assign word4_data = dec_stack_data;

  assign push = commit & dec_has_event;
  assign push_leaves = dec_leaves;
  assign push_exit = dec_exit;
  assign push_done = dec_done;
  assign push_error = dec_error;
  assign push_ray = dec_ray;
  assign push_treelet = dec_treelet;
  assign push_node = dec_node;
  assign push_state = {dec_upper, dec_word2};
  assign push_exit_treelet = dec_exit_treelet;
  assign push_exit_node = dec_exit_node;

  // Local stack and short-stack rules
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
    if (checks_armed && !rst) begin
      if (cap_valid && !fresh) begin
        assert (cap_word4[63:60] <= STACK_ENTRIES);
      end
      if (cls_valid) begin
        assert (!dropped_same);
        assert (new_depth <= STACK_ENTRIES);
      end
    end
  end

endmodule
