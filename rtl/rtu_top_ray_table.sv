// Per-ray flags and outstanding-leaf counts

module rtu_top_ray_table
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // allocation; freeing an ID also clears its done and error flags
  input  logic                alloc_valid,
  input  logic [RAY_ID_W-1:0] alloc_ray,
  input  logic                free_valid,
  input  logic [RAY_ID_W-1:0] free_ray,
  output logic                free_found,
  output logic [RAY_ID_W-1:0] free_lowest,

  // done reports and the lowest ray ready to finish
  input  logic                done_valid,
  input  logic [RAY_ID_W-1:0] done_ray,
  input  logic                done_error,
  input  logic                finish_hold_off,
  output logic                finish_found,
  output logic [RAY_ID_W-1:0] finish_ray,
  output logic                finish_error,

  // hit-since-dispatch: one write a bank a cycle (set by a hit update, cleared by a dispatch read)
  input  logic [1:0]          hit_since_write,
  input  logic [7:0]          hit_since_address [2],
  input  logic [1:0]          hit_since_value,
  input  logic [7:0]          hit_since_read_address [2],
  output logic [1:0]          hit_since_read,

  // outstanding-leaf counts: one leaf counted and one release a bank a cycle
  input  logic [RAY_ID_W-1:0] count_ray,
  output logic [2:0]          count_read,
  input  logic                count_up,
  input  logic [1:0]          release_valid,
  input  logic [7:0]          release_address [2],
  input  logic                response_valid,
  input  logic [RAY_ID_W-1:0] response_ray
);

  logic [RAYS-1:0] allocated;
  logic [RAYS-1:0] done;
  logic [RAYS-1:0] error;
  logic [RAYS-1:0] hit_since;
  logic [2:0] count [RAYS];
  logic [RAYS-1:0] ready_to_finish;

  logic pending_valid;
  logic [RAY_ID_W-1:0] pending_ray;
  logic [2:0] pending_value;
  logic [2:0] raw_read;
  logic [1:0] release_merged;
  logic [1:0] release_apply;
  logic [2:0] release_read [2];
  logic [2:0] release_value [2];
  logic [2:0] write_value;
  logic ray_released;

  // Predecoded select lines, three ID bits a group
  // Reset drives every clearing group high, so that the per-ray logic needs no reset term of its own.
  function automatic logic [7:0] one_hot(input logic [2:0] value);
    one_hot = 8'd1 << value;
  endfunction

  logic [7:0] alloc_line [3];
  logic [7:0] free_line [3];
  logic [7:0] done_line [3];
  logic [7:0] done_error_line;
  logic [7:0] up_line [3];
  logic [7:0] set_line [2][3];
  logic [7:0] clear_line [2][3];
  logic [7:0] down_line [2][3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      alloc_line[k] = one_hot(alloc_ray[3*k +: 3]);
      free_line[k] = rst ? 8'hFF : one_hot(free_ray[3*k +: 3]);
      done_line[k] = one_hot(done_ray[3*k +: 3]);
      up_line[k] = one_hot(pending_ray[3*k +: 3]);
    end
    alloc_line[0] = alloc_line[0] & {8{alloc_valid & ~rst}};
    free_line[0] = free_line[0] & {8{free_valid | rst}};
    done_line[0] = done_line[0] & {8{done_valid & ~rst}};
    done_error_line = done_line[0] & {8{done_error}};
    up_line[0] = up_line[0] & {8{pending_valid & ~rst}};
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 3; k++) begin
        set_line[b][k] = one_hot(3'(hit_since_address[b] >> (3*k)));
        clear_line[b][k] = rst ? 8'hFF : set_line[b][k];
        down_line[b][k] = rst ? 8'hFF : one_hot(3'(release_address[b] >> (3*k)));
      end
      set_line[b][2][7:4] = '0;
      clear_line[b][2][7:4] = '0;
      down_line[b][2][7:4] = '0;
      set_line[b][0] = set_line[b][0] & {8{hit_since_write[b] & hit_since_value[b] & ~rst}};
      clear_line[b][0] = clear_line[b][0] & {8{(hit_since_write[b] & ~hit_since_value[b]) | rst}};
      down_line[b][0] = down_line[b][0] & {8{release_apply[b] | rst}};
    end
  end

  // Update each ray
  for (genvar i = 0; i < RAYS; i++) begin : g_ray
    localparam int B = i % 2;
    localparam int A = i / 2;
    logic alloc_select;
    logic free_select;
    logic done_select;
    logic done_error_select;
    logic set_select;
    logic clear_select;
    logic up_select;
    logic down_select;

    assign alloc_select = alloc_line[0][i % 8] & alloc_line[1][(i / 8) % 8] & alloc_line[2][i / 64];
    assign free_select = free_line[0][i % 8] & free_line[1][(i / 8) % 8] & free_line[2][i / 64];
    assign done_select = done_line[0][i % 8] & done_line[1][(i / 8) % 8] & done_line[2][i / 64];
    assign done_error_select = done_error_line[i % 8] & done_line[1][(i / 8) % 8] & done_line[2][i / 64];
    assign up_select = up_line[0][i % 8] & up_line[1][(i / 8) % 8] & up_line[2][i / 64];
    assign set_select = set_line[B][0][A % 8] & set_line[B][1][(A / 8) % 8] & set_line[B][2][A / 64];
    assign clear_select = clear_line[B][0][A % 8] & clear_line[B][1][(A / 8) % 8] & clear_line[B][2][A / 64];
    assign down_select = down_line[B][0][A % 8] & down_line[B][1][(A / 8) % 8] & down_line[B][2][A / 64];

    always_ff @(posedge clk) begin
      allocated[i] <= alloc_select | (allocated[i] & ~free_select);
      done[i] <= done_select | (done[i] & ~free_select);
      error[i] <= done_error_select | (error[i] & ~free_select);
      hit_since[i] <= set_select | (hit_since[i] & ~clear_select);
      if (up_select) begin
        count[i] <= write_value;
      end else if (down_select) begin
        count[i] <= release_value[B];
      end
    end

    assign ready_to_finish[i] = done[i] & (count[i] == 3'd0);
  end

  // Read the count of the ray being counted, including an increment still in its register
  assign raw_read = count[count_ray];
  assign count_read = (pending_valid & (pending_ray == count_ray)) ? pending_value : raw_read;
  assign ray_released = release_valid[count_ray[0]] & (release_address[count_ray[0]] == count_ray[RAY_ID_W-1:1]);

  // Write the counted leaf a cycle later, merging a release of the same ray into it
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= count_up;
    end
  end

  always_ff @(posedge clk) begin
    pending_ray <= count_ray;
    pending_value <= count_read - 3'(ray_released) + 3'd1;
  end

  for (genvar b = 0; b < 2; b++) begin : g_release
    assign release_merged[b] = release_valid[b] & pending_valid & (pending_ray[0] == 1'(b))
                             & (pending_ray[RAY_ID_W-1:1] == release_address[b]);
    assign release_apply[b] = release_valid[b] & ~release_merged[b];
    assign release_read[b] = count[{release_address[b], 1'(b)}];
    assign release_value[b] = rst ? 3'd0 : release_read[b] - 3'd1;

    never_below_zero: assert property (@(posedge clk) disable iff (rst)
      !(release_apply[b] & (release_read[b] == 3'd0)));
  end

  assign write_value = pending_value - 3'(|release_merged);

  never_above_seven: assert property (@(posedge clk) disable iff (rst) !(count_up & (count_read == 3'd7)));

  // Read the flag that decides how an exit is written
  for (genvar b = 0; b < 2; b++) begin : g_bank_read
    assign hit_since_read[b] = hit_since[{hit_since_read_address[b], 1'(b)}];
  end

  // Look for the lowest free ID and the lowest ray ready to finish
  rtu_top_lowest #(.INDEX_W(RAY_ID_W)) u_free_lowest (
    .clk,
    .rst,
    .request(~allocated),
    .tag('0),
    .hold_off(1'b0),
    .found(free_found),
    .index(free_lowest),
    .found_tag()
  );

  rtu_top_lowest #(.INDEX_W(RAY_ID_W)) u_finish_lowest (
    .clk,
    .rst,
    .request(ready_to_finish),
    .tag(error),
    .hold_off(finish_hold_off),
    .found(finish_found),
    .index(finish_ray),
    .found_tag(finish_error)
  );

  // Check the free map and the hit responses
  never_both_free_and_allocated: assert property (@(posedge clk) disable iff (rst)
    !((alloc_valid & allocated[alloc_ray]) | (free_valid & ~allocated[free_ray])));
  done_only_when_allocated: assert property (@(posedge clk) disable iff (rst)
    !(done_valid & ~allocated[done_ray]));
  response_matches_leaf: assert property (@(posedge clk) disable iff (rst)
    !(response_valid & (count[response_ray] == 3'd0)));

endmodule
