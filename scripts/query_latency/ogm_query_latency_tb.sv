`timescale 1ns/1ps

module ogm_query_latency_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 8;
  localparam int READY_TIMEOUT = 400;
  localparam int ANSWER_TIMEOUT = 50;

  int limit = 9;

  // clocks

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  always #5.0 scan_clk = ~scan_clk;

  // design ports

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic stereo_valid = 1'b0;
  logic stereo_ready;
  logic odom_valid = 1'b0;
  logic odom_ready;
  logic path_valid = 1'b0;
  logic path_ready;
  logic [15:0] path_data = '0;
  logic result_valid;
  logic [15:0] result_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  ogm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .stereo_valid(stereo_valid),
    .stereo_ready(stereo_ready),
    .stereo_data (45'd0),
    .odom_valid  (odom_valid),
    .odom_ready  (odom_ready),
    .odom_data   (48'd0),
    .path_valid  (path_valid),
    .path_ready  (path_ready),
    .path_data   (path_data),
    .result_valid(result_valid),
    .result_ready(1'b1),
    .result_data (result_data),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_clk    (scan_clk),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .test_atspeed(1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // probes
  // the query enters every partition at its qry_valid pin from the top's
  // issue register, and the reduction takes the answer from its input
  // register at the edge that updates its accumulators
  logic [7:0] pin_query;
  logic [7:0] pin_answer;
  logic reduction_input;

  assign pin_query = {dut.u_slice7.qry_valid, dut.u_slice6.qry_valid, dut.u_slice5.qry_valid, dut.u_slice4.qry_valid,
                      dut.u_slice3.qry_valid, dut.u_slice2.qry_valid, dut.u_slice1.qry_valid, dut.u_slice0.qry_valid};
  assign pin_answer = {dut.u_slice7.qry_occ_valid, dut.u_slice6.qry_occ_valid, dut.u_slice5.qry_occ_valid,
                       dut.u_slice4.qry_occ_valid, dut.u_slice3.qry_occ_valid, dut.u_slice2.qry_occ_valid,
                       dut.u_slice1.qry_occ_valid, dut.u_slice0.qry_occ_valid};
  assign reduction_input = dut.u_reduce.occ_valid & dut.u_reduce.current_query;

  // edges of the first query
  // values are sampled just before each edge, so a signal seen high at edge
  // e was launched by edge e-1
  int edge_count = 0;
  int issue_edge [8];
  int answer_edge [8];
  int input_edge = -1;
  int taken_edge = -1;
  int errors = 0;

  initial begin
    for (int n = 0; n < 8; n++) begin
      issue_edge[n] = -1;
      answer_edge[n] = -1;
    end
  end

  always @(posedge clk) begin
    edge_count++;
    for (int n = 0; n < 8; n++) begin
      if (issue_edge[n] < 0 && pin_query[n] === 1'b1 && dut.qry_raw === 1'b0)
        issue_edge[n] = edge_count - 1;
      if (issue_edge[n] >= 0 && answer_edge[n] < 0 && pin_answer[n] === 1'b1)
        answer_edge[n] = edge_count - 1;
    end
    if (issue_edge[0] >= 0 && input_edge < 0 && dut.u_reduce.occ_valid === 1'b1)
      input_edge = edge_count - 1;
    if (issue_edge[0] >= 0 && taken_edge < 0 && reduction_input === 1'b1)
      taken_edge = edge_count;
  end

  function automatic void fail(string text);
    errors++;
    $display("FAIL %s", text);
  endfunction

  // reset, then one path request of one query on the idle grid

  initial begin
    int waited = 0;
    int latency;
    int slice_latency;
    int slowest = 0;

    void'($value$plusargs("limit=%d", limit));

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    while (path_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      waited++;
      @(negedge clk);
    end
    if (waited == READY_TIMEOUT) begin
      fail("path_ready not high after the clear pass");
      $fatal(1, "query-latency failed");
    end

    // row 32, slope 0, half width 0, one word: a single query
    path_data = {3'd0, 3'd0, 4'd0, 6'd32};
    path_valid = 1'b1;
    @(negedge clk);
    path_valid = 1'b0;

    waited = 0;
    while (taken_edge < 0 && waited < ANSWER_TIMEOUT) begin
      waited++;
      @(negedge clk);
    end
    if (taken_edge < 0) begin
      fail("the reduction took no answer");
      $fatal(1, "query-latency failed");
    end

    for (int n = 0; n < 8; n++) begin
      if (issue_edge[n] != issue_edge[0])
        fail($sformatf("partition %0d saw the query at edge %0d, partition 0 at %0d", n, issue_edge[n], issue_edge[0]));
      if (answer_edge[n] < 0) begin
        fail($sformatf("partition %0d gave no answer", n));
      end else begin
        slice_latency = answer_edge[n] - issue_edge[n];
        if (slice_latency > slowest)
          slowest = slice_latency;
        $display("u_slice%0d: qry_valid to qry_occ_valid %0d cycles", n, slice_latency);
      end
    end
    $display("issue to reduction input register: %0d cycles", input_edge - issue_edge[0]);

    latency = taken_edge - issue_edge[0];
    $display("query_latency_cycles %0d", latency);
    if (latency > limit)
      fail($sformatf("%0d cycles from issue to the reduction, above the limit of %0d", latency, limit));

    if (errors != 0) begin
      $display("query-latency: FAIL");
      $fatal(1, "query-latency failed");
    end
    $display("query-latency: PASS, %0d cycles from issue to the reduction, slowest partition %0d, limit %0d",
             latency, slowest, limit);
    $finish;
  end

endmodule
