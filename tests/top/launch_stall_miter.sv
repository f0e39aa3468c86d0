// Launch stall decision: adder form against flag form

module launch_stall_miter (
  input logic [15:0] seq,
  input logic rel,
  input logic grant,
  input logic [9:0] h0,
  input logic [9:0] h1,
  input logic alloc,
  input logic fin,
  input logic fin_half,
  input logic [9:0] rif,
  output logic ok
);
  logic [15:0] seq_next;
  logic [15:0] up_seq;
  logic [9:0] hn [2];
  logic [9:0] hc [2];
  logic [9:0] rif_next;
  logic old_blocked;
  logic old_full;
  logic step;
  logic lz;
  logic lf;
  logic ulz;
  logic uh;
  logic [1:0] idle;
  logic new_blocked;
  logic new_full;
  assign hc[0] = h0;
  assign hc[1] = h1;
  assign seq_next = seq + 16'(rel);
  assign up_seq = seq_next + 16'(grant);
  for (genvar h = 0; h < 2; h++) begin : g
    assign hn[h] = hc[h] + 10'(alloc & (seq[15] == 1'(h))) - 10'(fin & (fin_half == 1'(h)));
    logic u;
    logic d;
    assign u = alloc & (seq[15] == 1'(h));
    assign d = fin & (fin_half == 1'(h));
    assign idle[h] = ((hc[h] == '0) & (u == d)) | ((hc[h] == 10'd1) & d & ~u);
  end
  assign rif_next = rif + 10'(alloc) - 10'(fin);
  assign old_blocked = (up_seq[14:0] == '0) & (hn[up_seq[15]] != '0);
  assign old_full = rif_next == 10'd512;
  assign step = rel | grant;
  assign lz = seq[14:0] == '0;
  assign lf = &seq[14:0];
  assign ulz = step ? lf : lz;
  assign uh = seq[15] ^ (step & lf);
  assign new_blocked = ulz & ~idle[uh];
  assign new_full = ((rif == 10'd512) & (alloc == fin)) | ((rif == 10'd511) & alloc & ~fin);
  // Compare under the design's invariants: one sequence step a cycle, counts of at most 512, and
  // no decrement of a zero count
  assign ok = (rel & grant) | (rif > 10'd512) | (h0 > 10'd512) | (h1 > 10'd512)
            | (fin & ~alloc & (rif == 0)) | (fin & (fin_half == 1'b0) & (h0 == 0) & ~(alloc & ~seq[15]))
            | (fin & (fin_half == 1'b1) & (h1 == 0) & ~(alloc & seq[15]))
            | ((old_blocked == new_blocked) & (old_full == new_full));
endmodule
