module ogm_reduce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        qry_valid,
  input  logic        qry_raw,
  input  logic        issue_end,
  input  logic [2:0]  issue_word,
  input  logic [5:0]  issue_y,
  input  logic [7:0]  issue_mask,
  input  logic [63:0] slice_occ,
  input  logic [7:0]  slice_occ_valid,
  input  logic        path_start,
  output logic        result_credit,
  output logic        raw_valid,
  output logic [63:0] raw_data,
  output logic        result_valid,
  output logic [15:0] result_data,
  input  logic        result_ready
);

  // partition latency from the issue register to its output register
  localparam int SLICE_STAGES = 4;
  localparam int RESULT_DEPTH = 4;
  // the result queue and the port's output register
  localparam logic [2:0] RESULT_CREDITS = 3'd5;

  logic [SLICE_STAGES-1:0] side_query;
  logic [SLICE_STAGES-1:0] side_raw;
  logic [SLICE_STAGES-1:0] side_last;
  logic [7:0] side_mask [SLICE_STAGES];
  logic [2:0] side_word [SLICE_STAGES];
  logic [5:0] side_row [SLICE_STAGES];
  logic current_query;
  logic current_raw;
  logic current_last;
  logic [7:0] current_mask;
  logic [2:0] current_word;
  logic [5:0] current_row;
  logic [63:0] occ;
  logic occ_valid;

  logic [7:0] slice_any;
  logic [7:0] column_hits;
  logic query_found;
  logic [2:0] first_column;
  logic [5:0] query_x;
  logic nearer;

  logic found;
  logic [7:0] slices_hit;
  logic [5:0] nearest_x;
  logic [5:0] nearest_row;
  logic [2:0] lowest_slice;

  logic result_push;
  logic [15:0] result_word;
  logic [15:0] result_store [RESULT_DEPTH];
  logic [1:0] result_write;
  logic [1:0] result_read;
  logic [2:0] result_count;
  logic result_load;
  logic result_taken;
  logic result_returned;
  logic [2:0] credits;

  // query side information, delayed to meet the partitions' answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_query <= '0;
      side_raw <= '0;
      side_last <= '0;
      current_query <= 1'b0;
      current_raw <= 1'b0;
      current_last <= 1'b0;
      occ_valid <= 1'b0;
    end else begin
      side_query <= {side_query[SLICE_STAGES-2:0], qry_valid & ~qry_raw};
      side_raw <= {side_raw[SLICE_STAGES-2:0], qry_valid & qry_raw};
      side_last <= {side_last[SLICE_STAGES-2:0], issue_end};
      current_query <= side_query[SLICE_STAGES-1];
      current_raw <= side_raw[SLICE_STAGES-1];
      current_last <= side_last[SLICE_STAGES-1];
      occ_valid <= &slice_occ_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_mask[0] <= issue_mask;
    side_word[0] <= issue_word;
    side_row[0] <= issue_y;
    for (int i = 1; i < SLICE_STAGES; i++) begin
      side_mask[i] <= side_mask[i-1];
      side_word[i] <= side_word[i-1];
      side_row[i] <= side_row[i-1];
    end
    current_mask <= side_mask[SLICE_STAGES-1];
    current_word <= side_word[SLICE_STAGES-1];
    current_row <= side_row[SLICE_STAGES-1];
    occ <= slice_occ;
  end

  // occupied path cells of one query
  always_comb begin
    column_hits = '0;
    for (int n = 0; n < 8; n++) begin
      slice_any[n] = |(occ[8*n +: 8] & current_mask);
      column_hits = column_hits | (occ[8*n +: 8] & current_mask);
    end
  end

  always_comb begin
    first_column = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (column_hits[i]) begin
        first_column = 3'(i);
      end
    end
  end

  always_comb begin
    lowest_slice = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (slices_hit[n]) begin
        lowest_slice = 3'(n);
      end
    end
  end

  assign query_found = occ_valid & current_query & (column_hits != 8'h00);
  assign query_x = {current_word, first_column};
  // queries come in ascending words and rows, so the first hit in a column wins
  assign nearer = ~found | (query_x < nearest_x);

  // accumulation over one request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      slices_hit <= '0;
    end else if (current_last) begin
      found <= 1'b0;
      slices_hit <= '0;
    end else if (occ_valid && current_query) begin
      found <= found | query_found;
      slices_hit <= slices_hit | slice_any;
    end
  end

  always_ff @(posedge clk) begin
    if (query_found && nearer) begin
      nearest_x <= query_x;
      nearest_row <= current_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_push <= 1'b0;
    end else begin
      result_push <= current_last;
    end
  end

  always_ff @(posedge clk) begin
    if (current_last) begin
      result_word <= found ? {1'b1, lowest_slice, nearest_row, nearest_x} : 16'h0000;
    end
  end

  // debug read
  assign raw_valid = occ_valid & current_raw;
  assign raw_data = occ;

  // result queue at the east port
  assign result_load = (result_count != 3'd0) & (~result_valid | result_ready);
  assign result_taken = result_valid & result_ready;

  always_ff @(posedge clk) begin
    if (result_push) begin
      result_store[result_write] <= result_word;
    end
    if (result_load) begin
      result_data <= result_store[result_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      result_write <= '0;
      result_read <= '0;
      result_count <= '0;
      result_valid <= 1'b0;
      result_returned <= 1'b0;
    end else begin
      if (result_push) begin
        result_write <= result_write + 2'd1;
      end
      if (result_load) begin
        result_read <= result_read + 2'd1;
      end
      if (result_push && !result_load) begin
        result_count <= result_count + 3'd1;
      end else if (result_load && !result_push) begin
        result_count <= result_count - 3'd1;
      end
      if (result_load) begin
        result_valid <= 1'b1;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
      result_returned <= result_taken;
    end
  end

  // result credits, one taken by each path request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= RESULT_CREDITS;
    end else if (path_start && !result_returned) begin
      credits <= credits - 3'd1;
    end else if (result_returned && !path_start) begin
      credits <= credits + 3'd1;
    end
  end

  assign result_credit = (credits != 3'd0);

`ifndef SYNTHESIS
  // checks
  // They start once a reset has been held for eight cycles, because
  // registers start random and the reset pipeline can pulse for a cycle or two
  // before the real reset arrives.
  bit          checking     = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 7) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (occ_valid == (current_query | current_raw));
      assert (!(result_push && !result_load && result_count == 3'(RESULT_DEPTH)));
    end
  end
`endif

endmodule
