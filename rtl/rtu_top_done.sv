// Done report arbiter

module rtu_top_done
  import rtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [LANES-1:0]     report_valid,
  input  done_record_t         report_data [LANES],
  output logic [LANES-1:0]     report_take,
  input  logic                 invalid_valid,
  input  logic [RAY_ID_W-1:0]  invalid_ray,
  output logic                 invalid_take,
  output logic                 done_valid,
  input  logic                 done_ready,
  output logic [RAY_ID_W-1:0]  done_ray,
  output logic                 done_error,
  output logic                 axi_error,
  output logic [TREELET_W-1:0] axi_error_treelet
);

  logic [1:0] pointer;
  logic [1:0] chosen;
  logic any_report;

  // Apply one report a cycle when the ray table takes it: invalid launches first, then the lanes round robin
  always_comb begin
    chosen = pointer;
    any_report = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (report_valid[2'(pointer + 2'(step))]) begin
        chosen = 2'(pointer + 2'(step));
        any_report = 1'b1;
      end
    end
  end

  assign invalid_take = invalid_valid & done_ready;

  always_comb begin
    report_take = '0;
    report_take[chosen] = any_report & ~invalid_valid & done_ready;
  end

  assign done_valid = invalid_valid | any_report;
  assign done_ray = invalid_valid ? invalid_ray : report_data[chosen].ray;
  assign done_error = invalid_valid | report_data[chosen].error;
  assign axi_error = ~invalid_valid & any_report & done_ready & report_data[chosen].error;
  assign axi_error_treelet = report_data[chosen].treelet;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (any_report & ~invalid_valid & done_ready) begin
      pointer <= chosen;
    end
  end

endmodule
