module ogm_xform (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               next_pass,
  input  logic        [47:0] odometry,
  output logic               ready,
  output logic         [3:0] passes,
  output logic signed [25:0] warp_origin_x,
  output logic signed [25:0] warp_origin_y,
  output logic signed [17:0] warp_cos,
  output logic signed [17:0] warp_sin
);

  localparam logic [13:0] SINE_FACTOR = 14'd10923;

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    LOAD,
    MULTIPLY,
    RESULT,
    ROTATE,
    SHIFT
  } state_t;

  typedef enum logic [1:0] {
    SQUARE,
    CUBE,
    SINE
  } product_t;

  state_t state;
  product_t product_step;

  logic gated_clk;
  logic gate_enable;

  logic signed [15:0] odometry_dtheta;
  logic        [15:0] theta_magnitude;
  logic         [4:0] theta_rounded;
  logic         [3:0] pass_count;

  logic signed [15:0] dx;
  logic signed [15:0] dy;
  logic               theta_negative;
  logic        [15:0] dividend;
  logic         [2:0] remainder;
  logic         [3:0] partial;
  logic               quotient_bit;
  logic         [3:0] count;

  logic signed [13:0] phi;
  logic        [13:0] multiplicand;
  logic        [27:0] product;
  logic        [14:0] product_sum;
  logic               product_negative;
  logic signed [28:0] product_signed;
  logic signed [12:0] product_scaled;
  logic         [8:0] square;
  logic         [4:0] cube_magnitude;

  // the setup clock runs only while a computation is open, and in reset so
  // that the synchronous reset reaches these registers.
  assign gate_enable = start | next_pass | (state != IDLE) | ~rst_n;

  ogm_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // pass count
  assign odometry_dtheta = odometry[47:32];
  assign theta_magnitude = odometry_dtheta[15] ? 16'(-odometry_dtheta) : 16'(odometry_dtheta);
  assign theta_rounded = 5'(({1'b0, theta_magnitude} + 17'd4095) >> 12);
  assign pass_count = (theta_rounded == 5'd0) ? 4'd1 : theta_rounded[3:0];

  // division step
  assign partial = {remainder, dividend[15]};
  assign quotient_bit = partial >= passes;

  // multiplier step and result
  assign product_sum = {1'b0, product[27:14]} + (product[0] ? {1'b0, multiplicand} : 15'd0);
  assign product_signed = product_negative ? -$signed({1'b0, product}) : $signed({1'b0, product});
  assign product_scaled = 13'(product_signed >>> 16);
  assign square = product[24:16];
  assign cube_magnitude = product_scaled[12] ? 5'(-product_scaled) : 5'(product_scaled);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
          end else if (next_pass) begin
            state <= ROTATE;
          end
        end
        DIVIDE: begin
          if (count == 4'd15) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (count == 4'd13) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (product_step == SINE) begin
            state <= ROTATE;
          end else begin
            state <= MULTIPLY;
          end
        end
        ROTATE: begin
          state <= SHIFT;
        end
        SHIFT: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // step counter
  always_ff @(posedge gated_clk) begin
    if (state == DIVIDE || state == MULTIPLY) begin
      count <= count + 4'd1;
    end else begin
      count <= '0;
    end
  end

  // results
  always_ff @(posedge gated_clk) begin
    if (state == IDLE && start) begin
      passes <= pass_count;
    end

    if (state == RESULT) begin
      if (product_step == SQUARE) begin
        warp_cos <= 18'sd65536 - 18'(square[8:1]);
      end
      if (product_step == SINE) begin
        warp_sin <= 18'(phi) - 18'(product_scaled);
      end
    end

    if (state == ROTATE) begin
      warp_origin_x <= 26'sd4194304 - (26'(warp_cos) <<< 6) + (26'(warp_sin) <<< 5);
      warp_origin_y <= 26'sd2097152 - (26'(warp_sin) <<< 6) - (26'(warp_cos) <<< 5);
    end

    if (state == SHIFT) begin
      warp_origin_x <= warp_origin_x + (26'(dx) <<< 8);
      warp_origin_y <= warp_origin_y + (26'(dy) <<< 8);
    end
  end

  // operands
  // later passes rotate only, so the translation is dropped after the first.
  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      if (start) begin
        dx <= odometry[15:0];
        dy <= odometry[31:16];
        theta_negative <= odometry_dtheta[15];
        dividend <= theta_magnitude;
        remainder <= '0;
      end else if (next_pass) begin
        dx <= '0;
        dy <= '0;
      end
    end

    if (state == DIVIDE) begin
      dividend <= {dividend[14:0], quotient_bit};
      remainder <= quotient_bit ? 3'(partial - passes) : partial[2:0];
    end

    if (state == LOAD) begin
      phi <= theta_negative ? -$signed(dividend[13:0]) : $signed(dividend[13:0]);
      multiplicand <= dividend[13:0];
      product <= {14'd0, dividend[13:0]};
      product_negative <= 1'b0;
      product_step <= SQUARE;
    end

    if (state == MULTIPLY) begin
      product <= {product_sum, product[13:1]};
    end

    if (state == RESULT && product_step == SQUARE) begin
      product <= {19'd0, square};
      product_negative <= phi[13];
      product_step <= CUBE;
    end

    if (state == RESULT && product_step == CUBE) begin
      multiplicand <= SINE_FACTOR;
      product <= {23'd0, cube_magnitude};
      product_negative <= product_scaled[12];
      product_step <= SINE;
    end
  end

  assign ready = (state == IDLE);

endmodule
