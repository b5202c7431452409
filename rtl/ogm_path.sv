module ogm_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] request,
  output logic        query_valid,
  output logic        query_end,
  output logic [5:0]  query_row,
  output logic [3:0]  query_word,
  output logic [7:0]  query_mask,
  input  logic        query_accept
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ROWS,
    FINISH
  } state_t;

  state_t state;

  logic signed [3:0] slope;
  logic        [2:0] half_width;
  logic        [2:0] length;
  logic        [2:0] word_index;
  logic signed [8:0] base;
  logic        [5:0] row;
  logic        [5:0] row_last;

  logic signed [7:0] offset [8];
  logic signed [9:0] lowest;
  logic signed [9:0] highest;
  logic              rows_in_grid;
  logic        [5:0] row_first;
  logic        [5:0] row_end;
  logic signed [9:0] row_relative;
  logic signed [9:0] distance [8];
  logic        [7:0] mask;
  logic              output_free;
  logic              last_word;

  // centre of column 8k+i is base + offset[i], with base = y0 + k*slope
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      offset[i] = 8'(slope * $signed(5'(i))) >>> 3;
    end
  end

  // rows of the word
  always_comb begin
    if (slope[3]) begin
      lowest = 10'(base) + 10'(offset[7]) - 10'(half_width);
      highest = 10'(base) + 10'(half_width);
    end else begin
      lowest = 10'(base) - 10'(half_width);
      highest = 10'(base) + 10'(offset[7]) + 10'(half_width);
    end
  end

  assign rows_in_grid = (lowest <= 10'sd63) & (highest >= 10'sd0);
  assign row_first = (lowest < 10'sd0) ? 6'd0 : lowest[5:0];
  assign row_end = (highest > 10'sd63) ? 6'd63 : highest[5:0];

  // column mask of the current row
  assign row_relative = $signed({4'b0000, row}) - 10'(base);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      distance[i] = row_relative - 10'(offset[i]);
      mask[i] = (distance[i] >= -$signed({7'd0, half_width})) & (distance[i] <= $signed({7'd0, half_width}));
    end
  end

  assign output_free = ~query_valid | query_accept;
  assign last_word = (word_index == length);

  // request walk, words outward and rows upward
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      query_valid <= 1'b0;
      query_end <= 1'b0;
    end else begin
      if (query_accept) begin
        query_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (rows_in_grid) begin
            state <= ROWS;
          end else if (last_word) begin
            state <= FINISH;
          end
        end
        ROWS: begin
          if (output_free) begin
            query_valid <= 1'b1;
            query_end <= 1'b0;
            if (row == row_last && last_word) begin
              state <= FINISH;
            end else if (row == row_last) begin
              state <= SETUP;
            end
          end
        end
        FINISH: begin
          if (output_free) begin
            state <= IDLE;
            query_valid <= 1'b1;
            query_end <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      slope <= request[9:6];
      half_width <= request[12:10];
      length <= request[15:13];
      word_index <= '0;
      base <= {3'b000, request[5:0]};
    end

    if (state == SETUP) begin
      row <= row_first;
      row_last <= row_end;
      if (!rows_in_grid && !last_word) begin
        word_index <= word_index + 3'd1;
        base <= base + 9'(slope);
      end
    end

    if (state == ROWS && output_free) begin
      query_row <= row;
      query_word <= {1'b1, word_index};
      query_mask <= mask;
      if (row == row_last) begin
        word_index <= word_index + 3'd1;
        base <= base + 9'(slope);
      end else begin
        row <= row + 6'd1;
      end
    end
  end

endmodule
