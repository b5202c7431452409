module ogm_query (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             query_valid,
  input  logic [5:0]       query_row,
  input  logic [3:0]       query_word,
  input  logic             query_raw,
  input  logic [2:0]       query_column,
  input  logic [7:0]       threshold,
  input  logic [3:0][63:0] capture,
  output logic [3:0]       read_enable,
  output logic [7:0]       read_address,
  output logic [7:0]       occupied,
  output logic             occupied_valid
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_read_enable
    assign read_enable[bank] = query_valid & ({query_row[0], query_word[0]} == 2'(bank));
  end
  assign read_address = {query_row[5:1], query_word[3:1]};

  // macro access and capture stages
  logic       access_valid;
  logic       capture_valid;
  logic [1:0] access_bank;
  logic [1:0] capture_bank;
  logic       access_raw;
  logic       capture_raw;
  logic [2:0] access_column;
  logic [2:0] capture_column;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid   <= 1'b0;
      capture_valid  <= 1'b0;
      occupied_valid <= 1'b0;
    end else begin
      access_valid   <= query_valid;
      capture_valid  <= access_valid;
      occupied_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank    <= {query_row[0], query_word[0]};
    access_raw     <= query_raw;
    access_column  <= query_column;
    capture_bank   <= access_bank;
    capture_raw    <= access_raw;
    capture_column <= access_column;
  end

  // threshold or raw byte
  logic [63:0] word;
  logic [7:0]  above;

  assign word = capture[capture_bank];

  for (genvar i = 0; i < 8; i++) begin : g_cell
    assign above[i] = signed'(word[8*i +: 8]) > signed'(threshold);
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      occupied <= capture_raw ? word[8*capture_column +: 8] : above;
    end
  end

endmodule
