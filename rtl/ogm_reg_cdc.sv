module ogm_reg_cdc (
  input  logic        clk,
  input  logic        reg_rst_n,
  output logic        port_reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    ACKED,
    RELEASE
  } state_t;

  state_t state;
  logic reset_n;
  logic ack_sync;
  logic take;
  logic answer;

  always_ff @(posedge clk) begin
    reset_n <= reg_rst_n;
  end

  assign port_reset_n = reset_n;

  ogm_sync u_ack_sync (
    .clk(clk),
    .d  (access_ack),
    .q  (ack_sync)
  );

  // the raw reset also blocks the port, so that no request is taken and
  // reg_ack falls at the first edge that samples reg_rst_n low.
  assign take = (state == IDLE) & reg_req & ~ack_sync & reg_rst_n;
  assign answer = (state == WAIT_ACK) & ack_sync;

  // handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      access_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= WAIT_ACK;
            access_request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            state <= ACKED;
            reg_ack <= reg_rst_n;
          end
        end
        ACKED: begin
          if (!reg_req) begin
            state <= RELEASE;
            access_request <= 1'b0;
            reg_ack <= 1'b0;
          end else begin
            reg_ack <= reg_rst_n;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request held stable until the core has dropped its acknowledge
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= reg_write;
      access_address <= reg_addr;
      access_wdata <= reg_wdata[15:0];
    end
  end

  // the core holds access_rdata from before its acknowledge rises.
  always_ff @(posedge clk) begin
    if (answer) begin
      reg_rdata <= access_rdata;
    end
  end

endmodule
