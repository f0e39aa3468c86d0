// Bowsaw-RTU testbench triangle unit

`timescale 1ns / 1ps

module rtu_tb_triangle
  import rtu_pkg::*;
  import rtu_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              leaf_valid,
  output logic              leaf_ready,
  input  logic [LEAF_W-1:0] leaf_data,
  output logic              hit_valid,
  input  logic              hit_ready,
  output logic [HIT_W-1:0]  hit_data,
  output int                pending
);

  typedef struct {
    longint release_cycle;
    int hold;
    logic [HIT_W-1:0] data;
  } response_t;

  response_t responses [$];

  // In a count round a ray is answered only while it has seven records open or has made its last,
  // and its closest hit comes last of all
  function automatic bit matured(response_t response);
    int id;
    bit last;
    if (hits_held) begin
      return 0;
    end
    id = int'(response.data[HIT_RAY_LSB +: RAY_ID_W]);
    last = id_leaves[id] >= box_total[id_index[id]];
    if (count_hold && id_outstanding[id] < 7 && !last) begin
      return 0;
    end
    if (count_hold && response.data[HIT_T_LSB +: 32] == scene_expected[id_index[id]][63:32] &&
        !(last && id_outstanding[id] == 1)) begin
      return 0;
    end
    return response.release_cycle <= cycle && (response.hold < 0 || hold_release[response.hold]);
  endfunction

  initial begin
    leaf_ready = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
    pending = 0;
  end

  always @(posedge clk) begin
    int id;
    int index;
    int latency;
    int ready_count;
    int pick;
    bit hit;
    logic [31:0] t;
    logic [31:0] prim;
    response_t response;

    if (!rst_n) begin
      // Drop every pending response
      responses.delete();
      leaf_ready <= 1'b0;
      hit_valid <= 1'b0;
      hit_data <= '0;
      pending <= 0;
    end else begin
      // Answer an accepted leaf record from the hit table
      if (leaf_valid && leaf_ready) begin
        id = int'(leaf_data[LEAF_RAY_LSB +: RAY_ID_W]);
        index = id_index[id];
        scene_answer(index, leaf_data[LEAF_REF_LSB +: 15], leaf_data[LEAF_TMIN_LSB +: 32],
                     leaf_data[LEAF_TMAX_LSB +: 32], hit, t, prim);
        latency = $urandom_range(hit_latency_max, hit_latency_min);
        if (id % 2 == 1 && odd_latency_max > 0) begin
          latency = $urandom_range(odd_latency_max, odd_latency_min);
        end
        response.release_cycle = cycle + latency;
        response.hold = -1;
        for (int group = 0; group < 2; group++) begin
          if (hold_serial[group] == id_serial[id] && !hold_taken[group]) begin
            response.hold = group;
            hold_taken[group] = 1;
          end
        end
        response.data = '0;
        response.data[HIT_RAY_LSB +: RAY_ID_W] = id[RAY_ID_W-1:0];
        response.data[HIT_FLAG_BIT] = hit;
        response.data[HIT_T_LSB +: 32] = t;
        response.data[HIT_PRIM_LSB +: 32] = prim;
        responses.push_back(response);
      end
      leaf_ready <= ($urandom_range(99) < leaf_ready_pct);

      // Present a matured response, in random order
      if (hit_valid && hit_ready) begin
        hit_valid <= 1'b0;
      end
      if (!hit_valid || hit_ready) begin
        ready_count = 0;
        foreach (responses[i]) begin
          if (matured(responses[i])) begin
            ready_count++;
          end
        end
        if (ready_count > 0 && $urandom_range(99) >= hit_gap_pct) begin
          pick = hits_in_order ? 0 : $urandom_range(ready_count - 1);
          foreach (responses[i]) begin
            if (matured(responses[i])) begin
              if (pick == 0) begin
                hit_data <= responses[i].data;
                hit_valid <= 1'b1;
                responses.delete(i);
                break;
              end
              pick--;
            end
          end
        end
      end
      pending <= responses.size();
    end
  end

endmodule
