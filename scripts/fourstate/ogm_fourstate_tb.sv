`timescale 1ns/1ps

module ogm_fourstate_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 700;
  localparam int READY_TIMEOUT = 400;
  localparam int TRANSFER_TIMEOUT = 100;
  localparam int MOST_REPORTS = 10;
  localparam logic [7:0] REG_STATUS = 8'h02;

  // clocks

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 clk = ~clk;

  // reg_clk starts off the clk grid, so no edges of the two coincide
  initial begin
    #0.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  always #5.0 scan_clk = ~scan_clk;

  // design ports, unknown until the resets start

  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;
  logic stereo_valid = 1'bx;
  logic stereo_ready;
  logic [44:0] stereo_data = 'x;
  logic odom_valid = 1'bx;
  logic odom_ready;
  logic [47:0] odom_data = 'x;
  logic path_valid = 1'bx;
  logic path_ready;
  logic [15:0] path_data = 'x;
  logic result_valid;
  logic result_ready = 1'bx;
  logic [15:0] result_data;
  logic reg_req = 1'bx;
  logic reg_write = 1'bx;
  logic [7:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_atspeed = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ogm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .stereo_valid(stereo_valid),
    .stereo_ready(stereo_ready),
    .stereo_data (stereo_data),
    .odom_valid  (odom_valid),
    .odom_ready  (odom_ready),
    .odom_data   (odom_data),
    .path_valid  (path_valid),
    .path_ready  (path_ready),
    .path_data   (path_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_atspeed(test_atspeed),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // unknown outputs, from the last cycle of each reset's minimum length on

  int core_reset_edges = 0;
  int register_reset_edges = 0;
  bit core_checked;
  bit register_checked;
  bit traffic_done = 1'b0;
  int unknowns = 0;
  int errors = 0;
  int core_samples = 0;
  int register_samples = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_reset_edges++;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0)
      register_reset_edges++;
  end

  assign core_checked = core_reset_edges >= CORE_RESET_CYCLES;
  assign register_checked = register_reset_edges >= REGISTER_RESET_CYCLES;

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= MOST_REPORTS)
      $display("FAIL %s unknown (%s) at %.1f ns", name, value, $realtime);
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(stereo_ready))
        unknown("stereo_ready", $sformatf("%b", stereo_ready));
      if ($isunknown(odom_ready))
        unknown("odom_ready", $sformatf("%b", odom_ready));
      if ($isunknown(path_ready))
        unknown("path_ready", $sformatf("%b", path_ready));
      if ($isunknown(result_valid))
        unknown("result_valid", $sformatf("%b", result_valid));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
    end
    if (register_checked) begin
      register_samples++;
      if ($isunknown(reg_ack))
        unknown("reg_ack", $sformatf("%b", reg_ack));
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("FAIL %s at %.1f ns", text, $realtime);
  endfunction

  // resets from the unknown start, each for its minimum length

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    stereo_valid = 1'b0;
    odom_valid = 1'b0;
    path_valid = 1'b0;
    result_ready = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // traffic after the clear pass

  task automatic offer_evidence(logic [44:0] beat);
    int waited = 0;
    @(negedge clk);
    stereo_valid = 1'b1;
    stereo_data = beat;
    @(posedge clk);
    while (stereo_ready !== 1'b1 && waited < TRANSFER_TIMEOUT) begin
      waited++;
      @(posedge clk);
    end
    if (waited == TRANSFER_TIMEOUT)
      fail("evidence beat not taken");
    @(negedge clk);
    stereo_valid = 1'b0;
    stereo_data = 'x;
  endtask

  task automatic offer_path(logic [15:0] request);
    int waited = 0;
    @(negedge clk);
    path_valid = 1'b1;
    path_data = request;
    @(posedge clk);
    while (path_ready !== 1'b1 && waited < TRANSFER_TIMEOUT) begin
      waited++;
      @(posedge clk);
    end
    if (waited == TRANSFER_TIMEOUT)
      fail("path request not taken");
    @(negedge clk);
    path_valid = 1'b0;
    path_data = 'x;
  endtask

  task automatic wait_result();
    int waited = 0;
    @(posedge clk);
    while (result_valid !== 1'b1 && waited < TRANSFER_TIMEOUT) begin
      waited++;
      @(posedge clk);
    end
    if (waited == TRANSFER_TIMEOUT)
      fail("no result");
  endtask

  task automatic read_register(logic [7:0] address);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    while (reg_ack !== 1'b1 && waited < TRANSFER_TIMEOUT) begin
      waited++;
      @(negedge reg_clk);
    end
    if (waited == TRANSFER_TIMEOUT)
      fail("no reg_ack");
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < TRANSFER_TIMEOUT) begin
      waited++;
      @(negedge reg_clk);
    end
    if (waited == TRANSFER_TIMEOUT)
      fail("reg_ack stays high");
  endtask

  initial begin
    int waited = 0;
    wait (core_checked && register_checked);
    while (!(stereo_ready === 1'b1 && odom_ready === 1'b1 && path_ready === 1'b1) && waited < READY_TIMEOUT) begin
      waited++;
      @(negedge clk);
    end
    if (waited == READY_TIMEOUT)
      fail("streaming readies not high after the clear pass");

    // evidence +7 at slice 2 of (66, 5), then a one-word path over row 5
    offer_evidence({4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd7, 4'd0, 4'd0, 6'd5, 7'd66});
    offer_path({3'd0, 3'd0, 4'd0, 6'd5});
    wait_result();
    read_register(REG_STATUS);
    traffic_done = 1'b1;
    $display("evidence, path request, result and register read done at %.1f ns", $realtime);
  end

  // verdict

  initial begin
    wait (core_checked);
    repeat (CHECKED_CYCLES) @(negedge clk);
    if (!traffic_done)
      fail("transfers not done");
    $display("checked %0d clk samples of the streaming ports and %0d of the register port", core_samples, register_samples);
    if (unknowns != 0 || errors != 0) begin
      $display("fourstate: FAIL, %0d unknown samples, %0d other errors", unknowns, errors);
      $fatal(1, "fourstate failed");
    end
    $display("fourstate: PASS");
    $finish;
  end

endmodule
