module ogm_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_reset_n,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  input  logic        grid_ready,
  input  logic        warp_active,
  input  logic        warp_write,
  input  logic        frame_end,
  input  logic        bist_end,
  input  logic [7:0]  bist_done,
  input  logic [7:0]  bist_fail,
  input  logic        raw_valid,
  input  logic [63:0] raw_data,
  output logic        bist_request,
  output logic        debug_request,
  output logic [6:0]  debug_x,
  output logic [5:0]  debug_y,
  output logic [7:0]  cfg_threshold,
  output logic [7:0]  cfg_sat_min,
  output logic [7:0]  cfg_sat_max
);

  localparam logic [31:0] IDENTITY = 32'h4F47_4D31;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_SATURATION = 8'h04;
  localparam logic [7:0] ADDR_FRAMES = 8'h05;
  localparam logic [7:0] ADDR_CYCLE = 8'h06;
  localparam logic [7:0] ADDR_WARP_FIRST = 8'h07;
  localparam logic [7:0] ADDR_WARP_LAST = 8'h08;
  localparam logic [7:0] ADDR_DEBUG_ADDR = 8'h09;
  localparam logic [7:0] ADDR_DEBUG_DATA0 = 8'h0A;
  localparam logic [7:0] ADDR_DEBUG_DATA1 = 8'h0B;

  logic request_sync;
  logic perform;
  logic write_strobe;
  logic bist_busy;
  logic bist_finished;
  logic debug_done;
  logic [7:0] fail_status;
  logic [31:0] frames;
  logic [31:0] cycle;
  logic [31:0] warp_first;
  logic [31:0] warp_last;
  logic [31:0] frame_first;
  logic [31:0] frame_last;
  logic frame_first_taken;
  logic [63:0] debug_data;
  logic [31:0] status;
  logic [31:0] read_value;

  ogm_sync u_request_sync (
    .clk(clk),
    .d  (access_request),
    .q  (request_sync)
  );

  // the reg_clk side holds the access fields from before its request rises
  // until this acknowledge has fallen.
  // the acknowledge follows reg_rst_n, not rst_n, so that a core reset neither
  // drops an access already acknowledged nor lets it be performed twice;
  // a request waits while the core is in reset.
  assign perform = request_sync & ~access_ack & rst_n;
  assign write_strobe = perform & access_write;

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      access_ack <= 1'b0;
    end else if (perform) begin
      access_ack <= 1'b1;
    end else if (!request_sync) begin
      access_ack <= 1'b0;
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_threshold <= 8'h00;
      cfg_sat_min <= 8'h80;
      cfg_sat_max <= 8'h7F;
      debug_x <= '0;
      debug_y <= '0;
    end else if (write_strobe) begin
      if (access_address == ADDR_THRESHOLD) begin
        cfg_threshold <= access_wdata[7:0];
      end
      if (access_address == ADDR_SATURATION) begin
        cfg_sat_min <= access_wdata[7:0];
        cfg_sat_max <= access_wdata[15:8];
      end
      if (access_address == ADDR_DEBUG_ADDR) begin
        debug_x <= access_wdata[6:0];
        debug_y <= access_wdata[13:8];
      end
    end
  end

  // bist request and status
  // a request while one is pending or running is merged into it.
  assign bist_request = write_strobe & (access_address == ADDR_CTRL) & access_wdata[0] & ~bist_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_finished <= 1'b0;
    end else if (bist_request) begin
      bist_busy <= 1'b1;
      bist_finished <= 1'b0;
    end else if (bist_end) begin
      bist_busy <= 1'b0;
      bist_finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_status <= '0;
    end else begin
      fail_status <= bist_done & bist_fail;
    end
  end

  // debug read
  assign debug_request = write_strobe & (access_address == ADDR_DEBUG_ADDR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_done <= 1'b0;
      debug_data <= '0;
    end else if (debug_request) begin
      debug_done <= 1'b0;
    end else if (raw_valid) begin
      debug_done <= 1'b1;
      debug_data <= raw_data;
    end
  end

  // cycle counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  // warp stamps, published at the end of the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_first_taken <= 1'b0;
    end else if (frame_end) begin
      frame_first_taken <= 1'b0;
    end else if (warp_write) begin
      frame_first_taken <= 1'b1;
    end
  end

  // warp_write is registered once at the top, so in its cycle the counter
  // already holds the value of the write edge.
  always_ff @(posedge clk) begin
    if (warp_write) begin
      frame_last <= cycle;
      if (!frame_first_taken) begin
        frame_first <= cycle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
      warp_first <= '0;
      warp_last <= '0;
    end else if (frame_end) begin
      frames <= frames + 32'd1;
      warp_first <= frame_first;
      warp_last <= frame_last;
    end
  end

  // read data
  assign status = {16'h0000, fail_status, 3'b000, debug_done, bist_finished, bist_busy, warp_active, grid_ready};

  always_comb begin
    case (access_address)
      ADDR_ID: read_value = IDENTITY;
      ADDR_STATUS: read_value = status;
      ADDR_THRESHOLD: read_value = {24'h000000, cfg_threshold};
      ADDR_SATURATION: read_value = {16'h0000, cfg_sat_max, cfg_sat_min};
      ADDR_FRAMES: read_value = frames;
      ADDR_CYCLE: read_value = cycle;
      ADDR_WARP_FIRST: read_value = warp_first;
      ADDR_WARP_LAST: read_value = warp_last;
      ADDR_DEBUG_ADDR: read_value = {18'h00000, debug_y, 1'b0, debug_x};
      ADDR_DEBUG_DATA0: read_value = debug_data[31:0];
      ADDR_DEBUG_DATA1: read_value = debug_data[63:32];
      default: read_value = 32'h0000_0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform && !access_write) begin
      access_rdata <= read_value;
    end
  end

endmodule
