module ogm_slice #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [6:0]  upd_x,
  input  logic [5:0]  upd_y,
  input  logic [3:0]  upd_delta,
  input  logic        qry_valid,
  input  logic [5:0]  qry_row,
  input  logic [3:0]  qry_word,
  input  logic        qry_raw,
  input  logic [2:0]  qry_col,
  output logic [7:0]  qry_occ,
  output logic        qry_occ_valid,
  input  logic        warp_start,
  input  logic [25:0] warp_origin_x,
  input  logic [25:0] warp_origin_y,
  input  logic [17:0] warp_cos,
  input  logic [17:0] warp_sin,
  output logic        warp_write,
  output logic        warp_done,
  output logic        clear_done,
  input  logic [7:0]  cfg_threshold,
  input  logic [7:0]  cfg_sat_min,
  input  logic [7:0]  cfg_sat_max,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // pin registers
  logic        reset_n;
  logic        update_valid;
  logic [6:0]  update_x;
  logic [5:0]  update_y;
  logic [3:0]  update_delta;
  logic        query_valid;
  logic [5:0]  query_row;
  logic [3:0]  query_word;
  logic        query_raw;
  logic [2:0]  query_column;
  logic        start_warp;
  logic [25:0] origin_x;
  logic [25:0] origin_y;
  logic [17:0] cos_q;
  logic [17:0] sin_q;
  logic [7:0]  threshold;
  logic [7:0]  sat_min;
  logic [7:0]  sat_max;
  logic        start_bist;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      query_valid  <= 1'b0;
      start_warp   <= 1'b0;
      start_bist   <= 1'b0;
    end else begin
      update_valid <= upd_valid;
      query_valid  <= qry_valid;
      start_warp   <= warp_start;
      start_bist   <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    update_x     <= upd_x;
    update_y     <= upd_y;
    update_delta <= upd_delta;
    query_row    <= qry_row;
    query_word   <= qry_word;
    query_raw    <= qry_raw;
    query_column <= qry_col;
    origin_x     <= warp_origin_x;
    origin_y     <= warp_origin_y;
    cos_q        <= warp_cos;
    sin_q        <= warp_sin;
    threshold    <= cfg_threshold;
    sat_min      <= cfg_sat_min;
    sat_max      <= cfg_sat_max;
  end

`ifndef SYNTHESIS
  // checks
  // They start once a reset has been held for eight cycles, because
  // registers start random and the reset pipeline can pulse for a cycle or two
  // before the real reset arrives.
  bit          checking     = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= reset_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 7) begin
      checking <= 1'b1;
    end
  end

  // the distributor issues one operation a cycle
  always @(posedge clk) begin
    if (reset_n && checking) begin
      assert (!(update_valid & query_valid));
    end
  end
`endif

  // control
  logic active;
  logic clear_start;
  logic clear_end;
  logic warp_last_write;

  ogm_slice_ctrl u_ctrl (
    .clk             (clk),
    .reset_n         (reset_n),
    .warp_last_write (warp_last_write),
    .bist_start      (start_bist),
    .clear_end       (clear_end),
    .active          (active),
    .clear_start     (clear_start),
    .clear_done      (clear_done),
    .warp_done       (warp_done)
  );

  // warp engine
  logic [3:0][63:0] capture;
  logic             warp_slot;
  logic [3:0]       warp_read_enable;
  logic [3:0][7:0]  warp_read_address;
  logic [1:0]       warp_write_bank;
  logic [7:0]       warp_write_address;
  logic [63:0]      warp_write_data;

  ogm_warp #(
    .LANES (LANES)
  ) u_warp (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_n       (reset_n),
    .start         (start_warp),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .cos_q         (cos_q),
    .sin_q         (sin_q),
    .sat_min       (sat_min),
    .sat_max       (sat_max),
    .capture       (capture),
    .read_slot     (warp_slot),
    .read_enable   (warp_read_enable),
    .read_address  (warp_read_address),
    .write_enable  (warp_write),
    .write_bank    (warp_write_bank),
    .write_address (warp_write_address),
    .write_data    (warp_write_data),
    .last_write    (warp_last_write)
  );

  // integration
  logic [3:0]  integ_read_enable;
  logic [7:0]  integ_read_address;
  logic [3:0]  integ_write_enable;
  logic [7:0]  integ_write_address;
  logic [63:0] integ_write_data;

  ogm_integ u_integ (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_n       (reset_n),
    .update_valid  (update_valid),
    .update_x      (update_x),
    .update_y      (update_y),
    .update_delta  (update_delta),
    .sat_min       (sat_min),
    .sat_max       (sat_max),
    .capture       (capture),
    .read_enable   (integ_read_enable),
    .read_address  (integ_read_address),
    .write_enable  (integ_write_enable),
    .write_address (integ_write_address),
    .write_data    (integ_write_data)
  );

  // query
  logic [3:0] query_read_enable;
  logic [7:0] query_read_address;

  ogm_query u_query (
    .clk            (clk),
    .reset_n        (reset_n),
    .query_valid    (query_valid),
    .query_row      (query_row),
    .query_word     (query_word),
    .query_raw      (query_raw),
    .query_column   (query_column),
    .threshold      (threshold),
    .capture        (capture),
    .read_enable    (query_read_enable),
    .read_address   (query_read_address),
    .occupied       (qry_occ),
    .occupied_valid (qry_occ_valid)
  );

  // memory BIST and clear pass
  logic       bist_access;
  logic       bist_write;
  logic       bist_buffer;
  logic [7:0] bist_address;
  logic       bist_data;

  ogm_bist u_bist (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset_n   (reset_n),
    .start     (start_bist),
    .clear     (clear_start),
    .capture   (capture),
    .access    (bist_access),
    .write     (bist_write),
    .buffer    (bist_buffer),
    .address   (bist_address),
    .data      (bist_data),
    .clear_end (clear_end),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // banks
  ogm_banks u_banks (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_n             (reset_n),
    .active              (active),
    .warp_slot           (warp_slot),
    .warp_read_enable    (warp_read_enable),
    .warp_read_address   (warp_read_address),
    .warp_write_enable   (warp_write),
    .warp_write_bank     (warp_write_bank),
    .warp_write_address  (warp_write_address),
    .warp_write_data     (warp_write_data),
    .integ_read_enable   (integ_read_enable),
    .integ_read_address  (integ_read_address),
    .integ_write_enable  (integ_write_enable),
    .integ_write_address (integ_write_address),
    .integ_write_data    (integ_write_data),
    .query_read_enable   (query_read_enable),
    .query_read_address  (query_read_address),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_buffer         (bist_buffer),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .capture             (capture)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
