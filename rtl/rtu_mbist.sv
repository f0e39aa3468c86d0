// March C- memory BIST engine

module rtu_mbist #(
  parameter int DEPTH_BITS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [DEPTH_BITS-1:0] bist_addr,
  output logic                  bist_data,
  output logic                  bist_compare,
  output logic                  bist_expect,
  output logic                  bist_clear
);

  // March elements in order
  typedef enum logic [2:0] {
    UP_W0,
    UP_R0_W1,
    UP_R1_W0,
    DOWN_R0_W1,
    DOWN_R1_W0,
    UP_R0,
    FINISHED
  } element_e;

  element_e element;
  element_e next_element;
  logic paired;
  logic descending;
  logic next_descending;
  logic last_address;
  logic element_done;
  logic final_compare;

  // Decode the running element
  assign paired = (element != UP_W0) & (element != UP_R0);
  assign descending = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
  assign next_element = element_e'(element + 3'd1);
  assign next_descending = (next_element == DOWN_R0_W1) | (next_element == DOWN_R1_W0);
  assign last_address = descending ? (bist_addr == '0) : (bist_addr == '1);
  assign element_done = last_address & (bist_we | ~paired);

  // Sequence the run
  // Every operation takes one cycle. A read issued in cycle N is compared in cycle N+1, when bist_compare
  // and bist_expect are asserted, and the collars' bist_fail bits settle at the edge that ends cycle N+1.
  // done rises with the last of them, 10 x 2^DEPTH_BITS + 2 cycles after the start pulse.
  // bist_clear is held through reset, so the fail bits read zero after a reset of two cycles or more.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      bist_ce <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b1;
      final_compare <= 1'b0;
    end else begin
      bist_compare <= bist_ce & ~bist_we;
      bist_clear <= start;
      final_compare <= ~start & bist_ce & (element == UP_R0) & last_address;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        bist_ce <= 1'b1;
      end else begin
        if (final_compare) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        if (bist_ce & (element == UP_R0) & last_address) begin
          bist_ce <= 1'b0;
        end
      end
    end
  end

  // Step the address, operation and data
  // bist_data carries the value to be read back during a read, so bist_expect is a delayed copy of it.
  always_ff @(posedge clk) begin
    bist_expect <= bist_data;
    if (start) begin
      element <= UP_W0;
      bist_addr <= '0;
      bist_we <= 1'b1;
      bist_data <= 1'b0;
    end else if (bist_ce & element_done) begin
      element <= next_element;
      bist_addr <= next_descending ? '1 : '0;
      bist_we <= 1'b0;
      bist_data <= ~next_element[0];
    end else if (bist_ce) begin
      if (bist_we | ~paired) begin
        bist_addr <= descending ? bist_addr - 1'b1 : bist_addr + 1'b1;
      end
      if (paired) begin
        bist_we <= ~bist_we;
        bist_data <= ~bist_data;
      end
    end
  end

endmodule
