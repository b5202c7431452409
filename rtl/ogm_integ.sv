module ogm_integ (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             update_valid,
  input  logic [6:0]       update_x,
  input  logic [5:0]       update_y,
  input  logic [3:0]       update_delta,
  input  logic [7:0]       sat_min,
  input  logic [7:0]       sat_max,
  input  logic [3:0][63:0] capture,
  output logic [3:0]       read_enable,
  output logic [7:0]       read_address,
  output logic [3:0]       write_enable,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data
);

  // words are indexed {y, w}, with bank {y[0], w[0]} and address {y[5:1], w[3:1]}
  logic [9:0]  input_index;
  logic        access_valid;
  logic [9:0]  access_index;
  logic        capture_valid;
  logic [9:0]  capture_index;
  logic        m_valid;
  logic [9:0]  m_index;
  logic [63:0] m_word;
  logic [63:0] w1_word;
  logic [63:0] w2_word;
  logic        integ_clk;

  assign input_index = {update_y, update_x[6:3]};

  // unit clock
  ogm_clock_gate u_gate (
    .clk         (clk),
    .enable      (update_valid | access_valid | capture_valid | m_valid),
    .test_enable (scan_en),
    .gated_clk   (integ_clk)
  );

  // words in flight
  // the update in the input register is compared with the three before it here,
  // two cycles ahead of the modify, so the loop through M carries no compare
  logic hit_1;
  logic hit_2;
  logic hit_3;
  logic in_flight;

  assign hit_1     = access_valid & (access_index == input_index);
  assign hit_2     = capture_valid & (capture_index == input_index);
  assign hit_3     = m_valid & (m_index == input_index);
  assign in_flight = hit_1 | hit_2 | hit_3;

  // enables are decoded per bank, so an unknown index with no valid gives 0
  for (genvar bank = 0; bank < 4; bank++) begin : g_read_enable
    assign read_enable[bank] = update_valid & ~in_flight & ({update_y[0], update_x[3]} == 2'(bank));
  end
  assign read_address = {update_y[5:1], update_x[6:4]};

  // macro access stage
  logic [2:0] access_cell;
  logic [3:0] access_delta;
  logic       access_from_1;
  logic       access_from_2;
  logic       access_from_3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid  <= 1'b0;
      capture_valid <= 1'b0;
      m_valid       <= 1'b0;
    end else begin
      access_valid  <= update_valid;
      capture_valid <= access_valid;
      m_valid       <= capture_valid;
    end
  end

  always_ff @(posedge integ_clk) begin
    access_index  <= input_index;
    access_cell   <= update_x[2:0];
    access_delta  <= update_delta;
    access_from_1 <= hit_1;
    access_from_2 <= ~hit_1 & hit_2;
    access_from_3 <= ~hit_1 & ~hit_2 & hit_3;
  end

  // capture stage, where the word is modified
  // the clamp bounds are moved to the cell side of the compare a cycle early:
  // cell + delta < sat_min exactly when cell < sat_min - delta.
  // Every select of the loop through M is one-hot and registered.
  logic [7:0]        capture_cell_select;
  logic signed [3:0] capture_delta;
  logic signed [8:0] capture_low;
  logic signed [8:0] capture_high;
  logic [7:0]        capture_min;
  logic [7:0]        capture_max;
  logic              capture_from_1;
  logic              capture_from_2;
  logic              capture_from_3;
  logic [3:0]        capture_from_bank;

  always_ff @(posedge integ_clk) begin
    capture_index       <= access_index;
    capture_cell_select <= 8'd1 << access_cell;
    capture_delta       <= access_delta;
    capture_low         <= 9'(signed'(sat_min)) - 9'(signed'(access_delta));
    capture_high        <= 9'(signed'(sat_max)) - 9'(signed'(access_delta));
    capture_min         <= sat_min;
    capture_max         <= sat_max;
    capture_from_1      <= access_from_1;
    capture_from_2      <= access_from_2;
    capture_from_3      <= access_from_3;
    capture_from_bank   <= {4{~(access_from_1 | access_from_2 | access_from_3)}} & (4'd1 << {access_index[4], access_index[0]});
  end

  // youngest copy of the word: M, then W1, then W2, else the bank
  logic [63:0]       base;
  logic signed [7:0] old_cell;
  logic [7:0]        sum;
  logic [7:0]        new_cell;
  logic [63:0]       modified;

  always_comb begin
    base = ({64{capture_from_1}} & m_word)
         | ({64{capture_from_2}} & w1_word)
         | ({64{capture_from_3}} & w2_word);
    for (int k = 0; k < 4; k++) begin
      base |= {64{capture_from_bank[k]}} & capture[k];
    end
  end

  always_comb begin
    old_cell = 8'd0;
    for (int j = 0; j < 8; j++) begin
      old_cell |= {8{capture_cell_select[j]}} & base[8*j +: 8];
    end
  end

  assign sum = old_cell + 8'(capture_delta);

  always_comb begin
    if (9'(old_cell) < capture_low) begin
      new_cell = capture_min;
    end else if (9'(old_cell) > capture_high) begin
      new_cell = capture_max;
    end else begin
      new_cell = sum;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      modified[8*j +: 8] = capture_cell_select[j] ? new_cell : base[8*j +: 8];
    end
  end

  // M, W1 and W2
  always_ff @(posedge integ_clk) begin
    m_index <= capture_index;
    m_word  <= modified;
    w1_word <= m_word;
    w2_word <= w1_word;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_write_enable
    assign write_enable[bank] = m_valid & ({m_index[4], m_index[0]} == 2'(bank));
  end
  assign write_address = {m_index[9:5], m_index[3:1]};
  assign write_data    = m_word;

endmodule
