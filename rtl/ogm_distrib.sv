module ogm_distrib #(
  parameter int EVIDENCE_DEPTH = 16,
  parameter int PATH_DEPTH = 4,
  parameter int ODOM_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stereo_event,
  input  logic [44:0] stereo_beat,
  input  logic        odom_event,
  input  logic [47:0] odom_word,
  input  logic        path_event,
  input  logic [15:0] path_word,
  input  logic        bist_request,
  input  logic        debug_request,
  input  logic [6:0]  debug_x,
  input  logic [5:0]  debug_y,
  output logic        accept_enable,
  output logic        stereo_free,
  output logic        odom_free,
  output logic        path_free,
  output logic        xform_start,
  output logic        xform_next,
  output logic [47:0] xform_odometry,
  input  logic        xform_ready,
  input  logic [3:0]  xform_passes,
  output logic        path_start,
  output logic [15:0] path_request,
  input  logic        result_credit,
  input  logic        query_valid,
  input  logic        query_end,
  input  logic [5:0]  query_row,
  input  logic [3:0]  query_word,
  input  logic [7:0]  query_mask,
  output logic        query_accept,
  input  logic [7:0]  slice_clear_done,
  input  logic [7:0]  slice_warp_done,
  input  logic [7:0]  slice_warp_write,
  input  logic [7:0]  slice_bist_done,
  output logic        upd_valid,
  output logic        qry_valid,
  output logic        qry_raw,
  output logic [6:0]  issue_x,
  output logic [5:0]  issue_y,
  output logic [31:0] upd_delta,
  output logic [7:0]  issue_mask,
  output logic        issue_end,
  output logic        warp_start,
  output logic        bist_start,
  output logic        grid_ready,
  output logic        warp_active,
  output logic        warp_write,
  output logic        frame_end,
  output logic        bist_end
);

  // one entry for each queued event and one for the bist marker
  localparam int ORDER_DEPTH = EVIDENCE_DEPTH + PATH_DEPTH + ODOM_DEPTH + 1;
  localparam int EVIDENCE_BITS = $clog2(EVIDENCE_DEPTH);
  localparam int PATH_BITS = $clog2(PATH_DEPTH);
  localparam int ODOM_BITS = $clog2(ODOM_DEPTH);
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH + 1);
  localparam int FLIGHT_STAGES = 7;

  localparam int ODOM = 0;
  localparam int EVIDENCE = 1;
  localparam int PATH = 2;
  localparam int BIST = 3;

  typedef enum logic [2:0] {
    RUN,
    SETUP,
    WARP,
    QUERY,
    BIST_LOW,
    BIST_HIGH
  } state_t;

  state_t state;

  logic in_stereo;
  logic in_odom;
  logic in_path;
  logic in_bist;
  logic [44:0] in_beat;
  logic [47:0] in_odometry;
  logic [15:0] in_request;

  logic [44:0] evidence_store [EVIDENCE_DEPTH];
  logic [EVIDENCE_BITS-1:0] evidence_write;
  logic [EVIDENCE_BITS-1:0] evidence_read;
  logic [44:0] evidence_head;

  logic [15:0] path_store [PATH_DEPTH];
  logic [PATH_BITS-1:0] path_write;
  logic [PATH_BITS-1:0] path_read;

  logic [47:0] odom_store [ODOM_DEPTH];
  logic [ODOM_BITS-1:0] odom_write;
  logic [ODOM_BITS-1:0] odom_read;

  logic [3:0] order_store [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_write;
  logic [ORDER_BITS-1:0] order_read;
  logic [ORDER_BITS-1:0] order_count;
  logic [3:0] order_done;
  logic [3:0] order_pending;
  logic [3:0] order_mark;
  logic order_push;
  logic order_pop;

  logic clear_done_all;
  logic warp_done_all;
  logic bist_done_all;
  logic debug_pending;
  logic [3:0] passes_left;

  logic [9:0] issued_word;
  logic issued_update;
  logic [9:0] second_word;
  logic second_update;
  logic [9:0] third_word;
  logic third_update;
  logic [FLIGHT_STAGES-1:0] flight;
  logic pipeline_idle;

  logic [5:0] candidate_y;
  logic [3:0] candidate_w;
  logic [9:0] candidate_word;
  logic in_flight;
  logic bank_busy;

  logic take_odom;
  logic take_evidence;
  logic take_path;
  logic take_bist;
  logic take_debug;
  logic take_query;
  logic take_end;
  logic issue_any;

  // input register, same depth from every port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_stereo <= 1'b0;
      in_odom <= 1'b0;
      in_path <= 1'b0;
      in_bist <= 1'b0;
    end else begin
      in_stereo <= stereo_event;
      in_odom <= odom_event;
      in_path <= path_event;
      in_bist <= bist_request;
    end
  end

  always_ff @(posedge clk) begin
    in_beat <= stereo_beat;
    in_odometry <= odom_word;
    in_request <= path_word;
  end

  // partition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done_all <= 1'b0;
      warp_done_all <= 1'b0;
      warp_write <= 1'b0;
      bist_done_all <= 1'b0;
    end else begin
      clear_done_all <= &slice_clear_done;
      warp_done_all <= &slice_warp_done;
      warp_write <= &slice_warp_write;
      bist_done_all <= &slice_bist_done;
    end
  end

  assign grid_ready = clear_done_all;
  assign accept_enable = clear_done_all;

  // data queues
  always_ff @(posedge clk) begin
    if (in_stereo) begin
      evidence_store[evidence_write] <= in_beat;
    end
    if (in_path) begin
      path_store[path_write] <= in_request;
    end
    if (in_odom) begin
      odom_store[odom_write] <= in_odometry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evidence_write <= '0;
      evidence_read <= '0;
      path_write <= '0;
      path_read <= '0;
      odom_write <= '0;
      odom_read <= '0;
    end else begin
      if (in_stereo) begin
        evidence_write <= evidence_write + 1'b1;
      end
      if (take_evidence) begin
        evidence_read <= evidence_read + 1'b1;
      end
      if (in_path) begin
        path_write <= path_write + 1'b1;
      end
      if (take_path) begin
        path_read <= path_read + 1'b1;
      end
      if (in_odom) begin
        odom_write <= odom_write + 1'b1;
      end
      if (take_odom) begin
        odom_read <= odom_read + 1'b1;
      end
    end
  end

  assign evidence_head = evidence_store[evidence_read];
  assign path_request = path_store[path_read];
  assign xform_odometry = odom_store[odom_read];

  // credits back to the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stereo_free <= 1'b0;
      odom_free <= 1'b0;
      path_free <= 1'b0;
    end else begin
      stereo_free <= take_evidence;
      odom_free <= take_odom;
      path_free <= take_path;
    end
  end

  // order queue
  // an entry holds the event kinds of one input cycle, carried out odometry
  // first, then evidence, path and the bist marker.
  assign order_push = in_stereo | in_odom | in_path | in_bist;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_store[order_write] <= {in_bist, in_path, in_stereo, in_odom};
    end
  end

  assign order_pending = (order_count == '0) ? 4'b0000 : order_store[order_read] & ~order_done;
  assign order_mark = {take_bist, take_path, take_evidence, take_odom};
  assign order_pop = (order_mark != 4'b0000) & ((order_pending & ~order_mark) == 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      order_done <= '0;
    end else begin
      if (order_push) begin
        order_write <= (order_write == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= (order_read == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_read + 1'b1;
        order_done <= '0;
      end else begin
        order_done <= order_done | order_mark;
      end
      if (order_push && !order_pop) begin
        order_count <= order_count + 1'b1;
      end else if (order_pop && !order_push) begin
        order_count <= order_count - 1'b1;
      end
    end
  end

  // bank schedule
  // an operation in issue cycle q reads its bank at edge q+2, and the update
  // issued in cycle q-3 writes its bank at that edge.
  always_comb begin
    if (state == QUERY) begin
      candidate_y = query_row;
      candidate_w = query_word;
    end else begin
      candidate_y = evidence_head[12:7];
      candidate_w = evidence_head[6:3];
    end
  end

  assign candidate_word = {candidate_y, candidate_w};
  assign in_flight = (issued_update & (issued_word == candidate_word))
                   | (second_update & (second_word == candidate_word))
                   | (third_update & (third_word == candidate_word));
  assign bank_busy = third_update & (third_word[4] == candidate_y[0]) & (third_word[0] == candidate_w[0]);
  assign pipeline_idle = ~issue_any & (flight == '0);

  // event selection
  assign take_odom = (state == RUN) & clear_done_all & order_pending[ODOM];
  assign take_evidence = (state == RUN) & clear_done_all & ~order_pending[ODOM] & order_pending[EVIDENCE]
                       & (in_flight | ~bank_busy);
  assign take_path = (state == RUN) & clear_done_all & ~order_pending[ODOM] & ~order_pending[EVIDENCE]
                   & order_pending[PATH] & result_credit;
  assign take_bist = (state == RUN) & clear_done_all & ~order_pending[ODOM] & ~order_pending[EVIDENCE]
                   & ~order_pending[PATH] & order_pending[BIST] & pipeline_idle;
  assign take_debug = (state == RUN) & clear_done_all & (order_count == '0) & debug_pending & pipeline_idle;
  assign take_query = (state == QUERY) & query_valid & ~query_end & ~in_flight & ~bank_busy;
  assign take_end = (state == QUERY) & query_valid & query_end;

  assign query_accept = take_query | take_end;
  assign xform_start = take_odom;
  assign xform_next = (state == WARP) & warp_done_all & (passes_left != 4'd0);
  assign path_start = take_path;

  // frame, path and bist sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RUN;
      passes_left <= '0;
      warp_start <= 1'b0;
      bist_start <= 1'b0;
      frame_end <= 1'b0;
      bist_end <= 1'b0;
    end else begin
      warp_start <= 1'b0;
      bist_start <= 1'b0;
      frame_end <= 1'b0;
      bist_end <= 1'b0;
      unique case (state)
        RUN: begin
          if (take_odom) begin
            state <= SETUP;
            passes_left <= '0;
          end else if (take_path) begin
            state <= QUERY;
          end else if (take_bist) begin
            state <= BIST_LOW;
            bist_start <= 1'b1;
          end
        end
        SETUP: begin
          if (xform_ready && pipeline_idle) begin
            state <= WARP;
            warp_start <= 1'b1;
            // only the first pass of a frame starts with no passes left
            if (passes_left == 4'd0) begin
              passes_left <= xform_passes - 4'd1;
            end else begin
              passes_left <= passes_left - 4'd1;
            end
          end
        end
        WARP: begin
          if (warp_done_all) begin
            if (passes_left == 4'd0) begin
              state <= RUN;
              frame_end <= 1'b1;
            end else begin
              state <= SETUP;
            end
          end
        end
        QUERY: begin
          if (take_end) begin
            state <= RUN;
          end
        end
        BIST_LOW: begin
          if (!bist_done_all) begin
            state <= BIST_HIGH;
          end
        end
        BIST_HIGH: begin
          if (bist_done_all) begin
            state <= RUN;
            bist_end <= 1'b1;
          end
        end
      endcase
    end
  end

  assign warp_active = (state == SETUP) | (state == WARP);

  // debug read waits for an idle distributor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_pending <= 1'b0;
    end else if (debug_request) begin
      debug_pending <= 1'b1;
    end else if (take_debug) begin
      debug_pending <= 1'b0;
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      qry_valid <= 1'b0;
      qry_raw <= 1'b0;
      issue_end <= 1'b0;
    end else begin
      upd_valid <= take_evidence;
      qry_valid <= take_query | take_debug;
      qry_raw <= take_debug;
      issue_end <= take_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take_evidence) begin
      issue_x <= evidence_head[6:0];
      issue_y <= evidence_head[12:7];
      upd_delta <= evidence_head[44:13];
    end else if (take_query) begin
      issue_x <= {query_word, 3'b000};
      issue_y <= query_row;
      issue_mask <= query_mask;
    end else if (take_debug) begin
      issue_x <= debug_x;
      issue_y <= debug_y;
    end
  end

  // update history for forwarding and write-back
  assign issued_word = {issue_y, issue_x[6:3]};
  assign issued_update = upd_valid;
  assign issue_any = upd_valid | qry_valid | issue_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_update <= 1'b0;
      third_update <= 1'b0;
      flight <= '0;
    end else begin
      second_update <= issued_update;
      third_update <= second_update;
      flight <= {flight[FLIGHT_STAGES-2:0], issue_any};
    end
  end

  always_ff @(posedge clk) begin
    second_word <= issued_word;
    third_word <= second_word;
  end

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
      assert (!(take_evidence && (take_query || take_debug)));
      assert (!(order_push && !order_pop && order_count == ORDER_BITS'(ORDER_DEPTH)));
      assert (!(upd_valid && qry_valid));
    end
  end
`endif

endmodule
