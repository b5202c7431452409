`timescale 1ns/1ps

module ogm_tb;

  import ogm_model_pkg::*;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_SATURATION = 8'h04;
  localparam logic [7:0] REG_FRAMES = 8'h05;
  localparam logic [7:0] REG_CYCLE = 8'h06;
  localparam logic [7:0] REG_WARP_FIRST = 8'h07;
  localparam logic [7:0] REG_WARP_LAST = 8'h08;
  localparam logic [7:0] REG_DEBUG_ADDR = 8'h09;
  localparam logic [7:0] REG_DEBUG_DATA0 = 8'h0A;
  localparam logic [7:0] REG_DEBUG_DATA1 = 8'h0B;

  localparam logic [31:0] ID_VALUE = 32'h4F474D31;
  localparam logic [31:0] SATURATION_RESET = 32'h0000_7F80;

  // status bits
  localparam int STATUS_READY = 0;
  localparam int STATUS_WARP = 1;
  localparam int STATUS_BIST_ACTIVE = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_DEBUG_DONE = 4;

  localparam int CLEAR_CYCLES = 256;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 8;
  localparam int REGISTER_TIMEOUT = 4000;
  localparam int BIST_CYCLES = 5120;
  localparam int MOST_ERRORS = 20;

  // a capture holds rst_n low for longer than the register side's reset synchronizer and pulse shift register
  // take together, and lasts 130 clk cycles, an odd number of scan_clk periods, so that a capture enable that
  // changed on every scan_clk edge would differ between successive captures
  localparam int CAPTURE_RESET_CYCLES = 60;
  localparam int CAPTURE_WINDOW_CYCLES = 70;
  localparam int CAPTURES = 20;

  // clocks

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk is 0.26% slower than 5 ns and starts off the clk grid, so its edges sweep every phase of clk
  initial begin
    #0.37;
    forever #2.5065 reg_clk = ~reg_clk;
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  // design ports

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic stereo_valid = 1'b0;
  logic stereo_ready;
  logic [44:0] stereo_data = '0;
  logic odom_valid = 1'b0;
  logic odom_ready;
  logic [47:0] odom_data = '0;
  logic path_valid = 1'b0;
  logic path_ready;
  logic [15:0] path_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [15:0] result_data;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_atspeed = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ogm dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .stereo_valid(stereo_valid),
    .stereo_ready(stereo_ready),
    .stereo_data(stereo_data),
    .odom_valid(odom_valid),
    .odom_ready(odom_ready),
    .odom_data(odom_data),
    .path_valid(path_valid),
    .path_ready(path_ready),
    .path_data(path_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_atspeed(test_atspeed),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  typedef struct {
    longint start;
    logic [47:0] data;
  } offer_t;

  ogm_model model = new();
  string test_name = "workload";
  int seed = 1;
  int errors = 0;

  longint cycle = 0;
  int low_edges = 0;
  longint since_release = -1;
  realtime release_time = 0.0;
  longint release_cycle = 0;
  bit reset_seen = 1'b0;
  int register_low_edges = 0;
  logic last_ack = 1'b0;
  logic last_req = 1'b0;
  int register_pace = 0;
  int pass_cycles = 1024;
  bit capturing = 1'b0;
  longint frozen_cycles = 0;
  longint capture_pulses = 0;

  // each domain's capture pulses in the capture tests, by test_atspeed: the core's pulses a capture and
  // whether the register side pulsed, -1 before the test at that value
  int core_capture_pulses[2] = '{-1, -1};
  int register_capture_pulsed[2] = '{-1, -1};

  // a variable that nothing sets shows how the simulator started the run: zeros, ones or random values.
  // The capture enables start the same way, since at RTL only the scan chain would load them.
  logic [63:0] start_probe;

  offer_t evidence_queue[$];
  offer_t odometry_queue[$];
  offer_t path_queue[$];
  logic [15:0] expected_results[$];
  int touched[$];

  int valid_gap_percent = 0;
  int result_stall_percent = 0;

  longint evidence_count = 0;
  longint odometry_count = 0;
  longint path_count = 0;
  longint result_count = 0;
  longint last_evidence_cycle = 0;
  longint last_odometry_cycle = 0;
  longint last_path_cycle = 0;
  longint first_evidence_cycle = 0;
  bit measuring = 1'b0;
  longint measured_first = 0;
  longint measured_last = 0;
  longint measured_beats = 0;

  // failure reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= MOST_ERRORS)
      $display("ERROR at %.1f ns (cycle %0d): %s", $realtime, cycle, text);
    if (errors == MOST_ERRORS) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // port monitor and drivers

  always @(posedge clk) begin
    cycle++;
    if (test_mode)
      frozen_cycles++;

    // in test mode the capture steps watch the ports themselves
    if (!capturing) begin
      // reset tracking
      if (!rst_n) begin
        low_edges++;
        since_release = -1;
        if (low_edges >= 3)
          reset_seen = 1'b1;
      end
      else begin
        if (since_release < 0) begin
          release_time = $realtime;
          release_cycle = cycle;
          frozen_cycles = 0;
          capture_pulses = 0;
          model.reset();
          expected_results.delete();
          touched.delete();
        end
        since_release++;
        low_edges = 0;
      end

      // readies and result_valid fall at the first edge that samples rst_n low, and stay low through the clear pass
      if ((!rst_n && low_edges >= 2) || (rst_n && since_release <= CLEAR_CYCLES)) begin
        if (stereo_ready || odom_ready || path_ready || result_valid)
          fail($sformatf("ready or result_valid high %s (stereo %b odom %b path %b result %b)",
                         rst_n ? "during the clear pass" : "in reset", stereo_ready, odom_ready, path_ready, result_valid));
      end
      if (reset_seen && $isunknown({stereo_ready, odom_ready, path_ready, result_valid}))
        fail("unknown value on a ready or result_valid after reset");

      // transfers of one edge in their defined order: odometry, evidence, path request
      if (odom_valid && odom_ready) begin
        model.warp(odom_data);
        odometry_count++;
        last_odometry_cycle = cycle;
        if (odometry_queue.size() > 0)
          void'(odometry_queue.pop_front());
      end
      if (stereo_valid && stereo_ready) begin
        model.update(stereo_data);
        touched.push_back(int'(stereo_data[6:0]) + 128 * int'(stereo_data[12:7]));
        evidence_count++;
        last_evidence_cycle = cycle;
        if (measuring) begin
          if (measured_beats == 0)
            measured_first = cycle;
          measured_last = cycle;
          measured_beats++;
        end
        if (evidence_queue.size() > 0)
          void'(evidence_queue.pop_front());
      end
      if (path_valid && path_ready) begin
        expected_results.push_back(model.path(path_data));
        path_count++;
        last_path_cycle = cycle;
        if (path_queue.size() > 0)
          void'(path_queue.pop_front());
      end
      if (result_valid && result_ready) begin
        result_count++;
        if (expected_results.size() == 0)
          fail($sformatf("result %h with no path request outstanding", result_data));
        else if (result_data !== expected_results[0])
          fail($sformatf("result %0d is %h, expected %h", result_count, result_data, expected_results.pop_front()));
        else
          void'(expected_results.pop_front());
      end

      // drive the next offers
      if (odometry_queue.size() > 0 && odometry_queue[0].start <= cycle && !chance(valid_gap_percent)) begin
        odom_valid <= 1'b1;
        odom_data <= odometry_queue[0].data;
      end
      else begin
        odom_valid <= 1'b0;
        odom_data <= {$urandom, $urandom};
      end
      if (evidence_queue.size() > 0 && evidence_queue[0].start <= cycle && !chance(valid_gap_percent)) begin
        stereo_valid <= 1'b1;
        stereo_data <= evidence_queue[0].data[44:0];
      end
      else begin
        stereo_valid <= 1'b0;
        stereo_data <= {$urandom, $urandom};
      end
      if (path_queue.size() > 0 && path_queue[0].start <= cycle && !chance(valid_gap_percent)) begin
        path_valid <= 1'b1;
        path_data <= path_queue[0].data[15:0];
      end
      else begin
        path_valid <= 1'b0;
        path_data <= 16'($urandom);
      end
      result_ready <= !chance(result_stall_percent);
    end
  end

  // register port monitor

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      register_low_edges++;
      if (register_low_edges >= 3 && reg_ack)
        fail("reg_ack high while reg_rst_n is low");
    end
    else begin
      register_low_edges = 0;
      if (reset_seen && $isunknown(reg_ack))
        fail("unknown value on reg_ack after reset");
      if (reg_ack && !last_ack && !last_req)
        fail("reg_ack rises with no request");
    end

    // the requester's tasks drive ahead of this block within an edge, so the request is taken from the edge before
    last_ack = reg_ack;
    last_req = reg_req;
  end

  // stimulus formats

  function automatic logic [44:0] beat(int x, int y, logic [31:0] deltas);
    return {deltas, 6'(y), 7'(x)};
  endfunction

  function automatic logic [31:0] random_deltas();
    return $urandom;
  endfunction

  function automatic logic [31:0] same_deltas(int delta);
    return {8{4'(delta)}};
  endfunction

  function automatic logic [47:0] odometry(int dx, int dy, int dtheta);
    return {16'(dtheta), 16'(dy), 16'(dx)};
  endfunction

  function automatic logic [15:0] request(int y0, int slope, int half_width, int length);
    return {3'(length), 3'(half_width), 4'(slope), 6'(y0)};
  endfunction

  function automatic logic [15:0] random_request();
    return 16'($urandom);
  endfunction

  // offers, each from a given cycle on

  task automatic offer_evidence(logic [44:0] data, longint start = 0);
    evidence_queue.push_back('{start, 48'(data)});
  endtask

  task automatic offer_odometry(logic [47:0] data, longint start = 0);
    odometry_queue.push_back('{start, data});
  endtask

  task automatic offer_path(logic [15:0] data, longint start = 0);
    path_queue.push_back('{start, 48'(data)});
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_offers(int limit = 200000);
    int waited = 0;
    while (evidence_queue.size() > 0 || odometry_queue.size() > 0 || path_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("offers not accepted after %0d cycles (evidence %0d, odometry %0d, path %0d left)",
                       limit, evidence_queue.size(), odometry_queue.size(), path_queue.size()));
        evidence_queue.delete();
        odometry_queue.delete();
        path_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_results(int limit = 200000);
    int waited = 0;
    while (expected_results.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d results missing after %0d cycles", expected_results.size(), limit));
        expected_results.delete();
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 20000);
    int waited = 0;
    while (!(stereo_ready && odom_ready && path_ready)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("readies not high together");
        return;
      end
    end
  endtask

  // register port, a four-phase handshake on reg_clk

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    int waited = 0;
    int hold;
    value = '0;
    repeat ($urandom_range(register_pace)) @(posedge reg_clk);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("no reg_ack for register %h", address));
        reg_req <= 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;

    // read data stays while reg_ack is high
    hold = $urandom_range(register_pace);
    for (int k = 0; k < hold; k++) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b1 || (!write && reg_rdata !== value))
        fail($sformatf("reg_ack or reg_rdata of register %h changes while reg_req is held", address));
    end
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("reg_ack stays high for register %h", address));
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_value(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %s reads %h, expected %h", name, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // poll until the status bit reaches the level, false on a time-out
  task automatic wait_status(input int bit_index, input bit level, input int limit, output bit reached);
    logic [31:0] status;
    int polls = 0;
    reached = 1'b0;
    while (polls < limit) begin
      read_status(status);
      if (status[bit_index] == level) begin
        reached = 1'b1;
        return;
      end
      polls++;
    end
  endtask

  task automatic wait_frames(int unsigned expected, int limit = 2000);
    logic [31:0] frames;
    int polls = 0;
    do begin
      reg_read(REG_FRAMES, frames);
      polls++;
      if (polls > limit) begin
        fail($sformatf("FRAMES stays at %0d, expected %0d", frames, expected));
        return;
      end
    end while (frames < expected);
    if (frames != expected)
      fail($sformatf("FRAMES reads %0d, expected %0d", frames, expected));
  endtask

  // debug reads, in order after every transfer already accepted

  task automatic debug_read(input int x, input int y, output logic [63:0] column);
    bit done;
    logic [31:0] low;
    logic [31:0] high;
    reg_write_value(REG_DEBUG_ADDR, {18'd0, 6'(y), 1'b0, 7'(x)});
    wait_status(STATUS_DEBUG_DONE, 1'b1, 400, done);
    if (!done)
      fail($sformatf("debug read of (%0d, %0d) never done", x, y));
    reg_read(REG_DEBUG_DATA0, low);
    reg_read(REG_DEBUG_DATA1, high);
    column = {high, low};
  endtask

  task automatic check_column(int x, int y);
    logic [63:0] column;
    logic [63:0] expected;
    debug_read(x, y, column);
    expected = model.column(x, y);
    if (column !== expected)
      fail($sformatf("column (%0d, %0d) reads %h, expected %h", x, y, column, expected));
  endtask

  task automatic check_random_columns(int count);
    for (int k = 0; k < count; k++)
      check_column($urandom_range(127), $urandom_range(63));
  endtask

  task automatic check_touched_columns(int count);
    int place;
    for (int k = 0; k < count && touched.size() > 0; k++) begin
      place = touched[$urandom_range(touched.size() - 1)];
      check_column(place % 128, place / 128);
    end
  endtask

  // wait until every offer is taken and every result returned, then a debug read closes the order
  task automatic quiesce();
    wait_offers();
    wait_results();
    check_column($urandom_range(127), $urandom_range(63));
  endtask

  task automatic set_threshold(byte value);
    quiesce();
    reg_write_value(REG_THRESHOLD, 32'(unsigned'(value)));
    model.threshold = value;
    wait_cycles(10);
  endtask

  task automatic set_saturation(byte low, byte high);
    quiesce();
    reg_write_value(REG_SATURATION, {16'd0, high, low});
    model.sat_min = low;
    model.sat_max = high;
    wait_cycles(10);
  endtask

  // resets

  // rst_n changes at a falling edge, so that the design and the port monitor agree on the rising edges that
  // sample it low, whatever order the simulator runs them in at an edge
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic register_reset(int length);
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (length) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  task automatic wait_clear();
    @(posedge clk);
    while (since_release < 0)
      @(posedge clk);
    wait_ready();
  endtask

  // stimulus sets

  // a grid with scattered evidence and a few strong obstacles
  task automatic fill_grid(int count, int obstacles);
    int x;
    int y;
    logic [31:0] deltas;
    for (int k = 0; k < count; k++)
      offer_evidence(beat($urandom_range(127), $urandom_range(63), random_deltas()));
    for (int k = 0; k < obstacles; k++) begin
      x = $urandom_range(127);
      y = $urandom_range(63);
      for (int n = 0; n < 8; n++)
        deltas[4*n +: 4] = chance(50) ? 4'(5 + $urandom_range(2)) : 4'(-8 + $urandom_range(2));
      for (int repeat_count = 0; repeat_count < 18; repeat_count++) begin
        offer_evidence(beat(x, y, deltas));
        if (x < 127)
          offer_evidence(beat(x + 1, y, deltas));
        if (y < 63)
          offer_evidence(beat(x, y + 1, deltas));
      end
    end
  endtask

  task automatic random_paths(int count);
    for (int k = 0; k < count; k++)
      offer_path(random_request());
  endtask

  // path requests along the vehicle's axis that cover most of the forward half of the grid
  task automatic sweep_paths();
    for (int y0 = 3; y0 < 64; y0 += 7)
      offer_path(request(y0, $urandom_range(15), 3, 7));
  endtask

  task automatic warp_and_wait(logic [47:0] data);
    int unsigned frames;
    frames = model.frames + 1;
    offer_odometry(data);
    wait_offers();
    wait_frames(frames);
  endtask

  // frame timing from the register port, against the spec's pass time
  task automatic check_warp_cycles(int passes, output longint first, output longint last);
    logic [31:0] value;
    longint length;
    reg_read(REG_WARP_FIRST, value);
    first = value;
    reg_read(REG_WARP_LAST, value);
    last = value;
    length = last - first + 1;
    if (passes == 1) begin
      if (length != 1024 && length != 2047)
        fail($sformatf("one-pass warp writes over %0d cycles, expected 1024 (8 lanes) or 2047 (4 lanes)", length));
      pass_cycles = int'(length);
    end
    if (passes > 1 && length < pass_cycles * passes)
      fail($sformatf("%0d-pass warp writes over %0d cycles, fewer than %0d", passes, length, pass_cycles * passes));
    if (first <= last_odometry_cycle - release_cycle)
      fail($sformatf("WARP_FIRST %0d is not after the odometry transfer at CYCLE %0d", first, last_odometry_cycle - release_cycle));
  endtask

  // tests

  task automatic test_workload();
    longint first;
    longint last;
    bit reached;
    fill_grid(1200, 24);
    random_paths(6);
    quiesce();
    check_touched_columns(8);

    // one-pass warp, the power window
    offer_odometry(odometry(843, -422, 2500));
    wait_offers();
    wait_status(STATUS_WARP, 1'b1, 200, reached);
    if (!reached)
      fail("STATUS never shows the warp active");
    wait_frames(1);
    check_warp_cycles(1, first, last);
    $display("FIGURE warp_cycles %0d", last - first + 1);
    $display("FIGURE warp_start_ns %.3f", release_time + first * period_ns);
    $display("FIGURE warp_end_ns %.3f", release_time + last * period_ns);

    // a burst along rows at one beat a cycle
    quiesce();
    measuring = 1'b1;
    measured_beats = 0;
    for (int y = 20; y < 28; y++)
      for (int x = 0; x < 128; x++)
        offer_evidence(beat(x, y, random_deltas()));
    wait_offers();
    measuring = 1'b0;
    if (measured_beats != 1024)
      fail($sformatf("burst took %0d beats, expected 1024", measured_beats));
    $display("FIGURE integrate_cycles %0d", measured_last - measured_first + 1);

    sweep_paths();
    random_paths(8);
    quiesce();
    check_touched_columns(12);
    check_random_columns(12);
  endtask

  // updates to one word at chosen distances, with other words of the same bank between them
  task automatic word_sequence(int y, int word, int other, int distance, bit fill);
    longint start;
    wait_ready();
    start = cycle + 2;
    offer_evidence(beat(8 * word + $urandom_range(7), y, random_deltas()), start);
    for (int k = 1; k < distance; k++)
      if (fill)
        offer_evidence(beat(8 * other + $urandom_range(7), y + 2 * (k % 2), random_deltas()), start + k);
    offer_evidence(beat(8 * word + $urandom_range(7), y, random_deltas()), start + distance);
    wait_offers();
    wait_cycles(8);
  endtask

  task automatic test_forwarding();
    longint start;
    logic [31:0] deltas;
    int row;

    // a base to add to, so that a lost update shows
    for (int y = 8; y < 14; y++)
      for (int x = 0; x < 64; x++)
        offer_evidence(beat(x, y, random_deltas()));
    quiesce();

    // distances 1 to 4, idle or filled with the same bank, same cell and other cells
    for (int distance = 1; distance <= 4; distance++) begin
      word_sequence(10, 2, 4, distance, 1'b0);
      word_sequence(10, 2, 4, distance, 1'b1);
      word_sequence(11, 5, 7, distance, 1'b1);
      wait_ready();
      start = cycle + 2;
      deltas = random_deltas();
      offer_evidence(beat(19, 12, deltas), start);
      offer_evidence(beat(19, 12, ~deltas), start + distance);
      wait_offers();
      wait_cycles(8);
    end

    // (0, 0), (16, 0), (1, 0) in consecutive cycles
    wait_ready();
    start = cycle + 2;
    offer_evidence(beat(0, 8, random_deltas()), start);
    offer_evidence(beat(16, 8, random_deltas()), start + 1);
    offer_evidence(beat(1, 8, random_deltas()), start + 2);
    wait_offers();
    quiesce();
    check_column(0, 8);
    check_column(1, 8);
    check_column(16, 8);

    // P at 0 and 4 with Q of the same bank at 1, idle and filled with another bank
    for (int fill = 0; fill < 2; fill++) begin
      wait_ready();
      start = cycle + 2;
      offer_evidence(beat(17, 10, random_deltas()), start);
      offer_evidence(beat(33, 10, random_deltas()), start + 1);
      if (fill) begin
        offer_evidence(beat(24, 10, random_deltas()), start + 2);
        offer_evidence(beat(25, 11, random_deltas()), start + 3);
      end
      offer_evidence(beat(18, 10, random_deltas()), start + 4);
      wait_offers();
      wait_cycles(8);
    end
    quiesce();
    for (int x = 16; x < 40; x++)
      check_column(x, 10);

    // a queue of write-backs: four words of one bank in turn, each read meets a write-back
    wait_ready();
    start = cycle + 2;
    for (int k = 0; k < 4; k++)
      offer_evidence(beat(k, 12, random_deltas()), start + k);
    offer_evidence(beat(0, 14, random_deltas()), start + 4);
    for (int k = 0; k < 24; k++)
      offer_evidence(beat(16 * (k % 4) + (k / 4), 8 + 2 * (k % 3), random_deltas()), start + 5 + k);
    quiesce();
    for (int x = 0; x < 4; x++)
      check_column(x, 12);
    check_column(0, 14);
    for (int k = 0; k < 24; k++)
      check_column(16 * (k % 4) + (k / 4), 8 + 2 * (k % 3));

    // queries behind updates in flight
    for (int distance = 1; distance <= 3; distance++) begin
      row = 14 + 4 * distance;
      wait_ready();
      start = cycle + 2;
      offer_evidence(beat(66, row, same_deltas(3)), start);
      for (int k = 1; k < distance; k++)
        offer_evidence(beat(80 + k, row + 2 * (k % 2), random_deltas()), start + k);
      offer_evidence(beat(64, row, same_deltas(2)), start + distance);
      offer_path(request(row, 0, 0, 0), start + distance);
      offer_path(request(row + 2, 0, 0, 2), start + distance + 1);
      offer_path(request(row, 0, 0, 2), start + distance + 2);
      quiesce();
      for (int x = 64; x < 67; x++)
        check_column(x, row);
    end

    // random streams over two rows of one bank
    for (int k = 0; k < 300; k++)
      offer_evidence(beat(16 * $urandom_range(3) + $urandom_range(2), 8 + 2 * $urandom_range(1), random_deltas()),
                     cycle + 2 + k + $urandom_range(1));
    quiesce();
    for (int word = 0; word < 4; word++)
      for (int x = 0; x < 3; x++) begin
        check_column(16 * word + x, 8);
        check_column(16 * word + x, 10);
      end

    // path queries through words whose updates are still in flight
    wait_ready();
    start = cycle + 2;
    for (int k = 0; k < 48; k++) begin
      offer_evidence(beat(64 + k % 16, 20 + (k / 16) % 2, random_deltas()), start + k);
      if (k % 3 == 0)
        offer_path(request(20, 0, 1, 1), start + k);
    end
    quiesce();

    // the last update before odometry and the first after it, on one word
    for (int gap = 1; gap <= 2; gap++) begin
      wait_ready();
      start = cycle + 2;
      offer_evidence(beat(40, 9, random_deltas()), start);
      offer_odometry(odometry(256, 0, 0), start + gap);
      offer_evidence(beat(41, 9, random_deltas()), start + gap);
      offer_evidence(beat(40, 9, random_deltas()), start + gap + 1);
      wait_offers();
      wait_frames(model.frames);
      quiesce();
      for (int x = 38; x < 44; x++)
        check_column(x, 9);
    end

    // bursts along a row and down a column run at one beat a cycle
    for (int shape = 0; shape < 2; shape++) begin
      quiesce();
      measuring = 1'b1;
      measured_beats = 0;
      for (int k = 0; k < 256; k++)
        if (shape == 0)
          offer_evidence(beat(k % 128, 30 + k / 128, random_deltas()));
        else
          offer_evidence(beat(70 + k / 64, k % 64, random_deltas()));
      wait_offers();
      measuring = 1'b0;
      if (measured_last - measured_first + 1 != 256)
        fail($sformatf("a %s burst of 256 beats took %0d cycles", shape == 0 ? "row" : "column", measured_last - measured_first + 1));
    end

    quiesce();
    check_touched_columns(24);
  endtask

  task automatic test_saturation();
    longint start;
    // both ends at the default limits
    for (int k = 0; k < 20; k++) begin
      offer_evidence(beat(5, 5, same_deltas(7)));
      offer_evidence(beat(6, 5, same_deltas(-8)));
      offer_evidence(beat(7, 5, {4'(7), 4'(-8), 4'(7), 4'(-8), 4'(7), 4'(-8), 4'(7), 4'(-8)}));
    end
    quiesce();
    for (int x = 5; x < 8; x++)
      check_column(x, 5);

    // two updates to one cell in consecutive cycles, each clamped
    start = cycle + 2;
    offer_evidence(beat(5, 5, same_deltas(3)), start);
    offer_evidence(beat(5, 5, same_deltas(-8)), start + 1);
    offer_evidence(beat(6, 5, same_deltas(-3)), start + 2);
    offer_evidence(beat(6, 5, same_deltas(7)), start + 3);
    quiesce();
    check_column(5, 5);
    check_column(6, 5);

    // narrower limits, then both ends again
    set_saturation(-100, 90);
    for (int k = 0; k < 30; k++) begin
      offer_evidence(beat(70, 40, same_deltas(7)));
      offer_evidence(beat(71, 40, same_deltas(-8)));
      offer_evidence(beat(72, 40, random_deltas()));
    end
    offer_evidence(beat(70, 40, same_deltas(-8)));
    offer_evidence(beat(70, 40, same_deltas(7)));
    quiesce();
    for (int x = 68; x < 74; x++)
      check_column(x, 40);

    // a zero delta clamps the written cell only, the rest of its word keeps its value
    set_saturation(-20, 30);
    offer_evidence(beat(5, 5, same_deltas(0)));
    offer_evidence(beat(70, 40, {4'(0), 4'(1), 4'(-1), 4'(0), 4'(2), 4'(-2), 4'(0), 4'(0)}));
    quiesce();
    for (int x = 4; x < 8; x++)
      check_column(x, 5);
    for (int x = 68; x < 74; x++)
      check_column(x, 40);

    // thresholds at and around the limits
    for (int y0 = 36; y0 < 44; y0 += 4)
      offer_path(request(y0, 0, 4, 1));
    set_threshold(29);
    offer_path(request(40, 0, 2, 1));
    offer_path(request(5, 0, 2, 0));
    set_threshold(30);
    offer_path(request(40, 0, 2, 1));
    set_threshold(-21);
    offer_path(request(40, 0, 2, 1));
    offer_path(request(5, 0, 2, 0));
    set_threshold(-20);
    offer_path(request(40, 0, 2, 1));
    set_threshold(127);
    offer_path(request(40, 0, 7, 7));
    set_threshold(-128);
    offer_path(request(40, 0, 7, 7));
    offer_path(request(5, 0, 7, 7));
    set_threshold(-1);
    offer_path(request(40, -3, 7, 7));

    // the warp clamps its output to the limits, an empty source too
    fill_grid(400, 12);
    set_saturation(-128, 127);
    fill_grid(200, 12);
    quiesce();
    set_saturation(-30, 45);
    warp_and_wait(odometry(-512, 384, 0));
    quiesce();
    check_random_columns(6);
    check_touched_columns(6);
    set_saturation(4, 50);
    warp_and_wait(odometry(25600, 0, 1000));
    quiesce();
    check_column(0, 0);
    check_column(127, 63);
    check_random_columns(4);
    set_threshold(4);
    sweep_paths();
    set_threshold(3);
    sweep_paths();
    quiesce();
    set_saturation(-128, 127);
    set_threshold(0);
  endtask

  task automatic rotation_case(int dx, int dy, int dtheta, int columns);
    longint first;
    longint last;
    fill_grid(500, 10);
    quiesce();
    warp_and_wait(odometry(dx, dy, dtheta));
    check_warp_cycles(ogm_model::passes(dtheta), first, last);
    $display("warp dx %0d dy %0d dtheta %0d: %0d passes, writes over %0d cycles", dx, dy, dtheta,
             ogm_model::passes(dtheta), last - first + 1);
    sweep_paths();
    quiesce();
    check_touched_columns(columns);
    check_random_columns(columns);
    check_column(0, $urandom_range(63));
    check_column(127, $urandom_range(63));
    check_column($urandom_range(127), 0);
    check_column($urandom_range(127), 63);
  endtask

  // evidence that takes every slice of one cell from its model value to the given column
  task automatic set_column(int x, int y, logic [63:0] value);
    int remaining[8];
    int delta;
    logic [31:0] deltas;
    bit more;
    foreach (remaining[n])
      remaining[n] = int'(signed'(value[8*n +: 8])) - int'(model.cells[n][y][x]);
    do begin
      more = 1'b0;
      foreach (remaining[n]) begin
        delta = remaining[n] > 7 ? 7 : remaining[n] < -8 ? -8 : remaining[n];
        deltas[4*n +: 4] = 4'(delta);
        remaining[n] -= delta;
        if (remaining[n] != 0)
          more = 1'b1;
      end
      offer_evidence(beat(x, y, deltas));
    end while (more);
  endtask

  // eight translations whose whole-cell x steps cover every residue modulo 8, so every lane takes each of the
  // 16 cells of a row pair as its left cell. Sources alternate between 85 and -86 (01010101 and 10101010), and
  // the second checked row sees the complement, so each selected bit is seen at 0 and at 1. The low bits of dx
  // are ones and those of dy alternate between zeros and ones, so that a stray offset bit carries into a weight.
  task automatic lane_sweep();
    int row;
    int dx;
    int dy;
    int fraction_x[8] = '{4, 12, 6, 10, 5, 11, 7, 9};
    int fraction_y[8] = '{12, 4, 10, 6, 11, 5, 9, 7};
    for (int step = 0; step < 8; step++) begin
      row = 8 * step + step % 2;

      // a band of four untouched rows, since earlier bands only move to lower rows
      for (int y = row; y < row + 4; y++)
        for (int x = 48 + step; x <= 64 + step; x++)
          set_column(x, y, ((x + y) % 2 == 0) == (y < row + 2) ? {8{8'h55}} : {8{8'hAA}});
      wait_offers();

      dx = 256 * step + 16 * fraction_x[step] + 15;
      dy = 16 * fraction_y[step] + (step % 2 == 0 ? 0 : 15);
      warp_and_wait(odometry(dx, dy, 0));
      for (int x = 48; x < 64; x++) begin
        check_column(x, row);
        check_column(x, row + 2);
      end
    end
  endtask

  // exact copies (both fractions zero) over the x steps of the lane sweep, whose weights can hide bits 0 to 3 of
  // a cell in the rounding. Every lane passes its left cell of an even and an odd row through unchanged, and
  // neighbouring slices hold 85 and -86, which puts each bit at 0 in one slice and at 1 in the next.
  task automatic copy_sweep();
    int row;
    for (int step = 0; step < 8; step++) begin
      row = 8 * step + 4;
      for (int y = row; y < row + 2; y++)
        for (int x = 48 + step; x < 64 + step; x++)
          set_column(x, y, (x + y) % 2 == 0 ? 64'h55AA_55AA_55AA_55AA : 64'hAA55_AA55_AA55_AA55);
      wait_offers();

      warp_and_wait(odometry(256 * step, 0, 0));
      for (int x = 48; x < 64; x++) begin
        check_column(x, row);
        check_column(x, row + 1);
      end
    end
  endtask

  task automatic test_rotation();
    lane_sweep();
    copy_sweep();
    rotation_case(0, 0, 4096, 8);
    rotation_case(0, 0, -4096, 4);
    rotation_case(0, 0, 4097, 8);
    rotation_case(1400, -900, -4097, 8);
    rotation_case(-700, 300, -32768, 8);
    rotation_case(2000, 1500, 32767, 8);
    rotation_case(5120, -2560, 12000, 6);

    // sources off the grid
    rotation_case(25600, -10240, 300, 4);
    rotation_case(-32768, 32767, 0, 4);
    rotation_case(32767, 0, -2000, 4);
  endtask

  // evidence a given number of cycles after the odometry, before it when negative
  task automatic ordering_case(int offset);
    longint start;
    int x;
    int y;
    x = $urandom_range(20, 100);
    y = $urandom_range(10, 50);
    wait_ready();
    start = cycle + 4;
    offer_odometry(odometry(256, -256, 0), start + (offset < 0 ? -offset : 0));
    offer_evidence(beat(x, y, random_deltas()), start + (offset > 0 ? offset : 0));
    wait_offers();
    if (last_evidence_cycle - last_odometry_cycle != offset)
      fail($sformatf("ordering case %0d transferred evidence at %0d, odometry at %0d",
                     offset, last_evidence_cycle, last_odometry_cycle));
    wait_frames(model.frames);
    quiesce();
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++)
        check_column(x + dx, y + dy);
  endtask

  task automatic test_ordering();
    longint start;
    logic [15:0] long_path;
    for (int offset = -3; offset <= 3; offset++)
      ordering_case(offset);

    // odometry during a long path request; an obstacle moves across the path
    long_path = request(32, 0, 7, 7);
    for (int k = 0; k < 4; k++)
      offer_evidence(beat(100, 30 + k, same_deltas(7)));
    quiesce();
    wait_ready();
    start = cycle + 2;
    offer_path(long_path, start);
    offer_odometry(odometry(-1024, 512, 700), start + 6);
    offer_path(long_path, start + 7);
    wait_offers();
    quiesce();

    // odometry and a path request in the same cycle
    wait_ready();
    start = cycle + 2;
    offer_odometry(odometry(2048, 0, 0), start);
    offer_path(long_path, start);
    quiesce();

    // evidence waiting through a warp is still seen by a later path request
    wait_ready();
    start = cycle + 2;
    offer_odometry(odometry(0, 256, -300), start);
    for (int k = 0; k < 6; k++)
      offer_evidence(beat(90 + k, 33, same_deltas(6)), start + 1 + k);
    offer_path(request(33, 0, 0, 7), start + 8);
    offer_path(request(33, 0, 0, 7), start + 1200);
    quiesce();

    // evidence and a path request in the same cycle, and one cycle apart either way
    for (int offset = -1; offset <= 1; offset++) begin
      wait_ready();
      start = cycle + 2;
      offer_evidence(beat(66, 20, same_deltas(5)), start + (offset < 0 ? 1 : 0));
      offer_evidence(beat(66, 20, same_deltas(-5)), start + (offset < 0 ? 1 : 0) + 1);
      offer_path(request(20, 0, 0, 0), start + (offset > 0 ? 1 : 0));
      offer_path(request(20, 0, 0, 0), start + (offset > 0 ? 1 : 0) + 1);
      quiesce();
    end

    // evidence long before a path request through the same word
    offer_evidence(beat(75, 21, same_deltas(4)));
    wait_offers();
    wait_cycles(300);
    offer_path(request(21, 0, 0, 1));
    quiesce();

    // two odometry transfers back to back
    wait_ready();
    start = cycle + 2;
    offer_odometry(odometry(512, 0, 0), start);
    offer_odometry(odometry(0, 0, 2000), start + 1);
    offer_evidence(beat(50, 40, same_deltas(7)), start + 1);
    wait_offers();
    if (last_odometry_cycle - last_evidence_cycle > 0)
      fail("second odometry transfer after the evidence of its cycle");
    wait_frames(model.frames);
    sweep_paths();
    quiesce();
    check_touched_columns(16);
    check_random_columns(8);
  endtask

  // random traffic on every streaming port
  task automatic random_traffic(int beats, int paths);
    for (int k = 0; k < beats; k++)
      offer_evidence(beat($urandom_range(127), $urandom_range(63), random_deltas()), cycle + k + $urandom_range(3));
    for (int k = 0; k < paths; k++)
      offer_path(random_request(), cycle + 8 * k + $urandom_range(7));
  endtask

  // a write of THRESHOLD with rst_n asserted a given number of clk cycles after the request
  task automatic register_under_core_reset(int offset);
    logic [31:0] value;
    logic [31:0] readback;
    realtime fall_time;
    realtime rise_time;
    realtime drop_time;
    value = 32'(8'(offset * 7 + 3));
    fork
      begin
        reg_access(1'b1, REG_THRESHOLD, value, readback);
        drop_time = $realtime;
      end
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(posedge clk);
        fall_time = $realtime;
        core_reset(CORE_RESET_CYCLES);
        @(posedge clk);
        rise_time = $realtime;
      end
    join
    wait_clear();
    reg_read(REG_THRESHOLD, readback);
    if (drop_time < fall_time) begin
      if (readback !== 32'd0)
        fail($sformatf("a write done before rst_n (offset %0d) survives it: THRESHOLD %h", offset, readback));
    end
    else if (drop_time > rise_time + 20.0) begin
      if (readback !== value)
        fail($sformatf("a write pending over rst_n (offset %0d) is not performed: THRESHOLD %h, expected %h", offset, readback, value));
    end
    else if (readback !== 32'd0 && readback !== value)
      fail($sformatf("THRESHOLD %h after a write around rst_n (offset %0d)", readback, offset));
    model.threshold = byte'(readback[7:0]);
  endtask

  // a write of THRESHOLD with reg_rst_n asserted a given number of reg_clk cycles after the request
  task automatic register_under_register_reset(int offset, bit hold);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] readback;
    bit acknowledged;
    bit aborted;
    int waited;
    reg_read(REG_THRESHOLD, old_value);
    value = 32'(8'(old_value[7:0] + 8'd37));
    acknowledged = 1'b0;
    aborted = 1'b0;
    fork
      begin
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= 1'b1;
        reg_addr <= REG_THRESHOLD;
        reg_wdata <= value;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (!reg_rst_n && !hold) begin
            aborted = 1'b1;
            reg_req <= 1'b0;
          end
        end while (!aborted && reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
        if (!aborted) begin
          acknowledged = reg_ack === 1'b1;
          reg_req <= 1'b0;
          do
            @(posedge reg_clk);
          while (reg_ack !== 1'b0);
        end
      end
      begin
        @(posedge reg_clk);
        repeat (offset) @(posedge reg_clk);
        reg_rst_n <= 1'b0;
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
    join
    wait (reg_rst_n === 1'b1);
    wait_cycles(60);
    reg_read(REG_THRESHOLD, readback);
    if (hold && !acknowledged)
      fail($sformatf("a request held over reg_rst_n (offset %0d) is never acknowledged", offset));
    if (acknowledged && readback !== value)
      fail($sformatf("an acknowledged write (offset %0d) is lost: THRESHOLD %h, expected %h", offset, readback, value));
    if (offset == 0 && !hold && readback !== old_value)
      fail($sformatf("a request dropped by reg_rst_n before it was taken is performed: THRESHOLD %h", readback));
    if (readback !== old_value && readback !== value)
      fail($sformatf("THRESHOLD %h after a write around reg_rst_n (offset %0d)", readback, offset));
    model.threshold = byte'(readback[7:0]);
  endtask

  // an offer on every port in the first cycle after rst_n ends
  task automatic offers_at_release();
    offer_evidence(beat(64, 32, same_deltas(3)), cycle);
    offer_odometry(odometry(0, 0, 0), cycle);
    offer_path(request(32, 0, 1, 0), cycle);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit reached;

    // rst_n alone in mid-traffic, at its minimum length, with offers waiting through it
    for (int trial = 0; trial < 2; trial++) begin
      fill_grid(200, 4);
      random_traffic(300, 6);
      result_stall_percent = 30;
      wait_cycles(150 + $urandom_range(200));
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          wait_cycles(CORE_RESET_CYCLES);
          offers_at_release();
        end
      join
      result_stall_percent = 0;
      quiesce();
      check_touched_columns(6);
      check_random_columns(2);
    end

    // reg_rst_n alone in mid-traffic; the core goes on
    fill_grid(100, 2);
    random_traffic(400, 8);
    wait_cycles(100);
    register_reset(REGISTER_RESET_CYCLES);
    check_register(REG_ID, ID_VALUE, "ID");
    quiesce();
    check_touched_columns(6);

    // an access in the first reg_clk cycle after reg_rst_n ends
    fork
      register_reset(REGISTER_RESET_CYCLES);
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        reg_write_value(REG_THRESHOLD, 32'h0000_0011);
      end
    join
    model.threshold = 8'h11;
    check_register(REG_THRESHOLD, 32'h0000_0011, "THRESHOLD");

    // an access in the first cycle after rst_n ends, and one raised during it
    fork
      core_reset(40);
      begin
        wait_cycles(10);
        reg_write_value(REG_THRESHOLD, 32'h0000_0022);
        if (since_release < 0)
          fail("a register access raised during rst_n is acknowledged before its release");
      end
    join
    check_register(REG_THRESHOLD, 32'h0000_0022, "THRESHOLD");
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_read(REG_STATUS, value);
        if (value[STATUS_READY])
          fail("STATUS shows ready during the clear pass");
      end
    join
    wait_clear();
    wait_status(STATUS_READY, 1'b1, 100, reached);
    if (!reached)
      fail("STATUS never shows ready after the clear pass");
    model.threshold = 8'h00;

    // both resets together, at their minimum lengths, in either order, from random traffic
    for (int order = 0; order < 3; order++) begin
      fill_grid(150, 3);
      random_traffic(200, 4);
      wait_cycles(100 + $urandom_range(100));
      fork
        begin
          if (order == 1)
            wait_cycles(7);
          core_reset(CORE_RESET_CYCLES);
          wait_cycles(CORE_RESET_CYCLES);
        end
        begin
          if (order == 2)
            wait_cycles(9);
          register_reset(REGISTER_RESET_CYCLES);
        end
        begin
          wait_cycles(CORE_RESET_CYCLES + (order == 1 ? 7 : 0));
          offers_at_release();
        end
      join
      check_register(REG_THRESHOLD, 32'd0, "THRESHOLD");
      check_register(REG_SATURATION, SATURATION_RESET, "SATURATION");
      check_register(REG_FRAMES, 32'd0, "FRAMES");
      quiesce();
      check_touched_columns(4);
    end

    // rst_n in each clk cycle of a register write
    for (int offset = 0; offset < 48; offset++)
      register_under_core_reset(offset);

    // reg_rst_n in each reg_clk cycle of a register write, dropped or held by the requester
    for (int offset = 0; offset < 10; offset++) begin
      register_under_register_reset(offset, 1'b0);
      register_under_register_reset(offset, 1'b1);
    end

    random_traffic(200, 4);
    quiesce();
    check_touched_columns(4);
  endtask

  // capture pulses in test mode

  // test_mode changes only while clk and reg_clk are both low, so that no clock multiplexer cuts a pulse
  task automatic switch_test_mode(bit level);
    @(negedge reg_clk);
    @(negedge clk);
    test_mode = level;
  endtask

  function automatic logic [18:0] core_outputs();
    return {stereo_ready, odom_ready, path_ready, result_valid, result_data};
  endfunction

  function automatic logic [32:0] register_outputs();
    return {reg_ack, reg_rdata};
  endfunction

  // CYCLE less the clk edges that reached the core since the release, read from a reg_clk edge so that the
  // request synchronizer spreads it by one cycle at most
  task automatic cycle_offset(output longint offset);
    logic [31:0] value;
    longint edges;
    @(posedge reg_clk);
    edges = cycle - release_cycle - frozen_cycles + capture_pulses;
    reg_read(REG_CYCLE, value);
    offset = longint'(value) - edges;
  endtask

  task automatic wait_register_ack(bit level);
    int waited = 0;
    while (reg_ack !== level && waited < REGISTER_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== level)
      fail($sformatf("reg_ack never %s after test mode", level ? "rises" : "falls"));
  endtask

  // the port moves once for each result taken, since the waiting results differ from one another
  task automatic result_moved(int capture);
    if (expected_results.size() == 0) begin
      fail($sformatf("the result port moves in capture %0d with no result waiting", capture));
      return;
    end
    void'(expected_results.pop_front());
    result_count++;
    if (expected_results.size() > 0 && (result_valid !== 1'b1 || result_data !== expected_results[0]))
      fail($sformatf("capture %0d shows result %b %h, expected %h", capture, result_valid, result_data, expected_results[0]));
    if (expected_results.size() == 0 && result_valid !== 1'b0)
      fail($sformatf("result_valid stays high in capture %0d after the last result", capture));
  endtask

  // a pulse on rst_n clears both controllers' pulse shift registers and its release opens a capture window.
  // scan_en stays low, because a shift edge would move every flop of the scan-inserted netlist, and both
  // domains sample rst_n only on their capture pulses, after the release, so nothing else is reset.
  task automatic capture(input int number, output int result_moves, output bit register_moved);
    logic [18:0] core_held;
    logic [32:0] register_held;
    logic [16:0] result_seen;
    core_held = core_outputs();
    register_held = register_outputs();
    result_moves = 0;
    register_moved = 1'b0;

    @(posedge clk);
    rst_n <= 1'b0;
    repeat (CAPTURE_RESET_CYCLES) begin
      @(negedge clk);
      if (core_outputs() !== core_held) begin
        fail($sformatf("a core port output moves while rst_n is low in capture %0d", number));
        core_held = core_outputs();
      end
      if (register_outputs() !== register_held) begin
        fail($sformatf("reg_ack or reg_rdata moves while rst_n is low in capture %0d", number));
        register_held = register_outputs();
      end
    end
    @(posedge clk);
    rst_n <= 1'b1;

    result_seen = {result_valid, result_data};
    repeat (CAPTURE_WINDOW_CYCLES) begin
      @(negedge clk);
      if ({result_valid, result_data} !== result_seen) begin
        result_moves++;
        result_moved(number);
        result_seen = {result_valid, result_data};
      end
      if (register_outputs() !== register_held)
        register_moved = 1'b1;
    end
  endtask

  // each capture enable holds the value that it started with, since only the scan chain loads it, so a
  // domain gets no pulse in any capture or the full count in every one
  task automatic capture_test(bit atspeed);
    int pulses;
    int core_pulses;
    int expected_moves;
    int result_moves;
    bit register_moved;
    bit register_enabled;
    int register_step;
    int register_done;
    int waited;
    longint offset_before;
    longint offset_after;
    pulses = atspeed ? 2 : 1;

    // five different results waiting
    for (int k = 0; k < 5; k++)
      for (int n = 0; n < 40; n++)
        offer_evidence(beat(64, 6 + 12 * k, same_deltas(7)));
    quiesce();
    result_stall_percent = 100;
    for (int k = 0; k < 5; k++)
      offer_path(request(6 + 12 * k, 0, 0, 0));
    wait_offers();
    wait_cycles(400);
    if (expected_results.size() != 5 || result_valid !== 1'b1 || result_data !== expected_results[0])
      fail("five results do not wait at the result port before test mode");
    cycle_offset(offset_before);

    // a read left acknowledged
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= REG_ID;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
      fail($sformatf("the read of ID before test mode gives reg_ack %b, data %h", reg_ack, reg_rdata));

    // both domains stopped
    capturing = 1'b1;
    test_atspeed = atspeed;
    switch_test_mode(1'b1);
    result_ready <= 1'b1;
    reg_req <= 1'b0;

    core_pulses = -1;
    register_enabled = 1'b0;
    register_step = 0;
    register_done = -1;
    for (int k = 0; k < CAPTURES; k++) begin
      expected_moves = core_pulses < expected_results.size() ? core_pulses : expected_results.size();
      capture(k, result_moves, register_moved);

      // core side at the result port
      if (core_pulses < 0) begin
        if (result_moves != 0 && result_moves != pulses)
          fail($sformatf("the first capture gives the core %0d pulses, expected 0 or %0d", result_moves, pulses));
        core_pulses = result_moves;
      end
      else if (result_moves != expected_moves)
        fail($sformatf("capture %0d takes %0d results, expected %0d", k, result_moves, expected_moves));
      capture_pulses += core_pulses;

      // register side, a stepped read
      if (k == 0)
        register_enabled = register_moved;
      else if (!register_enabled && register_moved)
        fail($sformatf("the register port moves in capture %0d after a first capture without a pulse", k));
      if (register_enabled) begin
        case (register_step)
          0: begin
            if (reg_ack !== 1'b0)
              fail("reg_ack stays high after the register side's first capture pulse");
            reg_req <= 1'b1;
            reg_addr <= REG_SATURATION;
            register_step = 1;
          end
          1: begin
            if (reg_ack === 1'b1) begin
              if (core_pulses == 0)
                fail("a read is acknowledged in test mode without core pulses");
              if (reg_rdata !== SATURATION_RESET)
                fail($sformatf("the read of SATURATION in test mode gives %h", reg_rdata));
              reg_req <= 1'b0;
              register_step = 2;
            end
          end
          2: begin
            if (reg_ack === 1'b0) begin
              register_step = 3;
              register_done = k;
            end
          end
          default: ;
        endcase
      end
    end
    if (register_enabled && core_pulses > 0 && register_step != 3)
      fail($sformatf("the read in test mode is not finished after %0d captures", CAPTURES));
    $display("test mode, test_atspeed %b: %0d core pulses a capture, register side pulsed %b, read over in capture %0d",
             atspeed, core_pulses, register_enabled, register_done);

    // the capture enables keep their value through both capture tests, so at speed a domain has twice the
    // pulses that it had at test_atspeed 0, or none in both
    core_capture_pulses[atspeed] = core_pulses;
    register_capture_pulsed[atspeed] = int'(register_enabled);
    if (core_capture_pulses[0] >= 0 && core_capture_pulses[1] >= 0 &&
        core_capture_pulses[1] != 2 * core_capture_pulses[0])
      fail($sformatf("the core has %0d pulses a capture at speed and %0d at test_atspeed 0, expected twice as many",
                     core_capture_pulses[1], core_capture_pulses[0]));
    if (register_capture_pulsed[0] >= 0 && register_capture_pulsed[1] >= 0 &&
        register_capture_pulsed[1] != register_capture_pulsed[0])
      fail($sformatf("the register side pulsed %0d at speed and %0d at test_atspeed 0, with the same capture enable",
                     register_capture_pulsed[1], register_capture_pulsed[0]));

    switch_test_mode(1'b0);
    test_atspeed = 1'b0;
    capturing = 1'b0;
    result_stall_percent = 0;

    // handshake ends on the functional clocks
    if (reg_req === 1'b1) begin
      wait_register_ack(1'b1);
      if (reg_rdata !== SATURATION_RESET)
        fail($sformatf("the read of SATURATION after test mode gives %h", reg_rdata));
      reg_req <= 1'b0;
    end
    wait_register_ack(1'b0);

    // CYCLE counts capture pulses only
    cycle_offset(offset_after);
    if (offset_after < offset_before - 1 || offset_after > offset_before + 1)
      fail($sformatf("CYCLE after test mode is %0d edges off its count, %0d before it", offset_after, offset_before));
    quiesce();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    longint low;
    longint high;
    longint first;
    longint last;
    logic [31:0] high_word;
    int place;
    bit reached;

    // reset values
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_CTRL, 32'd0, "CTRL");
    check_register(REG_STATUS, 32'd1, "STATUS");
    check_register(REG_THRESHOLD, 32'd0, "THRESHOLD");
    check_register(REG_SATURATION, SATURATION_RESET, "SATURATION");
    check_register(REG_FRAMES, 32'd0, "FRAMES");
    check_register(REG_WARP_FIRST, 32'd0, "WARP_FIRST");
    check_register(REG_WARP_LAST, 32'd0, "WARP_LAST");
    check_register(REG_DEBUG_ADDR, 32'd0, "DEBUG_ADDR");
    check_register(REG_DEBUG_DATA0, 32'd0, "DEBUG_DATA0");
    check_register(REG_DEBUG_DATA1, 32'd0, "DEBUG_DATA1");

    // CYCLE lies between the cycles at request and acknowledge
    for (int k = 0; k < 4; k++) begin
      low = cycle - release_cycle;
      reg_read(REG_CYCLE, value);
      high = cycle - release_cycle;
      if (value < low || value > high)
        fail($sformatf("CYCLE reads %0d, outside %0d to %0d", value, low, high));
    end

    // read/write registers keep their own bits
    reg_write_value(REG_THRESHOLD, 32'hFFFF_FF85);
    check_register(REG_THRESHOLD, 32'h0000_0085, "THRESHOLD");
    reg_write_value(REG_SATURATION, 32'hABCD_6A9C);
    check_register(REG_SATURATION, 32'h0000_6A9C, "SATURATION");
    reg_write_value(REG_DEBUG_ADDR, 32'hFFFF_FFFF);
    check_register(REG_DEBUG_ADDR, 32'h0000_3F7F, "DEBUG_ADDR");

    // read-only registers ignore writes, CTRL reads 0
    reg_write_value(REG_ID, 32'h1234_5678);
    reg_write_value(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_value(REG_FRAMES, 32'h0000_0005);
    reg_write_value(REG_CYCLE, 32'h0000_0000);
    reg_write_value(REG_WARP_FIRST, 32'h0000_0077);
    reg_write_value(REG_WARP_LAST, 32'h0000_0099);
    reg_write_value(REG_DEBUG_DATA0, 32'hFFFF_FFFF);
    reg_write_value(REG_DEBUG_DATA1, 32'hFFFF_FFFF);
    reg_write_value(REG_CTRL, 32'hFFFF_FFFE);
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_FRAMES, 32'd0, "FRAMES");
    check_register(REG_WARP_FIRST, 32'd0, "WARP_FIRST");
    check_register(REG_WARP_LAST, 32'd0, "WARP_LAST");
    check_register(REG_CTRL, 32'd0, "CTRL");
    reg_read(REG_STATUS, status);
    if (status !== 32'h0000_0011)
      fail($sformatf("STATUS %h after writes to read-only registers and to CTRL without bit 0", status));
    reg_read(REG_CYCLE, value);
    if (value < 100)
      fail($sformatf("CYCLE %0d after a write to it", value));
    reg_read(REG_DEBUG_DATA0, value);
    if (value !== 32'd0)
      fail($sformatf("DEBUG_DATA0 %h after a debug read of an empty grid", value));

    // unmapped indices read 0 and ignore writes
    for (int k = 0; k < 9; k++) begin
      logic [7:0] address;
      address = k == 0 ? 8'h0C : k == 1 ? 8'h0F : k == 2 ? 8'h10 : k == 3 ? 8'h13 : k == 4 ? 8'h14 :
                k == 5 ? 8'h43 : k == 6 ? 8'h80 : k == 7 ? 8'h83 : 8'hFF;
      reg_write_value(address, 32'hFFFF_FFFF);
      check_register(address, 32'd0, $sformatf("unmapped %h", address));
    end
    check_register(REG_THRESHOLD, 32'h0000_0085, "THRESHOLD");
    check_register(REG_SATURATION, 32'h0000_6A9C, "SATURATION");

    // back-to-back accesses
    for (int k = 0; k < 8; k++) begin
      reg_write_value(REG_THRESHOLD, 32'(k * 29));
      check_register(REG_THRESHOLD, {24'd0, 8'(k * 29)}, "THRESHOLD");
    end
    reg_write_value(REG_SATURATION, SATURATION_RESET);
    reg_write_value(REG_THRESHOLD, 32'd0);
    model.threshold = 0;

    // reads during traffic, and the frame registers
    fill_grid(600, 8);
    random_traffic(600, 12);
    offer_odometry(odometry(300, 200, 1500), cycle + 200);
    result_stall_percent = 20;
    register_pace = 3;
    for (int k = 0; k < 12; k++) begin
      check_register(REG_ID, ID_VALUE, "ID");
      check_register(REG_THRESHOLD, 32'd0, "THRESHOLD");
      low = cycle - release_cycle;
      reg_read(REG_CYCLE, value);
      high = cycle - release_cycle;
      if (value < low || value > high)
        fail($sformatf("CYCLE reads %0d during traffic, outside %0d to %0d", value, low, high));
    end
    result_stall_percent = 0;
    wait_offers();
    wait_frames(1);
    check_warp_cycles(1, first, last);
    reg_read(REG_CYCLE, value);
    if (value <= last)
      fail($sformatf("CYCLE %0d is not after WARP_LAST %0d", value, last));
    quiesce();
    check_touched_columns(6);

    // a debug read sets its done bit, and the data registers hold the column
    check_column(127, 63);
    check_touched_columns(2);

    // a second DEBUG_ADDR write while the first read waits for a warp replaces its address
    offer_odometry(odometry(-200, 100, 20000));
    wait_offers();
    place = 128 * 5 + 3;
    for (int k = 0; k < 1000 && (model.column(place % 128, place / 128) == 0 ||
                                 model.column(place % 128, place / 128) == model.column(3, 5)); k++)
      place = $urandom_range(128 * 64 - 1);
    if (model.column(place % 128, place / 128) == model.column(3, 5))
      fail("no column differs from (3, 5) after the warp");
    wait_status(STATUS_WARP, 1'b1, 200, reached);
    reg_write_value(REG_DEBUG_ADDR, {18'd0, 6'd5, 1'b0, 7'd3});
    reg_write_value(REG_DEBUG_ADDR, {18'd0, 6'(place / 128), 1'b0, 7'(place % 128)});
    read_status(status);
    if (!status[STATUS_WARP])
      fail("the warp ended before the second DEBUG_ADDR write could be checked");
    if (status[STATUS_DEBUG_DONE])
      fail($sformatf("STATUS %h shows a debug read done during a warp", status));
    wait_status(STATUS_DEBUG_DONE, 1'b1, 1000, reached);
    if (!reached)
      fail("the replaced debug read is never done");
    reg_read(REG_DEBUG_DATA0, value);
    reg_read(REG_DEBUG_DATA1, high_word);
    if ({high_word, value} !== model.column(place % 128, place / 128))
      fail($sformatf("replaced debug read of (%0d, %0d) gives %h, expected %h", place % 128, place / 128,
                     {high_word, value}, model.column(place % 128, place / 128)));
    check_register(REG_DEBUG_ADDR, {18'd0, 6'(place / 128), 1'b0, 7'(place % 128)}, "DEBUG_ADDR");
    wait_frames(model.frames);
    register_pace = 0;

    // capture pulses in test mode, one and then two at speed
    capture_test(1'b0);
    capture_test(1'b1);
    check_touched_columns(4);
  endtask

  // the capture tests alone, for the run that starts every variable at one (+verilator+rand+reset+1), so
  // that the capture enables are 1 and both domains pulse; from zeros they would be 0 and no pulse would come
  task automatic test_capture();
    if (start_probe === '0)
      fail("the capture run starts from zeros, so its capture enables are 0 and it shows no capture pulse");
    capture_test(1'b0);
    capture_test(1'b1);
    if (start_probe === '1) begin
      if (core_capture_pulses[0] != 1 || register_capture_pulsed[0] != 1)
        fail($sformatf("from an all-ones start the core has %0d pulses a capture and the register side pulsed %0d, expected 1 and 1",
                       core_capture_pulses[0], register_capture_pulsed[0]));
    end
    else if (start_probe !== '0)
      $display("capture run from a random start: the pulse counts are held to each other");
    check_touched_columns(4);
  endtask

  task automatic bist_and_check(bit during_warp);
    logic [31:0] status;
    longint requested;
    bit reached;
    if (during_warp) begin
      offer_odometry(odometry(-333, 777, 3000));
      wait_offers();
      wait_status(STATUS_WARP, 1'b1, 200, reached);
      if (!reached)
        fail("STATUS never shows the warp active");
    end
    else begin
      for (int k = 0; k < 40; k++)
        offer_evidence(beat(64 + k, 30 + k % 5, same_deltas(6)));
      offer_path(request(30, 1, 7, 7));
      offer_path(request(20, -2, 7, 7));
      wait_offers();
    end

    // transfers accepted before the request complete first, on the old grid
    requested = cycle;
    reg_write_value(REG_CTRL, 32'd1);
    model.clear();
    touched.delete();

    // transfers after the acknowledge wait, then act on the cleared grid
    for (int k = 0; k < 6; k++)
      offer_evidence(beat(10 + k, 50, same_deltas(-3 + k)));
    offer_path(request(50, 0, 1, 7));
    read_status(status);
    if (!status[STATUS_BIST_ACTIVE] || status[STATUS_BIST_DONE])
      fail($sformatf("STATUS %h after a BIST request, expected requested and not done", status));

    // a second request while the first is pending or running is ignored
    wait_status(STATUS_WARP, 1'b0, 400, reached);
    reg_write_value(REG_CTRL, 32'd1);

    wait_status(STATUS_BIST_DONE, 1'b1, 2000, reached);
    if (!reached)
      fail("STATUS never shows BIST done");
    if (cycle - requested < BIST_CYCLES)
      fail($sformatf("BIST done after %0d cycles, fewer than %0d", cycle - requested, BIST_CYCLES));
    for (int k = 0; k < 4; k++) begin
      read_status(status);
      if (status[STATUS_BIST_ACTIVE] || !status[STATUS_BIST_DONE] || status[15:8] != 0 || !status[STATUS_READY])
        fail($sformatf("STATUS %h after BIST, expected done without fails and no second run", status));
    end
    if (during_warp)
      wait_frames(model.frames);
    quiesce();
  endtask

  // STATUS after rst_n alone shows ready and nothing of an earlier BIST
  task automatic check_status_after_reset(string when);
    logic [31:0] status;
    bit reached;
    wait_clear();
    wait_status(STATUS_READY, 1'b1, 100, reached);
    read_status(status);
    if (status !== 32'h0000_0001)
      fail($sformatf("STATUS %h after rst_n %s, expected 00000001", status, when));
    check_random_columns(2);
  endtask

  task automatic bist_under_core_reset();
    logic [31:0] status;
    bit reached;

    // after a finished BIST
    read_status(status);
    if (!status[STATUS_BIST_DONE])
      fail($sformatf("STATUS %h before rst_n, expected BIST done", status));
    core_reset(CORE_RESET_CYCLES);
    check_status_after_reset("after a finished BIST");
    bist_and_check(1'b0);
    check_random_columns(4);

    // in the middle of BIST, with transfers waiting
    fill_grid(100, 2);
    quiesce();
    reg_write_value(REG_CTRL, 32'd1);
    wait_status(STATUS_BIST_ACTIVE, 1'b1, 400, reached);
    if (!reached)
      fail("STATUS never shows BIST active");
    for (int k = 0; k < 6; k++)
      offer_evidence(beat(20 + k, 40, same_deltas(2 + k)));
    offer_path(request(40, 0, 1, 7));
    wait_cycles($urandom_range(200, 4000));
    core_reset(CORE_RESET_CYCLES);
    check_status_after_reset("in the middle of BIST");
    quiesce();
    check_touched_columns(4);
    bist_and_check(1'b0);
    check_random_columns(4);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    bit reached;
    fill_grid(800, 12);
    quiesce();
    bist_and_check(1'b0);
    check_touched_columns(6);
    check_random_columns(6);
    set_threshold(-1);
    sweep_paths();
    set_threshold(0);
    sweep_paths();
    quiesce();

    fill_grid(400, 6);
    quiesce();
    bist_and_check(1'b1);
    check_random_columns(6);
    set_threshold(-1);
    sweep_paths();
    quiesce();
    set_threshold(0);
    fill_grid(200, 4);
    quiesce();
    check_touched_columns(6);

    // rst_n alone after BIST and during it
    bist_under_core_reset();

    // a request during the clear pass runs after it, ahead of the first transfers
    fill_grid(200, 4);
    quiesce();
    core_reset(CORE_RESET_CYCLES);
    offers_at_release();
    for (int k = 0; k < 10; k++)
      offer_evidence(beat(60 + k, 12, random_deltas()));
    offer_path(request(12, 0, 0, 1));
    reg_write_value(REG_CTRL, 32'd1);
    if (since_release < 0 || since_release > CLEAR_CYCLES)
      fail($sformatf("BIST request not made during the clear pass (%0d cycles after the release)", since_release));
    wait_status(STATUS_BIST_DONE, 1'b1, 2000, reached);
    if (!reached)
      fail("STATUS never shows BIST done after a request in the clear pass");
    if (since_release < CLEAR_CYCLES + BIST_CYCLES)
      fail($sformatf("BIST done %0d cycles after the release, before the clear pass and BIST could end", since_release));
    read_status(status);
    if (status[STATUS_BIST_ACTIVE] || !status[STATUS_BIST_DONE] || status[15:8] != 0 || !status[STATUS_READY])
      fail($sformatf("STATUS %h after BIST from the clear pass, expected done without fails", status));
    quiesce();
    check_touched_columns(8);
  endtask

  task automatic test_random();
    int dtheta;
    for (int round = 0; round < 5; round++) begin
      valid_gap_percent = $urandom_range(40);
      result_stall_percent = $urandom_range(60);
      register_pace = $urandom_range(3);
      random_traffic(300 + $urandom_range(300), 4 + $urandom_range(8));
      fill_grid(100, 4);
      for (int k = 0; k < 1 + (round % 2); k++) begin
        dtheta = chance(70) ? int'($urandom_range(8192)) - 4096 : int'($urandom_range(24000)) - 12000;
        offer_odometry(odometry(int'($urandom_range(4096)) - 2048, int'($urandom_range(4096)) - 2048, dtheta),
                       cycle + $urandom_range(600));
      end
      random_paths(4);
      if (round == 2)
        set_threshold(byte'(int'($urandom_range(20)) - 10));
      if (round == 3)
        set_saturation(byte'(-90 + int'($urandom_range(20))), byte'(80 + int'($urandom_range(20))));
      quiesce();
      valid_gap_percent = 0;
      result_stall_percent = 0;
      check_touched_columns(5);
      check_random_columns(2);
    end
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    fork
      core_reset(20);
      register_reset(10);
    join
    wait_clear();

    case (test_name)
      "workload": test_workload();
      "forwarding": test_forwarding();
      "saturation": test_saturation();
      "rotation": test_rotation();
      "ordering": test_ordering();
      "resets": test_resets();
      "registers": test_registers();
      "bist": test_bist();
      "capture": test_capture();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    quiesce();
    wait_cycles(20);
    if (evidence_count == 0 && test_name != "registers")
      fail("no evidence was transferred");
    $display("test %s: %0d evidence beats, %0d odometry, %0d path requests, %0d results, %0d cycles",
             test_name, evidence_count, odometry_count, path_count, result_count, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog at %.1f ns in test %s", $realtime, test_name);
    $finish;
  end

endmodule
