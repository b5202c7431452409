module ogm_warp_lane #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic [19:0]  slot_x,
  input  logic [19:0]  slot_centre,
  input  logic [19:0]  offset_x,
  input  logic [19:0]  offset_y,
  input  logic [2:0]   window_row,
  input  logic [127:0] even_rows,
  input  logic [127:0] odd_rows,
  input  logic [7:0]   sat_min,
  input  logic [7:0]   sat_max,
  output logic [7:0]   result
);

  // source position
  // x is kept modulo 16 cells and y modulo 8 rows, which is all the window needs.
  // slot_centre is 2*sy + 7*sin_q of lane 0, so this lane's 2*sy_i is
  // slot_centre + (2*INDEX - 7)*sin_q, and offset_y holds |2*INDEX - 7|*sin_q
  logic [19:0] source_x;
  logic [19:0] twice_source_y;
  logic [7:0]  lane_x;
  logic [6:0]  lane_y;

  assign source_x = slot_x + offset_x;

  if (2 * INDEX < 7) begin : g_before_centre
    assign twice_source_y = slot_centre - offset_y;
  end else begin : g_after_centre
    assign twice_source_y = slot_centre + offset_y;
  end

  always_ff @(posedge clk) begin
    lane_x <= source_x[19:12];
    lane_y <= twice_source_y[19:13];
  end

  // window row and column
  // a lane whose integer row is not r takes the nearer window row alone,
  // so that row becomes the base and the vertical weight is zero
  logic [2:0]  row_offset;
  logic        same_row;
  logic        after_top_row;
  logic [15:0] column;
  logic [3:0]  fraction_x;
  logic [3:0]  fraction_y;
  logic        base_even;

  assign row_offset    = lane_y[6:4] - window_row;
  assign same_row      = row_offset == 3'd0;
  assign after_top_row = ~same_row & ~row_offset[2];

  // the column is held one-hot, because it selects 512 bits
  always_ff @(posedge clk) begin
    column     <= 16'd1 << lane_x[7:4];
    fraction_x <= lane_x[3:0];
    fraction_y <= same_row ? lane_y[3:0] : 4'd0;
    base_even  <= ~window_row[0] ^ after_top_row;
  end

  // byte selection
  // the two words of a row lie in banks of opposite word parity, so bits 3:0
  // of the absolute column index the 16 cells of the row pair directly
  logic [7:0]        even_left;
  logic [7:0]        even_right;
  logic [7:0]        odd_left;
  logic [7:0]        odd_right;
  logic signed [7:0] base_left;
  logic signed [7:0] base_right;
  logic signed [7:0] other_left;
  logic signed [7:0] other_right;

  always_comb begin
    even_left  = 8'd0;
    even_right = 8'd0;
    odd_left   = 8'd0;
    odd_right  = 8'd0;
    for (int j = 0; j < 16; j++) begin
      even_left  |= {8{column[j]}} & even_rows[8*j +: 8];
      even_right |= {8{column[j]}} & even_rows[8*((j+1)%16) +: 8];
      odd_left   |= {8{column[j]}} & odd_rows[8*j +: 8];
      odd_right  |= {8{column[j]}} & odd_rows[8*((j+1)%16) +: 8];
    end
  end

  assign base_left   = base_even ? even_left : odd_left;
  assign base_right  = base_even ? even_right : odd_right;
  assign other_left  = base_even ? odd_left : even_left;
  assign other_right = base_even ? odd_right : even_right;

  // interpolation weights and steps
  // the bilinear sum is expanded around the base row's left cell p,
  //   s = 256*p + fx*(16 - f)*(q - p) + 16*f*(p2 - p) + fx*f*(q2 - p2),
  // with q its right neighbour, p2 and q2 the other row's cells and f the
  // other row's weight; this equals h_top*(16 - fy') + h_bot*fy' exactly
  logic signed [7:0] base_cell;
  logic signed [8:0] step_x;
  logic signed [8:0] step_y;
  logic signed [8:0] step_other;
  logic        [7:0] weight_x;
  logic        [3:0] weight_y;
  logic        [7:0] weight_xy;

  always_ff @(posedge clk) begin
    base_cell  <= base_left;
    step_x     <= 9'(base_right) - 9'(base_left);
    step_y     <= 9'(other_left) - 9'(base_left);
    step_other <= 9'(other_right) - 9'(other_left);
    weight_x   <= 8'(fraction_x) * (8'd16 - 8'(fraction_y));
    weight_y   <= fraction_y;
    weight_xy  <= fraction_x * fraction_y;
  end

  // two partial sums
  // s + 128 lies within 16 signed bits, so the sums are formed modulo 2^16.
  // Their final addition waits for the next stage, which has room for it.
  logic signed [15:0] near_sum;
  logic signed [15:0] cross_sum;

  always_ff @(posedge clk) begin
    near_sum  <= 16'(base_cell) * 16'sd256
               + 16'(step_x) * signed'({1'b0, weight_x})
               + 16'(step_y) * signed'({1'b0, weight_y}) * 16'sd16
               + 16'sd128;
    cross_sum <= 16'(step_other) * signed'({1'b0, weight_xy});
  end

  // rounding and clamping
  logic signed [15:0] sum;
  logic signed [7:0]  value;

  assign sum   = near_sum + cross_sum;
  assign value = sum[15:8];

  always_ff @(posedge clk) begin
    if (value < signed'(sat_min)) begin
      result <= sat_min;
    end else if (value > signed'(sat_max)) begin
      result <= sat_max;
    end else begin
      result <= value;
    end
  end

endmodule
