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
  logic load;

  // Take one report a cycle into the output register: invalid launches first, then the lanes round robin
  // The register holds the report until the ray table applies it.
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

  assign load = ~done_valid | done_ready;
  assign invalid_take = invalid_valid & load;

  always_comb begin
    report_take = '0;
    report_take[chosen] = any_report & ~invalid_valid & load;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      done_valid <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      if (any_report & ~invalid_valid & load) begin
        pointer <= chosen;
      end
      if (load) begin
        done_valid <= invalid_valid | any_report;
      end
      axi_error <= ~invalid_valid & any_report & load & report_data[chosen].error;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      done_ray <= invalid_valid ? invalid_ray : report_data[chosen].ray;
      done_error <= invalid_valid | report_data[chosen].error;
    end
    axi_error_treelet <= report_data[chosen].treelet;
  end

endmodule
