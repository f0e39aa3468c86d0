// Hit response intake

module rtu_top_hit
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_early,

  // triangle unit
  input  logic                hit_valid,
  output logic                hit_ready,
  input  logic [HIT_W-1:0]    hit_data,

  // count releases: hit write-backs, and misses in the cycles the write-backs leave free
  input  logic [1:0]          write_back_valid,
  input  logic [7:0]          write_back_address [2],
  output logic [1:0]          release_valid,
  input  logic [1:0]          release_ready,
  output logic [7:0]          release_address [2],

  // hits to the bank stages
  input  logic [1:0]          bank_free,
  output logic [1:0]          bank_load,
  output logic [7:0]          address,
  output logic [31:0]         t,
  output logic [31:0]         prim,
  output logic                response_valid,
  output logic [RAY_ID_W-1:0] response_ray
);

  localparam int ENTRY_W = RAY_ID_W + 1 + 32 + 32;

  logic head_valid;
  logic [ENTRY_W-1:0] head;
  logic [RAY_ID_W-1:0] ray;
  logic hit;
  logic bank;
  logic miss_valid;
  logic pop;

  rtu_top_skid #(.WIDTH(ENTRY_W)) u_input (
    .clk,
    .rst,
    .rst_early,
    .in_valid(hit_valid),
    .in_ready(hit_ready),
    .in_data({hit_data[HIT_PRIM_LSB +: 32], hit_data[HIT_T_LSB +: 32], hit_data[HIT_FLAG_BIT], hit_data[HIT_RAY_LSB +: RAY_ID_W]}),
    .out_valid(head_valid),
    .out_data(head),
    .out_pop(pop)
  );

  assign ray = head[RAY_ID_W-1:0];
  assign hit = head[RAY_ID_W];
  assign t = head[RAY_ID_W+1 +: 32];
  assign prim = head[RAY_ID_W+33 +: 32];
  assign bank = ray[0];
  assign address = ray[RAY_ID_W-1:1];

  // Release a miss at once, unless its bank's count port is busy with a write-back or a counted leaf
  assign miss_valid = head_valid & ~hit & ~write_back_valid[bank] & release_ready[bank];

  for (genvar b = 0; b < 2; b++) begin : g_release
    assign release_valid[b] = write_back_valid[b] | (miss_valid & (bank == 1'(b)));
    assign release_address[b] = write_back_valid[b] ? write_back_address[b] : address;
  end

  // Pass a hit to its bank's read-modify-write stage
  assign bank_load[0] = head_valid & hit & ~bank & bank_free[0];
  assign bank_load[1] = head_valid & hit & bank & bank_free[1];
  assign pop = miss_valid | (|bank_load);
  assign response_valid = pop;
  assign response_ray = ray;

endmodule
