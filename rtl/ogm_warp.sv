module ogm_warp #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             start,
  input  logic [25:0]      origin_x,
  input  logic [25:0]      origin_y,
  input  logic [17:0]      cos_q,
  input  logic [17:0]      sin_q,
  input  logic [7:0]       sat_min,
  input  logic [7:0]       sat_max,
  input  logic [3:0][63:0] capture,
  output logic             read_slot,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  output logic             write_enable,
  output logic [1:0]       write_bank,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data,
  output logic             last_write
);

  localparam int SLOTS = 8 / LANES;

  logic       warp_clk;
  logic       launch;
  logic       run;
  logic [4:0] write_pending;
  logic       word_end;
  logic       row_end;
  logic       pass_end;
  logic [5:0] row;
  logic [3:0] word;

  // engine clock
  ogm_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | launch | run | (|write_pending) | write_enable),
    .test_enable (scan_en),
    .gated_clk   (warp_clk)
  );

  // word slots
  // the second half of a word with four lanes starts four cells further on
  logic [19:0] half_x;
  logic [19:0] half_centre;

  if (SLOTS == 2) begin : g_half
    logic second_half;

    always_ff @(posedge warp_clk) begin
      if (launch) begin
        second_half <= 1'b0;
      end else if (run) begin
        second_half <= ~second_half;
      end
    end

    assign word_end    = run & second_half;
    assign half_x      = second_half ? 20'(signed'(cos_q)) * 20'd4 : 20'd0;
    assign half_centre = second_half ? 20'(signed'(sin_q)) * 20'd8 : 20'd0;
  end else begin : g_whole
    assign word_end    = run;
    assign half_x      = 20'd0;
    assign half_centre = 20'd0;
  end

  assign row_end  = word_end & (word == 4'd15);
  assign pass_end = row_end & (row == 6'd63);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch <= 1'b0;
      run    <= 1'b0;
    end else begin
      launch <= start;
      run    <= launch | (run & ~pass_end);
    end
  end

`ifndef SYNTHESIS
  // checks
  // they start once reset has acted, because registers start random
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // a pass starts only after the previous one has written its last word
  always @(posedge clk) begin
    if (reset_n && checking) begin
      assert (!(start & (launch | run | (|write_pending) | write_enable)));
    end
  end
`endif

  // source of lane 0 of the current word
  // y is carried as the window centre 2*sy + 7*sin_q, so the window row is a
  // plain bit field. The origin sum gets a cycle of its own before the pass
  // starts, which keeps it out of the accumulator loops.
  logic signed [25:0] position_x;
  logic signed [25:0] row_start_x;
  logic signed [27:0] centre_y;
  logic signed [27:0] row_start_centre;
  logic signed [27:0] centre_origin;

  assign centre_origin = 28'(signed'(origin_y)) * 28'sd2 + 28'(signed'(sin_q)) * 28'sd7;

  always_ff @(posedge warp_clk) begin
    if (start) begin
      row_start_x      <= origin_x;
      row_start_centre <= centre_origin;
    end else if (launch) begin
      row        <= 6'd0;
      word       <= 4'd0;
      position_x <= row_start_x;
      centre_y   <= row_start_centre;
    end else if (row_end) begin
      row              <= row + 6'd1;
      word             <= 4'd0;
      position_x       <= row_start_x - 26'(signed'(sin_q));
      row_start_x      <= row_start_x - 26'(signed'(sin_q));
      centre_y         <= row_start_centre + 28'(signed'(cos_q)) * 28'sd2;
      row_start_centre <= row_start_centre + 28'(signed'(cos_q)) * 28'sd2;
    end else if (word_end) begin
      word       <= word + 4'd1;
      position_x <= position_x + 26'(signed'(cos_q)) * 26'sd8;
      centre_y   <= centre_y + 28'(signed'(sin_q)) * 28'sd16;
    end
  end

  // window addresses
  logic signed [6:0]  window_word;
  logic signed [10:0] window_row;
  logic signed [7:0]  even_word;
  logic signed [7:0]  odd_word;
  logic signed [11:0] even_row;
  logic signed [11:0] odd_row;
  logic               even_word_inside;
  logic               odd_word_inside;
  logic               even_row_inside;
  logic               odd_row_inside;

  assign window_word = position_x[25:19];
  assign window_row  = centre_y[27:17];

  assign even_word = 8'(window_word) + {7'd0, window_word[0]};
  assign odd_word  = 8'(window_word) + {7'd0, ~window_word[0]};
  assign even_row  = 12'(window_row) + {11'd0, window_row[0]};
  assign odd_row   = 12'(window_row) + {11'd0, ~window_row[0]};

  assign even_word_inside = (even_word >= 0) && (even_word <= 15);
  assign odd_word_inside  = (odd_word >= 0) && (odd_word <= 15);
  assign even_row_inside  = (even_row >= 0) && (even_row <= 63);
  assign odd_row_inside   = (odd_row >= 0) && (odd_row <= 63);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot   <= 1'b0;
      read_enable <= 4'b0000;
    end else begin
      read_slot      <= run;
      read_enable[0] <= run & even_row_inside & even_word_inside;
      read_enable[1] <= run & even_row_inside & odd_word_inside;
      read_enable[2] <= run & odd_row_inside & even_word_inside;
      read_enable[3] <= run & odd_row_inside & odd_word_inside;
    end
  end

  logic [19:0] slot_x;
  logic [19:0] slot_centre;
  logic [2:0]  slot_row;
  logic [2:0]  access_row;

  always_ff @(posedge warp_clk) begin
    read_address[0] <= {even_row[5:1], even_word[3:1]};
    read_address[1] <= {even_row[5:1], odd_word[3:1]};
    read_address[2] <= {odd_row[5:1], even_word[3:1]};
    read_address[3] <= {odd_row[5:1], odd_word[3:1]};
    slot_x          <= position_x[19:0] + half_x;
    slot_centre     <= centre_y[19:0] + half_centre;
    slot_row        <= window_row[2:0];
    access_row      <= slot_row;
  end

  // lane offsets
  // the odd multiples of cos_q and sin_q are held in registers, so every lane
  // adds a single operand to the slot position
  logic [19:0]            cos_wide;
  logic [19:0]            sin_wide;
  logic [19:0]            cos_3;
  logic [19:0]            sin_3;
  logic [19:0]            sin_5;
  logic [19:0]            sin_7;
  logic [LANES-1:0][19:0] offset_x;
  logic [3:0][19:0]       offset_y;

  assign cos_wide = 20'(signed'(cos_q));
  assign sin_wide = 20'(signed'(sin_q));

  always_ff @(posedge warp_clk) begin
    cos_3 <= (cos_wide << 1) + cos_wide;
    sin_3 <= (sin_wide << 1) + sin_wide;
    sin_5 <= (sin_wide << 2) + sin_wide;
    sin_7 <= (sin_wide << 3) - sin_wide;
  end

  if (LANES == 8) begin : g_eight_offsets
    logic [19:0] cos_5;
    logic [19:0] cos_7;

    always_ff @(posedge warp_clk) begin
      cos_5 <= (cos_wide << 2) + cos_wide;
      cos_7 <= (cos_wide << 3) - cos_wide;
    end

    assign offset_x = {cos_7, cos_3 << 1, cos_5, cos_wide << 2, cos_3, cos_wide << 1, cos_wide, 20'd0};
  end else begin : g_four_offsets
    assign offset_x = {cos_3, cos_wide << 1, cos_wide, 20'd0};
  end

  // offset_y[m] is (2*m + 1)*sin_q
  assign offset_y = {sin_7, sin_5, sin_3, sin_wide};

  // lanes
  logic [LANES-1:0][7:0] cells;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ogm_warp_lane #(
      .INDEX (i)
    ) u_lane (
      .clk         (warp_clk),
      .slot_x      (slot_x),
      .slot_centre (slot_centre),
      .offset_x    (offset_x[i]),
      .offset_y    (offset_y[(2 * i > 7) ? i - 4 : 3 - i]),
      .window_row  (access_row),
      .even_rows   ({capture[1], capture[0]}),
      .odd_rows    ({capture[3], capture[2]}),
      .sat_min     (sat_min),
      .sat_max     (sat_max),
      .result      (cells[i])
    );
  end

  // destination word
  if (SLOTS == 2) begin : g_assemble
    logic [31:0] first_half;

    always_ff @(posedge warp_clk) begin
      first_half <= cells;
    end
    assign write_data = {cells, first_half};
  end else begin : g_direct
    assign write_data = cells;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 5'b00000;
      write_enable  <= 1'b0;
    end else begin
      write_pending <= {write_pending[3:0], word_end};
      write_enable  <= write_pending[4];
    end
  end

  logic [9:0] destination;

  always_ff @(posedge warp_clk) begin
    if (start) begin
      destination <= 10'd0;
    end else if (write_enable) begin
      destination <= destination + 10'd1;
    end
  end

  assign write_bank    = {destination[4], destination[0]};
  assign write_address = {destination[9:5], destination[3:1]};
  assign last_write    = write_enable & (&destination);

endmodule
