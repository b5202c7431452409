module ogm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        stereo_valid,
  output logic        stereo_ready,
  input  logic [44:0] stereo_data,
  input  logic        odom_valid,
  output logic        odom_ready,
  input  logic [47:0] odom_data,
  input  logic        path_valid,
  output logic        path_ready,
  input  logic [15:0] path_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [15:0] result_data,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_atspeed,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int EVIDENCE_DEPTH = 16;
  localparam int PATH_DEPTH = 4;
  localparam int ODOM_DEPTH = 2;

  logic core_clk;
  logic register_clk;
  logic core_reset_n;
  logic slice_reset_n;
  logic handshake_reset_n;
  logic port_reset_n;

  logic accept_enable;
  logic stereo_take;
  logic stereo_event;
  logic [44:0] stereo_beat;
  logic [4:0] stereo_credits;
  logic [4:0] stereo_after_free;
  logic stereo_free;
  logic odom_take;
  logic odom_event;
  logic [47:0] odom_word;
  logic [1:0] odom_credits;
  logic [1:0] odom_after_free;
  logic odom_free;
  logic path_take;
  logic path_event;
  logic [15:0] path_word;
  logic [2:0] path_credits;
  logic [2:0] path_after_free;
  logic path_free;

  logic xform_start;
  logic xform_next;
  logic [47:0] xform_odometry;
  logic xform_ready;
  logic [3:0] xform_passes;
  logic path_start;
  logic [15:0] path_request;
  logic result_credit;
  logic query_valid;
  logic query_end;
  logic [5:0] query_row;
  logic [3:0] query_word;
  logic [7:0] query_mask;
  logic query_accept;

  logic upd_valid;
  logic qry_valid;
  logic qry_raw;
  logic [6:0] issue_x;
  logic [5:0] issue_y;
  logic [31:0] upd_delta;
  logic [7:0] issue_mask;
  logic issue_end;
  logic warp_start;
  logic [25:0] warp_origin_x;
  logic [25:0] warp_origin_y;
  logic [17:0] warp_cos;
  logic [17:0] warp_sin;
  logic bist_start;
  logic [7:0] cfg_threshold;
  logic [7:0] cfg_sat_min;
  logic [7:0] cfg_sat_max;

  logic [63:0] slice_occ;
  logic [7:0] slice_occ_valid;
  logic [7:0] slice_warp_write;
  logic [7:0] slice_warp_done;
  logic [7:0] slice_clear_done;
  logic [7:0] slice_bist_done;
  logic [7:0] slice_bist_fail;
  logic [1:0] slice_scan_out [8];

  logic grid_ready;
  logic warp_active;
  logic warp_write;
  logic frame_end;
  logic bist_end;
  logic bist_request;
  logic debug_request;
  logic [6:0] debug_x;
  logic [5:0] debug_y;
  logic raw_valid;
  logic [63:0] raw_data;
  logic access_request;
  logic access_write;
  logic [7:0] access_address;
  logic [15:0] access_wdata;
  logic access_ack;
  logic [31:0] access_rdata;

  // clocks and test access
  ogm_test u_test (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_atspeed(test_atspeed),
    .core_clk    (core_clk),
    .register_clk(register_clk)
  );

  // chains are stitched at scan insertion
  assign scan_out = 16'h0000;

  // core reset, one more stage toward the partitions
  always_ff @(posedge core_clk) begin
    core_reset_n <= rst_n;
    slice_reset_n <= core_reset_n;
  end

  // register handshake reset, core side
  ogm_sync u_handshake_reset_sync (
    .clk(core_clk),
    .d  (port_reset_n),
    .q  (handshake_reset_n)
  );

  // port registers take the raw reset, so that every ready falls and no
  // transfer is kept from the first edge that samples rst_n low.

  // evidence port
  assign stereo_take = stereo_valid & stereo_ready;
  assign stereo_after_free = stereo_credits + {4'd0, stereo_free};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stereo_event <= 1'b0;
      stereo_credits <= 5'(EVIDENCE_DEPTH);
      stereo_ready <= 1'b0;
    end else begin
      stereo_event <= stereo_take;
      stereo_credits <= stereo_after_free - {4'd0, stereo_take};
      stereo_ready <= accept_enable & (stereo_take ? (stereo_after_free > 5'd1) : (stereo_after_free != 5'd0));
    end
  end

  always_ff @(posedge core_clk) begin
    stereo_beat <= stereo_data;
  end

  // odometry port
  assign odom_take = odom_valid & odom_ready;
  assign odom_after_free = odom_credits + {1'b0, odom_free};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      odom_event <= 1'b0;
      odom_credits <= 2'(ODOM_DEPTH);
      odom_ready <= 1'b0;
    end else begin
      odom_event <= odom_take;
      odom_credits <= odom_after_free - {1'b0, odom_take};
      odom_ready <= accept_enable & (odom_take ? (odom_after_free > 2'd1) : (odom_after_free != 2'd0));
    end
  end

  always_ff @(posedge core_clk) begin
    odom_word <= odom_data;
  end

  // path request port
  assign path_take = path_valid & path_ready;
  assign path_after_free = path_credits + {2'd0, path_free};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      path_event <= 1'b0;
      path_credits <= 3'(PATH_DEPTH);
      path_ready <= 1'b0;
    end else begin
      path_event <= path_take;
      path_credits <= path_after_free - {2'd0, path_take};
      path_ready <= accept_enable & (path_take ? (path_after_free > 3'd1) : (path_after_free != 3'd0));
    end
  end

  always_ff @(posedge core_clk) begin
    path_word <= path_data;
  end

  // spine centre
  ogm_distrib #(
    .EVIDENCE_DEPTH(EVIDENCE_DEPTH),
    .PATH_DEPTH    (PATH_DEPTH),
    .ODOM_DEPTH    (ODOM_DEPTH)
  ) u_distrib (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .stereo_event    (stereo_event),
    .stereo_beat     (stereo_beat),
    .odom_event      (odom_event),
    .odom_word       (odom_word),
    .path_event      (path_event),
    .path_word       (path_word),
    .bist_request    (bist_request),
    .debug_request   (debug_request),
    .debug_x         (debug_x),
    .debug_y         (debug_y),
    .accept_enable   (accept_enable),
    .stereo_free     (stereo_free),
    .odom_free       (odom_free),
    .path_free       (path_free),
    .xform_start     (xform_start),
    .xform_next      (xform_next),
    .xform_odometry  (xform_odometry),
    .xform_ready     (xform_ready),
    .xform_passes    (xform_passes),
    .path_start      (path_start),
    .path_request    (path_request),
    .result_credit   (result_credit),
    .query_valid     (query_valid),
    .query_end       (query_end),
    .query_row       (query_row),
    .query_word      (query_word),
    .query_mask      (query_mask),
    .query_accept    (query_accept),
    .slice_clear_done(slice_clear_done),
    .slice_warp_done (slice_warp_done),
    .slice_warp_write(slice_warp_write),
    .slice_bist_done (slice_bist_done),
    .upd_valid       (upd_valid),
    .qry_valid       (qry_valid),
    .qry_raw         (qry_raw),
    .issue_x         (issue_x),
    .issue_y         (issue_y),
    .upd_delta       (upd_delta),
    .issue_mask      (issue_mask),
    .issue_end       (issue_end),
    .warp_start      (warp_start),
    .bist_start      (bist_start),
    .grid_ready      (grid_ready),
    .warp_active     (warp_active),
    .warp_write      (warp_write),
    .frame_end       (frame_end),
    .bist_end        (bist_end)
  );

  ogm_xform u_xform (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .start        (xform_start),
    .next_pass    (xform_next),
    .odometry     (xform_odometry),
    .ready        (xform_ready),
    .passes       (xform_passes),
    .warp_origin_x(warp_origin_x),
    .warp_origin_y(warp_origin_y),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin)
  );

  ogm_path u_path (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .start       (path_start),
    .request     (path_request),
    .query_valid (query_valid),
    .query_end   (query_end),
    .query_row   (query_row),
    .query_word  (query_word),
    .query_mask  (query_mask),
    .query_accept(query_accept)
  );

  ogm_reduce u_reduce (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (rst_n),
    .qry_valid      (qry_valid),
    .qry_raw        (qry_raw),
    .issue_end      (issue_end),
    .issue_word     (issue_x[5:3]),
    .issue_y        (issue_y),
    .issue_mask     (issue_mask),
    .slice_occ      (slice_occ),
    .slice_occ_valid(slice_occ_valid),
    .path_start     (path_start),
    .result_credit  (result_credit),
    .raw_valid      (raw_valid),
    .raw_data       (raw_data),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready)
  );

  // register port
  ogm_reg_cdc u_reg_cdc (
    .clk           (register_clk),
    .reg_rst_n     (reg_rst_n),
    .port_reset_n  (port_reset_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .access_request(access_request),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata)
  );

  ogm_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .handshake_reset_n(handshake_reset_n),
    .access_request(access_request),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .grid_ready    (grid_ready),
    .warp_active   (warp_active),
    .warp_write    (warp_write),
    .frame_end     (frame_end),
    .bist_end      (bist_end),
    .bist_done     (slice_bist_done),
    .bist_fail     (slice_bist_fail),
    .raw_valid     (raw_valid),
    .raw_data      (raw_data),
    .bist_request  (bist_request),
    .debug_request (debug_request),
    .debug_x       (debug_x),
    .debug_y       (debug_y),
    .cfg_threshold (cfg_threshold),
    .cfg_sat_min   (cfg_sat_min),
    .cfg_sat_max   (cfg_sat_max)
  );

  // slice partitions
  ogm_slice u_slice0 (
    .clk          (core_clk),
    .rst_n        (slice_reset_n),
    .upd_valid    (upd_valid),
    .upd_x        (issue_x),
    .upd_y        (issue_y),
    .upd_delta    (upd_delta[3:0]),
    .qry_valid    (qry_valid),
    .qry_row      (issue_y),
    .qry_word     (issue_x[6:3]),
    .qry_raw      (qry_raw),
    .qry_col      (issue_x[2:0]),
    .qry_occ      (slice_occ[7:0]),
    .qry_occ_valid(slice_occ_valid[0]),
    .warp_start   (warp_start),
    .warp_origin_x(warp_origin_x),
    .warp_origin_y(warp_origin_y),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_write   (slice_warp_write[0]),
    .warp_done    (slice_warp_done[0]),
    .clear_done   (slice_clear_done[0]),
    .cfg_threshold(cfg_threshold),
    .cfg_sat_min  (cfg_sat_min),
    .cfg_sat_max  (cfg_sat_max),
    .bist_start   (bist_start),
    .bist_done    (slice_bist_done[0]),
    .bist_fail    (slice_bist_fail[0]),
    .scan_en      (scan_en),
    .scan_in      (2'b00),
    .scan_out     (slice_scan_out[0])
  );

  ogm_slice u_slice1 (
    .clk          (core_clk),
    .rst_n        (slice_reset_n),
    .upd_valid    (upd_valid),
    .upd_x        (issue_x),
    .upd_y        (issue_y),
    .upd_delta    (upd_delta[7:4]),
    .qry_valid    (qry_valid),
    .qry_row      (issue_y),
    .qry_word     (issue_x[6:3]),
    .qry_raw      (qry_raw),
    .qry_col      (issue_x[2:0]),
    .qry_occ      (slice_occ[15:8]),
    .qry_occ_valid(slice_occ_valid[1]),
    .warp_start   (warp_start),
    .warp_origin_x(warp_origin_x),
    .warp_origin_y(warp_origin_y),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_write   (slice_warp_write[1]),
    .warp_done    (slice_warp_done[1]),
    .clear_done   (slice_clear_done[1]),
    .cfg_threshold(cfg_threshold),
    .cfg_sat_min  (cfg_sat_min),
    .cfg_sat_max  (cfg_sat_max),
    .bist_start   (bist_start),
    .bist_done    (slice_bist_done[1]),
    .bist_fail    (slice_bist_fail[1]),
    .scan_en      (scan_en),
    .scan_in      (2'b00),
    .scan_out     (slice_scan_out[1])
  );

  ogm_slice u_slice2 (
    .clk          (core_clk),
    .rst_n        (slice_reset_n),
    .upd_valid    (upd_valid),
    .upd_x        (issue_x),
    .upd_y        (issue_y),
    .upd_delta    (upd_delta[11:8]),
    .qry_valid    (qry_valid),
    .qry_row      (issue_y),
    .qry_word     (issue_x[6:3]),
    .qry_raw      (qry_raw),
    .qry_col      (issue_x[2:0]),
    .qry_occ      (slice_occ[23:16]),
    .qry_occ_valid(slice_occ_valid[2]),
    .warp_start   (warp_start),
    .warp_origin_x(warp_origin_x),
    .warp_origin_y(warp_origin_y),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_write   (slice_warp_write[2]),
    .warp_done    (slice_warp_done[2]),
    .clear_done   (slice_clear_done[2]),
    .cfg_threshold(cfg_threshold),
    .cfg_sat_min  (cfg_sat_min),
    .cfg_sat_max  (cfg_sat_max),
    .bist_start   (bist_start),
    .bist_done    (slice_bist_done[2]),
    .bist_fail    (slice_bist_fail[2]),
    .scan_en      (scan_en),
    .scan_in      (2'b00),
    .scan_out     (slice_scan_out[2])
  );

  ogm_slice u_slice3 (
    .clk          (core_clk),
    .rst_n        (slice_reset_n),
    .upd_valid    (upd_valid),
    .upd_x        (issue_x),
    .upd_y        (issue_y),
    .upd_delta    (upd_delta[15:12]),
    .qry_valid    (qry_valid),
    .qry_row      (issue_y),
    .qry_word     (issue_x[6:3]),
    .qry_raw      (qry_raw),
    .qry_col      (issue_x[2:0]),
    .qry_occ      (slice_occ[31:24]),
    .qry_occ_valid(slice_occ_valid[3]),
    .warp_start   (warp_start),
    .warp_origin_x(warp_origin_x),
    .warp_origin_y(warp_origin_y),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_write   (slice_warp_write[3]),
    .warp_done    (slice_warp_done[3]),
    .clear_done   (slice_clear_done[3]),
    .cfg_threshold(cfg_threshold),
    .cfg_sat_min  (cfg_sat_min),
    .cfg_sat_max  (cfg_sat_max),
    .bist_start   (bist_start),
    .bist_done    (slice_bist_done[3]),
    .bist_fail    (slice_bist_fail[3]),
    .scan_en      (scan_en),
    .scan_in      (2'b00),
    .scan_out     (slice_scan_out[3])
  );

  ogm_slice u_slice4 (
    .clk          (core_clk),
    .rst_n        (slice_reset_n),
    .upd_valid    (upd_valid),
    .upd_x        (issue_x),
    .upd_y        (issue_y),
    .upd_delta    (upd_delta[19:16]),
    .qry_valid    (qry_valid),
    .qry_row      (issue_y),
    .qry_word     (issue_x[6:3]),
    .qry_raw      (qry_raw),
    .qry_col      (issue_x[2:0]),
    .qry_occ      (slice_occ[39:32]),
    .qry_occ_valid(slice_occ_valid[4]),
    .warp_start   (warp_start),
    .warp_origin_x(warp_origin_x),
    .warp_origin_y(warp_origin_y),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_write   (slice_warp_write[4]),
    .warp_done    (slice_warp_done[4]),
    .clear_done   (slice_clear_done[4]),
    .cfg_threshold(cfg_threshold),
    .cfg_sat_min  (cfg_sat_min),
    .cfg_sat_max  (cfg_sat_max),
    .bist_start   (bist_start),
    .bist_done    (slice_bist_done[4]),
    .bist_fail    (slice_bist_fail[4]),
    .scan_en      (scan_en),
    .scan_in      (2'b00),
    .scan_out     (slice_scan_out[4])
  );

  ogm_slice u_slice5 (
    .clk          (core_clk),
    .rst_n        (slice_reset_n),
    .upd_valid    (upd_valid),
    .upd_x        (issue_x),
    .upd_y        (issue_y),
    .upd_delta    (upd_delta[23:20]),
    .qry_valid    (qry_valid),
    .qry_row      (issue_y),
    .qry_word     (issue_x[6:3]),
    .qry_raw      (qry_raw),
    .qry_col      (issue_x[2:0]),
    .qry_occ      (slice_occ[47:40]),
    .qry_occ_valid(slice_occ_valid[5]),
    .warp_start   (warp_start),
    .warp_origin_x(warp_origin_x),
    .warp_origin_y(warp_origin_y),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_write   (slice_warp_write[5]),
    .warp_done    (slice_warp_done[5]),
    .clear_done   (slice_clear_done[5]),
    .cfg_threshold(cfg_threshold),
    .cfg_sat_min  (cfg_sat_min),
    .cfg_sat_max  (cfg_sat_max),
    .bist_start   (bist_start),
    .bist_done    (slice_bist_done[5]),
    .bist_fail    (slice_bist_fail[5]),
    .scan_en      (scan_en),
    .scan_in      (2'b00),
    .scan_out     (slice_scan_out[5])
  );

  ogm_slice u_slice6 (
    .clk          (core_clk),
    .rst_n        (slice_reset_n),
    .upd_valid    (upd_valid),
    .upd_x        (issue_x),
    .upd_y        (issue_y),
    .upd_delta    (upd_delta[27:24]),
    .qry_valid    (qry_valid),
    .qry_row      (issue_y),
    .qry_word     (issue_x[6:3]),
    .qry_raw      (qry_raw),
    .qry_col      (issue_x[2:0]),
    .qry_occ      (slice_occ[55:48]),
    .qry_occ_valid(slice_occ_valid[6]),
    .warp_start   (warp_start),
    .warp_origin_x(warp_origin_x),
    .warp_origin_y(warp_origin_y),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_write   (slice_warp_write[6]),
    .warp_done    (slice_warp_done[6]),
    .clear_done   (slice_clear_done[6]),
    .cfg_threshold(cfg_threshold),
    .cfg_sat_min  (cfg_sat_min),
    .cfg_sat_max  (cfg_sat_max),
    .bist_start   (bist_start),
    .bist_done    (slice_bist_done[6]),
    .bist_fail    (slice_bist_fail[6]),
    .scan_en      (scan_en),
    .scan_in      (2'b00),
    .scan_out     (slice_scan_out[6])
  );

  ogm_slice u_slice7 (
    .clk          (core_clk),
    .rst_n        (slice_reset_n),
    .upd_valid    (upd_valid),
    .upd_x        (issue_x),
    .upd_y        (issue_y),
    .upd_delta    (upd_delta[31:28]),
    .qry_valid    (qry_valid),
    .qry_row      (issue_y),
    .qry_word     (issue_x[6:3]),
    .qry_raw      (qry_raw),
    .qry_col      (issue_x[2:0]),
    .qry_occ      (slice_occ[63:56]),
    .qry_occ_valid(slice_occ_valid[7]),
    .warp_start   (warp_start),
    .warp_origin_x(warp_origin_x),
    .warp_origin_y(warp_origin_y),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_write   (slice_warp_write[7]),
    .warp_done    (slice_warp_done[7]),
    .clear_done   (slice_clear_done[7]),
    .cfg_threshold(cfg_threshold),
    .cfg_sat_min  (cfg_sat_min),
    .cfg_sat_max  (cfg_sat_max),
    .bist_start   (bist_start),
    .bist_done    (slice_bist_done[7]),
    .bist_fail    (slice_bist_fail[7]),
    .scan_en      (scan_en),
    .scan_in      (2'b00),
    .scan_out     (slice_scan_out[7])
  );

endmodule
