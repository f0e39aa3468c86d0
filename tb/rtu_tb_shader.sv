// Bowsaw-RTU testbench shader

`timescale 1ns / 1ps

module rtu_tb_shader
  import rtu_pkg::*;
  import rtu_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                launch_valid,
  input  logic                launch_ready,
  output logic [LAUNCH_W-1:0] launch_data,
  input  logic                finish_valid,
  output logic                finish_ready,
  output int                  presented_index
);

  initial begin
    launch_valid = 1'b0;
    launch_data = '0;
    finish_ready = 1'b0;
    presented_index = -1;
  end

  always @(posedge clk) begin
    bit hold_current;
    bit offer;
    bit active;

    // Advance past the accepted launch
    if (launch_valid && launch_ready) begin
      launch_taken++;
    end
    hold_current = launch_valid && !launch_ready;

    // Hold an offered ray until accepted, then offer the next unless held or gapped
    active = rst_n || launch_in_reset != 0;
    offer = launch_taken < launch_order.size() && shader_in_flight() < in_flight_cap;
    if (hold_current && active) begin
      launch_valid <= 1'b1;
    end else if (active && offer && $urandom_range(99) >= launch_gap_pct) begin
      launch_valid <= 1'b1;
      launch_data <= scene_rays[launch_order[launch_taken]];
      presented_index <= launch_order[launch_taken];
    end else begin
      launch_valid <= 1'b0;
    end

    finish_ready <= finish_hold == 0 && $urandom_range(99) < finish_ready_pct;
  end

endmodule
