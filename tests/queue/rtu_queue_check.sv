// Queue partition invariant checker

module rtu_queue_check
  import rtu_pkg::*;
#(
  parameter int STREAM_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     local_reset,
  input  logic                     mbist_en,
  input  logic                     table_write_enable,
  input  logic [TREELET_W-1:0]     table_write_addr,
  input  logic [63:0]              table_write_data,
  input  logic [63:0]              table_write_mask,
  input  logic [1:0]               link_ce,
  input  logic [1:0]               link_we,
  input  logic [RAY_ID_W-2:0]      link_addr [2],
  input  logic [31:0]              link_wdata [2],
  input  logic [9:0]               count [TREELETS],
  input  logic [TREELETS-1:0]      busy,
  input  logic                     increment_valid,
  input  logic [TREELET_W-1:0]     increment_treelet,
  input  logic                     increment_empty,
  input  logic [RAY_ID_W-1:0]      append_ray,
  input  logic [NODE_W-1:0]        append_node,
  input  logic                     read_valid,
  input  logic [1:0]               read_op,
  input  logic [TREELET_W-1:0]     read_treelet,
  input  logic                     write_head,
  input  logic                     write_tail,
  input  logic [TREELET_W-1:0]     write_treelet,
  input  logic                     pop_issue,
  input  logic                     pop_conflict,
  input  logic [RAY_ID_W-1:0]      pop_ray,
  input  logic [NODE_W-1:0]        pop_node,
  input  logic [TREELET_W-1:0]     pop_treelet,
  input  logic                     pop_active,
  input  logic                     pop_writing_head,
  input  logic                     pop_partial,
  input  logic [SLOT_COUNT_W-1:0]  pop_remaining,
  input  logic [TREELET_W-1:0]     queued_treelet [STREAM_DEPTH],
  input  logic [SLOT_COUNT_W-1:0]  queued_count [STREAM_DEPTH],
  input  logic                     queued_partial [STREAM_DEPTH],
  input  logic [RAY_ID_W-1:0]      queued_ray [STREAM_DEPTH],
  input  logic [NODE_W-1:0]        queued_node [STREAM_DEPTH],
  input  logic [$clog2(STREAM_DEPTH)-1:0] queued_read_pointer,
  input  logic [$clog2(STREAM_DEPTH):0]   stream_count,
  input  logic                     grant_fire,
  input  logic                     grant_increment_now,
  input  logic                     grant_decide_valid,
  input  logic                     grant_decide_busy,
  input  logic [TREELET_W-1:0]     grant_treelet,
  input  logic [SLOT_COUNT_W-1:0]  grant_granted,
  input  logic [SLOT_COUNT_W-1:0]  grant_limit,
  input  logic                     grant_waiting,
  input  logic [TREELET_W-1:0]     wait_treelet,
  input  logic [SLOT_COUNT_W-1:0]  wait_count,
  input  logic                     wait_partial
);

  localparam int OP_HEAD_WRITE = 2;
  localparam int NONE = 0;
  localparam int DRAIN = 1;
  localparam int PARTIAL = 2;

  bit queued [RAYS];
  int ray_treelet [RAYS];
  int ray_node [RAYS];
  bit link_fresh [RAYS];
  int shadow_next [RAYS];
  int shadow_next_node [RAYS];
  int shadow_head [TREELETS];
  int shadow_payload [TREELETS];
  int shadow_tail [TREELETS];
  int per_treelet [TREELETS];
  int grant_cycle [TREELETS];
  int increment_cycle [TREELETS];
  int cycle;
  bit in_reset;

  // collision coverage
  int cover_drain_offset [32];
  int cover_partial_append;
  int cover_grant_same_cycle;
  int cover_grant_previous_cycle;
  int cover_forward_write;
  int cover_forward_done;
  int cover_bank_conflict;
  int cover_stale_pick;
  int cover_partial_streams;
  int cover_drain_streams;
  int checks_walked;

  bit visited [RAYS];
  int visited_total;
  bit skipped;
  int stream_kind [TREELETS];
  int stream_start_ray [TREELETS];
  int stream_start_node [TREELETS];
  int stream_length [TREELETS];
  bit stream_known [TREELETS];

  assign in_reset = rst | local_reset;

  function automatic int committed(input int treelet);
    return int'(count[treelet]) - ((write_tail && (int'(write_treelet) == treelet)) ? 1 : 0);
  endfunction

  // Walk a list from (ray, node) and return its last ray, or -1 on a fault
  function automatic int walk(input int treelet, input int ray, input int node, input int length, input string what);
    int current;
    int current_node;
    current = ray;
    current_node = node;
    for (int step = 0; step < length; step++) begin
      if (step > 0) begin
        current_node = shadow_next_node[current];
        current = shadow_next[current];
      end
      if (current < 0 || current >= RAYS) begin
        $error("check: %s of treelet %0d reaches an unwritten link at step %0d", what, treelet, step);
        return -1;
      end
      if (!queued[current] || ray_treelet[current] != treelet) begin
        $error("check: %s of treelet %0d step %0d reaches ray %0d, which is not queued on it", what, treelet, step, current);
        return -1;
      end
      if (ray_node[current] != current_node) begin
        $error("check: %s of treelet %0d carries node %0d for ray %0d, appended with node %0d", what, treelet, current_node, current, ray_node[current]);
        return -1;
      end
      if (visited[current]) begin
        $error("check: ray %0d is reachable twice (treelet %0d, %s)", current, treelet, what);
        return -1;
      end
      visited[current] = 1'b1;
      visited_total++;
    end
    return current;
  endfunction

  // Track appends, pops and the memory writes
  always @(posedge clk) begin
    cycle++;
    if (in_reset) begin
      for (int ray = 0; ray < RAYS; ray++) begin
        queued[ray] = 1'b0;
        link_fresh[ray] = 1'b0;
        shadow_next[ray] = -1;
      end
      for (int treelet = 0; treelet < TREELETS; treelet++) begin
        per_treelet[treelet] = 0;
      end
    end else begin
      if (pop_issue) begin
        assert (queued[pop_ray])
          else $error("check: ray %0d popped while not queued (popped twice or corrupt link)", pop_ray);
        assert (ray_treelet[pop_ray] == int'(pop_treelet))
          else $error("check: ray %0d popped from treelet %0d but queued on %0d", pop_ray, pop_treelet, ray_treelet[pop_ray]);
        assert (ray_node[pop_ray] == int'(pop_node))
          else $error("check: ray %0d popped with node %0d, appended with %0d", pop_ray, pop_node, ray_node[pop_ray]);
        queued[pop_ray] = 1'b0;
        per_treelet[pop_treelet]--;
      end
      // Check that every link the pop reads landed before, so that no forwarding is needed
      for (int bank = 0; bank < 2; bank++) begin
        if (link_ce[bank] && !link_we[bank] && !mbist_en) begin
          assert (link_fresh[{link_addr[bank], bank[0]}])
            else $error("check: pop reads the link of ray %0d before its write landed", {link_addr[bank], bank[0]});
        end
      end
      if (increment_valid) begin
        assert (!queued[append_ray])
          else $error("check: ray %0d appended to treelet %0d while already queued on %0d", append_ray, increment_treelet, ray_treelet[append_ray]);
        queued[append_ray] = 1'b1;
        ray_treelet[append_ray] = increment_treelet;
        ray_node[append_ray] = append_node;
        link_fresh[append_ray] = 1'b0;
        per_treelet[increment_treelet]++;
        increment_cycle[increment_treelet] = cycle;
        if (busy[increment_treelet]) begin
          if (increment_empty) begin
            cover_drain_offset[(cycle - grant_cycle[increment_treelet]) > 31 ? 31 : cycle - grant_cycle[increment_treelet]]++;
          end else begin
            cover_partial_append++;
          end
        end
      end
      if (!mbist_en) begin
        if (table_write_enable) begin
          if (table_write_mask[0]) begin
            shadow_head[table_write_addr] = table_write_data[RAY_ID_W-1:0];
            shadow_payload[table_write_addr] = table_write_data[RAY_ID_W +: NODE_W];
          end
          if (table_write_mask[RAY_ID_W + NODE_W]) begin
            shadow_tail[table_write_addr] = table_write_data[RAY_ID_W + NODE_W +: RAY_ID_W];
          end
        end
        for (int bank = 0; bank < 2; bank++) begin
          if (link_ce[bank] && link_we[bank]) begin
            shadow_next[{link_addr[bank], bank[0]}] = link_wdata[bank][RAY_ID_W-1:0];
            shadow_next_node[{link_addr[bank], bank[0]}] = link_wdata[bank][RAY_ID_W +: NODE_W];
            link_fresh[{link_addr[bank], bank[0]}] = 1'b1;
          end
        end
      end
      if (grant_fire) begin
        grant_cycle[grant_treelet] = cycle;
        assert (!busy[grant_treelet])
          else $error("check: treelet %0d granted while its stream runs", grant_treelet);
        assert (grant_granted != '0 && grant_granted <= grant_limit && grant_limit <= SLOT_COUNT_W'(SLOTS))
          else $error("check: grant of %0d rays against a limit of %0d", grant_granted, grant_limit);
        cover_grant_same_cycle += grant_increment_now ? 1 : 0;
        cover_grant_previous_cycle += (!grant_increment_now && cycle - increment_cycle[grant_treelet] <= 2) ? 1 : 0;
      end
      cover_bank_conflict += pop_conflict && pop_active && !pop_writing_head ? 1 : 0;
      cover_stale_pick += grant_decide_valid && grant_decide_busy ? 1 : 0;
      cover_forward_write += read_valid && (write_head || write_tail) && write_treelet == read_treelet ? 1 : 0;
    end
  end

  // Check counts and lists between edges
  always @(negedge clk) begin
    if (!in_reset) begin
      for (int ray = 0; ray < RAYS; ray++) begin
        visited[ray] = 1'b0;
      end
      visited_total = 0;
      skipped = 1'b0;

      // find the stream of every treelet
      for (int treelet = 0; treelet < TREELETS; treelet++) begin
        stream_kind[treelet] = NONE;
        stream_known[treelet] = 1'b0;
        stream_length[treelet] = 0;
      end
      if (pop_active) begin
        stream_kind[pop_treelet] = pop_partial ? PARTIAL : DRAIN;
        stream_known[pop_treelet] = 1'b1;
        stream_start_ray[pop_treelet] = pop_ray;
        stream_start_node[pop_treelet] = pop_node;
        stream_length[pop_treelet] = pop_writing_head ? 0 : int'(pop_remaining);
      end
      for (int index = 0; index < int'(stream_count); index++) begin
        int slot;
        slot = (int'(queued_read_pointer) + index) % STREAM_DEPTH;
        assert (stream_kind[queued_treelet[slot]] == NONE)
          else $error("check: treelet %0d has two streams", queued_treelet[slot]);
        stream_kind[queued_treelet[slot]] = queued_partial[slot] ? PARTIAL : DRAIN;
        stream_known[queued_treelet[slot]] = 1'b1;
        stream_start_ray[queued_treelet[slot]] = queued_ray[slot];
        stream_start_node[queued_treelet[slot]] = queued_node[slot];
        stream_length[queued_treelet[slot]] = queued_count[slot];
      end
      if (grant_waiting) begin
        assert (stream_kind[wait_treelet] == NONE)
          else $error("check: treelet %0d has two streams", wait_treelet);
        stream_kind[wait_treelet] = wait_partial ? PARTIAL : DRAIN;
        stream_length[wait_treelet] = wait_count;
      end

      for (int treelet = 0; treelet < TREELETS; treelet++) begin
        int expected;
        int last;
        bit head_write_pending;

        // count plus granted entries equals the rays queued here
        expected = int'(count[treelet]) + stream_length[treelet];
        assert (per_treelet[treelet] == expected)
          else $error("check: treelet %0d holds %0d rays, count %0d plus %0d granted", treelet, per_treelet[treelet], count[treelet], stream_length[treelet]);
        assert ((stream_kind[treelet] != NONE) == busy[treelet])
          else $error("check: treelet %0d mask %0d disagrees with its stream", treelet, busy[treelet]);

        head_write_pending = (read_valid && read_op == 2'(OP_HEAD_WRITE) && read_treelet == TREELET_W'(treelet))
          || (write_head && !write_tail && write_treelet == TREELET_W'(treelet));

        // walk the granted entries, and past them to the tail after a partial grant
        if (stream_kind[treelet] != NONE && !stream_known[treelet]) begin
          skipped = 1'b1;
        end else if (stream_kind[treelet] == PARTIAL) begin
          last = walk(treelet, stream_start_ray[treelet], stream_start_node[treelet], stream_length[treelet] + committed(treelet), "partial stream");
          if (last >= 0 && committed(treelet) > 0) begin
            assert (last == shadow_tail[treelet])
              else $error("check: partial stream of treelet %0d ends at ray %0d, tail is %0d", treelet, last, shadow_tail[treelet]);
          end
          checks_walked++;
        end else if (stream_kind[treelet] == DRAIN) begin
          void'(walk(treelet, stream_start_ray[treelet], stream_start_node[treelet], stream_length[treelet], "draining stream"));
          checks_walked++;
        end

        // walk the ungranted list from its head
        if (stream_kind[treelet] != PARTIAL && committed(treelet) > 0) begin
          if (head_write_pending) begin
            skipped = 1'b1;
          end else begin
            last = walk(treelet, shadow_head[treelet], shadow_payload[treelet], committed(treelet), "list");
            if (last >= 0) begin
              assert (last == shadow_tail[treelet])
                else $error("check: list of treelet %0d ends at ray %0d, tail is %0d", treelet, last, shadow_tail[treelet]);
            end
            checks_walked++;
          end
        end
      end

      // every queued ray was reached, apart from appends still in flight
      if (!skipped) begin
        int in_flight;
        int total;
        in_flight = write_tail ? 1 : 0;
        total = 0;
        for (int ray = 0; ray < RAYS; ray++) begin
          total += queued[ray] ? 1 : 0;
        end
        assert (visited_total + in_flight == total)
          else $error("check: %0d rays queued, %0d reachable, %0d in flight", total, visited_total, in_flight);
      end
    end
  end

  // Report coverage of the collision cases
  final begin
    $display("check: walks %0d", checks_walked);
    $display("check: appends during a draining stream, by cycles after the grant:");
    for (int offset = 0; offset < 32; offset++) begin
      if (cover_drain_offset[offset] != 0) begin
        $display("check:   +%0d: %0d", offset, cover_drain_offset[offset]);
      end
    end
    $display("check: appends during a partial stream %0d", cover_partial_append);
    $display("check: grants that include an append of the decision cycle %0d, of the two cycles before %0d", cover_grant_same_cycle, cover_grant_previous_cycle);
    $display("check: table reads forwarded from the write stage %0d", cover_forward_write);
    $display("check: pop cycles yielding a link bank to an append %0d", cover_bank_conflict);
    $display("check: grants refused on a stale pick %0d", cover_stale_pick);
  end

endmodule
