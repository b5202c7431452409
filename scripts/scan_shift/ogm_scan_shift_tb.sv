`timescale 1ns/1ps

module ogm_scan_shift_tb;

  localparam real SCAN_PERIOD = 10.0;
  localparam real STEP = 0.5;
  localparam real SETTLE = 0.2;
  localparam int MOST_REPORTS = 10;

  // design ports
  // functional inputs hold random values, so the capture sees varied logic

`ifdef TOP_LEVEL
  localparam int SCAN_PORTS = 16;
`else
  localparam int SCAN_PORTS = 2;
`endif

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

`ifdef TOP_LEVEL
  logic scan_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic functional_clocks = 1'b0;
  logic [44:0] stereo_data;
  logic [47:0] odom_data;
  logic [15:0] path_data;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [5:0] control;

  ogm dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .stereo_valid(control[0]),
    .stereo_ready(),
    .stereo_data (stereo_data),
    .odom_valid  (control[1]),
    .odom_ready  (),
    .odom_data   (odom_data),
    .path_valid  (control[2]),
    .path_ready  (),
    .path_data   (path_data),
    .result_valid(),
    .result_ready(control[3]),
    .result_data (),
    .reg_req     (control[4]),
    .reg_write   (control[5]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_clk    (scan_clk),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .test_atspeed(1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    {stereo_data, odom_data, path_data, reg_addr, reg_wdata, control} = {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // The functional clocks run in the last load cycles, so that the
  // controllers' pulse registers, which are not on the chains, drain before
  // the capture; they stop otherwise to shorten the run. They are offset by
  // a quarter step from every scan_clk edge.
  initial begin
    #(STEP / 2);
    forever #(STEP) if (functional_clocks) clk = ~clk;
  end

  initial begin
    #(STEP / 2);
    forever #(5 * STEP) if (functional_clocks) reg_clk = ~reg_clk;
  end

  `define SCAN_CLOCK scan_clk
`else
  logic rst_n;
  logic [6:0] upd_x;
  logic [5:0] upd_y;
  logic [3:0] upd_delta;
  logic [5:0] qry_row;
  logic [3:0] qry_word;
  logic [2:0] qry_col;
  logic [25:0] warp_origin_x;
  logic [25:0] warp_origin_y;
  logic [17:0] warp_cos;
  logic [17:0] warp_sin;
  logic [7:0] cfg_threshold;
  logic [7:0] cfg_sat_min;
  logic [7:0] cfg_sat_max;
  logic [5:0] control;

  ogm_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .upd_valid    (control[0]),
    .upd_x        (upd_x),
    .upd_y        (upd_y),
    .upd_delta    (upd_delta),
    .qry_valid    (control[1]),
    .qry_row      (qry_row),
    .qry_word     (qry_word),
    .qry_raw      (control[2]),
    .qry_col      (qry_col),
    .qry_occ      (),
    .qry_occ_valid(),
    .warp_start   (control[3]),
    .warp_origin_x(warp_origin_x),
    .warp_origin_y(warp_origin_y),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_write   (),
    .warp_done    (),
    .clear_done   (),
    .cfg_threshold(cfg_threshold),
    .cfg_sat_min  (cfg_sat_min),
    .cfg_sat_max  (cfg_sat_max),
    .bist_start   (control[4]),
    .bist_done    (),
    .bist_fail    (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    {upd_x, upd_y, upd_delta, qry_row, qry_word, qry_col, warp_origin_x, warp_origin_y, warp_cos, warp_sin,
     cfg_threshold, cfg_sat_min, cfg_sat_max, control, rst_n} = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  `define SCAN_CLOCK clk
`endif

  int errors [string];
  int reports = 0;

  function automatic void fail(string check, string text);
    if (!errors.exists(check))
      errors[check] = 0;
    errors[check]++;
    if (reports < MOST_REPORTS) begin
      reports++;
      $display("FAIL (%s) %s at %.1f ns", check, text, $realtime);
    end
  endfunction

  // macros while shifting
  int macro_edges = 0;
  int capture_writes = 0;

  function automatic void macro_edge(int macro, logic chip_enable, logic write_enable);
    macro_edges++;
    if (scan_en === 1'b1 && chip_enable !== 1'b0)
      fail("c", $sformatf("%s clocked with ce_in %b we_in %b while scan_en is high", MACRO_NAME[macro], chip_enable, write_enable));
    else if (chip_enable === 1'b1 && write_enable === 1'b1)
      capture_writes++;
  endfunction

  `include "netlist.svh"

  // patterns
  localparam int SHIFTS = 2 * LONGEST;

  logic [SHIFTS-1:0] first_pattern [CHAINS];
  logic [SHIFTS-1:0] second_pattern [CHAINS];
  logic [LONGEST-1:0] expected [CHAINS];
  int clock_count [CHAINS][LONGEST];
  int shift_checks = 0;

  // one shift cycle, entered and left with the scan clock low
  task automatic shift(input int cycle, input bit unload);
    logic [CHAINS-1:0] seen;
    logic [SHIFTS-1:0] pattern [CHAINS];
    string check;
    pattern = unload ? second_pattern : first_pattern;
    check = unload ? "d" : "a";
    for (int c = 0; c < CHAINS; c++)
      scan_in[PORT[c]] = pattern[c][cycle];
    #(SCAN_PERIOD / 2 - 1.0);
    for (int c = 0; c < CHAINS; c++) begin
      seen[c] = scan_out[PORT[c]];
      if (cycle >= LENGTH[c]) begin
        shift_checks++;
        if (seen[c] !== (pattern[c][cycle - LENGTH[c]] ^ THROUGH[c]))
          fail(check, $sformatf("chain %0d, cycle %0d: scan_out %b, shifted in %0d cycles earlier as %b",
                                PORT[c], cycle, seen[c], LENGTH[c], pattern[c][cycle - LENGTH[c]]));
      end else if (unload) begin
        int position = LENGTH[c] - 1 - cycle;
        if (seen[c] !== (expected[c][position] ^ THROUGH[c] ^ IN_PARITY[c][position]))
          fail("b", $sformatf("chain %0d, position %0d: unloaded %b, captured state should be %b",
                              PORT[c], position, seen[c] ^ THROUGH[c] ^ IN_PARITY[c][position], expected[c][position]));
      end
    end
    if (macro_chip_enables() !== '0)
      fail("c", $sformatf("chip enables %b while scan_en is high", macro_chip_enables()));
    #1.0 `SCAN_CLOCK = 1'b1;
    #(SCAN_PERIOD / 2) `SCAN_CLOCK = 1'b0;
  endtask

  // one step of the capture window, with the clock levels that it sets
  task automatic capture_step(input logic scan_level, input logic clk_level, input logic reg_clk_level);
    logic [LONGEST-1:0] d_before [CHAINS];
    logic [LONGEST-1:0] clk_before [CHAINS];
    d_before = flop_d;
    clk_before = flop_clk;
`ifdef TOP_LEVEL
    scan_clk = scan_level;
    clk = clk_level;
    reg_clk = reg_clk_level;
`else
    clk = scan_level;
`endif
    #(SETTLE);
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < LENGTH[c]; k++)
        if (clk_before[c][k] === 1'b0 && flop_clk[c][k] === 1'b1) begin
          clock_count[c][k]++;
          expected[c][k] = d_before[c][k];
        end
    #(STEP - SETTLE);
  endtask

  task automatic capture();
    int captured = 0;
    int held = 0;
    int again = 0;
    expected = flop_state;
    foreach (clock_count[c, k])
      clock_count[c][k] = 0;
    scan_en = 1'b0;
    #(STEP);
`ifdef TOP_LEVEL
    // one scan_clk pulse starts the controllers, and the functional clocks
    // then run long enough for a pulse from each enabled controller
    functional_clocks = 1'b0;
    clk = 1'b0;
    reg_clk = 1'b0;
    #(STEP);
    for (int step = 0; step < 120; step++)
      capture_step(step < 10, step % 2 == 1, step % 10 >= 5);
    capture_step(1'b0, 1'b0, 1'b0);
`else
    for (int step = 0; step < 20; step++)
      capture_step(step < 10, 1'b0, 1'b0);
`endif
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < LENGTH[c]; k++) begin
        if (clock_count[c][k] == 0)
          held++;
        else
          captured++;
        if (clock_count[c][k] > 1)
          again++;
      end
    $display("capture: %0d flops took their D input, %0d were not clocked and hold, %0d clocked more than once",
             captured, held, again);
    if (captured == 0)
      fail("b", "no flop was clocked in the capture");
    if (again != 0)
      fail("b", $sformatf("%0d flops clocked more than once in the capture", again));
`ifdef TOP_LEVEL
    check_domains();
`endif
    scan_en = 1'b1;
    #(SCAN_PERIOD / 2 - STEP);
  endtask

`ifdef TOP_LEVEL
  // capture enables
  string domain = "core";

  // the first pattern's bit that a flop holds after the load
  task automatic load_bit(input int where [2], input bit value, input string name);
    int c;
    int position;
    for (c = 0; c < CHAINS && PORT[c] != where[0]; c++);
    if (c == CHAINS) begin
      fail("e", $sformatf("no chain from scan_in[%0d] for %s", where[0], name));
      return;
    end
    position = where[1];
    first_pattern[c][SHIFTS - 1 - position] = value ^ IN_PARITY[c][position];
    $display("%s: chain %0d position %0d loaded with %b", name, where[0], position, value);
  endtask

  function automatic void check_domains();
    int core = 0;
    int register = 0;
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < LENGTH[c]; k++) begin
        if (CORE_DOMAIN[c][k] && clock_count[c][k] != 0)
          core++;
        if (REGISTER_DOMAIN[c][k] && clock_count[c][k] != 0)
          register++;
      end
    $display("capture with the %s domain enabled: %0d core flops and %0d register flops clocked", domain, core, register);
    if (domain == "core" && (core == 0 || register != 0))
      fail("e", $sformatf("core capture clocked %0d core and %0d register flops", core, register));
    if (domain == "register" && (register == 0 || core != 0))
      fail("e", $sformatf("register capture clocked %0d core and %0d register flops", core, register));
  endfunction
`endif

  // xorshift, so that both patterns are the same in every simulator
  int unsigned seed = 32'h2545_f491;

  function automatic bit random_bit();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed[31];
  endfunction

  initial begin
    int unsigned run_seed = 0;
    bit crossed;
    void'($value$plusargs("seed=%d", run_seed));
    seed ^= run_seed * 32'h9e37_79b9;
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < SHIFTS; t++) begin
        first_pattern[c][t] = random_bit();
        second_pattern[c][t] = random_bit();
      end
`ifdef TOP_LEVEL
    // +crossed_enables loads each enable with the other's value, so the
    // domain check must fail
    void'($value$plusargs("domain=%s", domain));
    crossed = $test$plusargs("crossed_enables");
    if (CORE_ENABLE[0] < 0 || REGISTER_ENABLE[0] < 0)
      fail("e", "a capture enable is on no chain");
    else begin
      load_bit(CORE_ENABLE, (domain == "core") ^ crossed, "core capture enable");
      load_bit(REGISTER_ENABLE, (domain == "register") ^ crossed, "register capture enable");
    end

    // A controller pulses when its capture start register rises. Where that
    // register is on a chain, a 1 left in it by the load means no pulse.
    if (CORE_START[0] >= 0)
      load_bit(CORE_START, 1'b0, "core capture start");
    if (REGISTER_START[0] >= 0)
      load_bit(REGISTER_START, 1'b0, "register capture start");
`endif
    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d flops, scan_in[%0d] to scan_out[%0d]", PORT[c], LENGTH[c], PORT[c], PORT[c]);

    // load, flushing the first pattern
    #(SCAN_PERIOD);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
`ifdef TOP_LEVEL
      functional_clocks = cycle >= SHIFTS - 6;
`endif
      shift(cycle, 1'b0);
    end

    // one capture, then unload while the second pattern goes in
    capture();
    for (int cycle = 0; cycle < SHIFTS; cycle++)
      shift(cycle, 1'b1);

    $display("cycles: %0d load, 1 capture, %0d unload; %0d scan_out bits compared", SHIFTS, SHIFTS, shift_checks);
    $display("macro clock edges: %0d, writes in the capture: %0d", macro_edges, capture_writes);
    foreach (errors[check])
      $display("errors (%s): %0d", check, errors[check]);
    $display("%s (a) the first pattern flushes through every chain", errors.exists("a") ? "FAIL" : "PASS");
    $display("%s (b) the unloaded state equals each flop's D at the capture edge, or its old value behind a closed clock gate",
             errors.exists("b") ? "FAIL" : "PASS");
    $display("%s (c) no macro is enabled while scan_en is high", errors.exists("c") ? "FAIL" : "PASS");
    $display("%s (d) the second pattern flushes through every chain", errors.exists("d") ? "FAIL" : "PASS");
`ifdef TOP_LEVEL
    $display("%s (e) the %s capture enable alone pulses its domain", errors.exists("e") ? "FAIL" : "PASS", domain);
`endif
    $display("scan-shift simulation: %s", errors.size() == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
