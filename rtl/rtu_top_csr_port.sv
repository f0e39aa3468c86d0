// Register port handshake, csr_clk side

module rtu_top_csr_port (
  input  logic        csr_clk,
  input  logic        rst,
  input  logic        rst_early,

  // register port pins
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // crossing to the clk domain
  output logic        cross_request,
  output logic        cross_write,
  output logic [7:0]  cross_address,
  output logic [31:0] cross_wdata,
  input  logic        cross_acknowledge,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_e;

  port_state_e state;
  logic acknowledge_seen;
  logic answer;

  // Bring the acknowledge over
  // The synchronizer is never reset, so that it shows the clk side's acknowledge as soon as this side
  // leaves reset.
  rtu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(csr_clk),
    .rst(1'b0),
    .data_in(cross_acknowledge),
    .data_out(acknowledge_seen)
  );

  assign answer = (state == PORT_WAIT) & acknowledge_seen;

  // Run the four-phase handshake on both sides of the crossing
  // A new request waits until the clk side has dropped the acknowledge of the previous one, so the
  // held address and data never change while the clk side may sample them. The request falls with
  // the reset synchronizer's output, one cycle before the registered reset, so that with both resets
  // applied together its fall has crossed before the clk side leaves reset.
  always_ff @(posedge csr_clk) begin
    if (rst | rst_early) begin
      state <= PORT_IDLE;
      cross_request <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (csr_req & ~acknowledge_seen) begin
            state <= PORT_WAIT;
            cross_request <= 1'b1;
          end
        end
        PORT_WAIT: begin
          if (answer) begin
            state <= PORT_ACK;
            cross_request <= 1'b0;
          end
        end
        default: begin
          if (~csr_req) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge csr_clk) begin
    if ((state == PORT_IDLE) & csr_req & ~acknowledge_seen) begin
      cross_write <= csr_write;
      cross_address <= csr_addr;
      cross_wdata <= csr_wdata;
    end
    if (answer) begin
      csr_rdata <= cross_rdata;
    end
  end

  // Acknowledge flop, low in every cycle of reset
  always_ff @(posedge csr_clk) begin
    if (rst_early) begin
      csr_ack <= 1'b0;
    end else if (answer) begin
      csr_ack <= 1'b1;
    end else if (~csr_req) begin
      csr_ack <= 1'b0;
    end
  end

endmodule
