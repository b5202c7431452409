`timescale 1ns/1ps

module ogm_slice_tb;

  localparam int ROWS = 64;
  localparam int COLUMNS = 128;
  localparam int WORDS = 16;
  localparam int PASS_WORDS = 1024;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int BIST_CYCLES = 5120;
  localparam int QUERY_LATENCY = 4;
  localparam int MOST_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 1000000;

  // the first write of a pass lands ten cycles after the start of the cycle that holds warp_start,
  // at the end of the ninth cycle after it, and warp_write is high in that ninth cycle
  localparam int WARP_LATENCY = 9;

  // rst_n and bist_start sampled at a pin edge act on the logic at the next edge, so the output
  // registers show them from the second edge on
  localparam int RESPONSE_EDGES = 2;

  // pin and flag registers add a few edges to the 256 steps of the clear pass and the 5,120 of BIST
  localparam int CLEAR_SLACK = 8;
  localparam int BIST_SLACK = 10;
  localparam int WARP_DONE_EDGES = 8;

  // clock

  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // partition ports

  logic        rst_n = 1'b0;
  logic        upd_valid = 1'b0;
  logic [6:0]  upd_x = '0;
  logic [5:0]  upd_y = '0;
  logic [3:0]  upd_delta = '0;
  logic        qry_valid = 1'b0;
  logic [5:0]  qry_row = '0;
  logic [3:0]  qry_word = '0;
  logic        qry_raw = 1'b0;
  logic [2:0]  qry_col = '0;
  logic [7:0]  qry_occ;
  logic        qry_occ_valid;
  logic        warp_start = 1'b0;
  logic [25:0] warp_origin_x = '0;
  logic [25:0] warp_origin_y = '0;
  logic [17:0] warp_cos = 18'd65536;
  logic [17:0] warp_sin = '0;
  logic        warp_write;
  logic        warp_done;
  logic        clear_done;
  logic [7:0]  cfg_threshold = '0;
  logic [7:0]  cfg_sat_min = 8'h80;
  logic [7:0]  cfg_sat_max = 8'h7f;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  ogm_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .upd_valid     (upd_valid),
    .upd_x         (upd_x),
    .upd_y         (upd_y),
    .upd_delta     (upd_delta),
    .qry_valid     (qry_valid),
    .qry_row       (qry_row),
    .qry_word      (qry_word),
    .qry_raw       (qry_raw),
    .qry_col       (qry_col),
    .qry_occ       (qry_occ),
    .qry_occ_valid (qry_occ_valid),
    .warp_start    (warp_start),
    .warp_origin_x (warp_origin_x),
    .warp_origin_y (warp_origin_y),
    .warp_cos      (warp_cos),
    .warp_sin      (warp_sin),
    .warp_write    (warp_write),
    .warp_done     (warp_done),
    .clear_done    (clear_done),
    .cfg_threshold (cfg_threshold),
    .cfg_sat_min   (cfg_sat_min),
    .cfg_sat_max   (cfg_sat_max),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state

  typedef struct {
    longint origin_x;
    longint origin_y;
    longint cos_q;
    longint sin_q;
  } pass_t;

  typedef struct {
    longint edge_number;
    bit     update;
    int     y;
    int     w;
  } issue_t;

  typedef struct {
    longint     edge_number;
    logic [7:0] occ;
    int         y;
    int         w;
    bit         raw;
    int         column;
  } result_t;

  string test_name = "resets";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;

  result_t results [16];

  int updates = 0;
  int queries = 0;
  int stalls = 0;
  int passes = 0;
  int bist_runs = 0;
  int resets = 0;

  // measured latencies, printed at the end
  longint clear_rise_min = -1;
  longint clear_rise_max = -1;
  longint bist_rise_min = -1;
  longint bist_rise_max = -1;
  longint done_gap_min = -1;
  longint done_gap_max = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= MOST_ERRORS)
      $display("ERROR at %.1f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic void note_range(longint value, inout longint low, inout longint high);
    if (low < 0 || value < low)
      low = value;
    if (high < 0 || value > high)
      high = value;
  endfunction

  task automatic finish_run();
    $display("test %s: %0d updates, %0d queries, %0d stalls, %0d passes, %0d BIST runs, %0d resets, %0d cycles",
             test_name, updates, queries, stalls, passes, bist_runs, resets, cycle);
    if (clear_rise_min >= 0)
      $display("clear_done rose %0d to %0d edges after the release", clear_rise_min, clear_rise_max);
    if (bist_rise_min >= 0)
      $display("bist_done rose %0d to %0d edges after bist_start", bist_rise_min, bist_rise_max);
    if (done_gap_min >= 0)
      $display("warp_done came %0d to %0d edges after the last warp_write", done_gap_min, done_gap_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  function automatic pass_t pass_parameters(int dx, int dy, int phi);
    pass_t pass;
    longint angle = phi;
    longint square;
    longint cube;
    square = (angle * angle) >>> 16;
    pass.cos_q = 65536 - (square >>> 1);
    cube = (square * angle) >>> 16;
    pass.sin_q = angle - ((cube * 10923) >>> 16);
    pass.origin_x = 64 * 65536 - 64 * pass.cos_q + 32 * pass.sin_q + longint'(dx) * 256;
    pass.origin_y = 32 * 65536 - 64 * pass.sin_q - 32 * pass.cos_q + longint'(dy) * 256;
    return pass;
  endfunction

  // grid model and bank schedule
  // kept in a class so that the simulator builds each method once instead of at every call

  class slice_model;
    byte grid [ROWS][COLUMNS];
    byte source [ROWS][COLUMNS];
    issue_t issued [4];
    int threshold = 0;
    int sat_min = -128;
    int sat_max = 127;

    function void clear();
      foreach (grid[y, x])
        grid[y][x] = 0;
    endfunction

    function byte clamp(longint value);
      if (value < sat_min)
        return byte'(sat_min);
      if (value > sat_max)
        return byte'(sat_max);
      return byte'(value);
    endfunction

    function byte value_at(int x, int y);
      return grid[y][x];
    endfunction

    function void update(int x, int y, int delta);
      grid[y][x] = clamp(longint'(grid[y][x]) + delta);
    endfunction

    function logic [7:0] occupied(int y, int w);
      logic [7:0] bits;
      for (int i = 0; i < 8; i++)
        bits[i] = int'(grid[y][8 * w + i]) > threshold;
      return bits;
    endfunction

    function int source_cell(longint x, longint y);
      if (x < 0 || x >= COLUMNS || y < 0 || y >= ROWS)
        return 0;
      return int'(source[y][x]);
    endfunction

    function void warp(pass_t pass);
      source = grid;
      for (int y = 0; y < ROWS; y++)
        for (int w = 0; w < WORDS; w++) begin
          longint source_x = pass.origin_x + 8 * w * pass.cos_q - y * pass.sin_q;
          longint source_y = pass.origin_y + 8 * w * pass.sin_q + y * pass.cos_q;
          longint row = (2 * source_y + 7 * pass.sin_q) >>> 17;
          for (int i = 0; i < 8; i++) begin
            longint lane_x = source_x + i * pass.cos_q;
            longint lane_y = source_y + i * pass.sin_q;
            longint ax = lane_x >>> 16;
            longint ay = lane_y >>> 16;
            longint fx = (lane_x >>> 12) & 15;
            longint fy = (lane_y >>> 12) & 15;
            longint weight_y;
            longint top;
            longint bottom;
            longint sum;
            if (ay == row)
              weight_y = fy;
            else if (ay < row)
              weight_y = 0;
            else
              weight_y = 16;
            top = source_cell(ax, row) * (16 - fx) + source_cell(ax + 1, row) * fx;
            bottom = source_cell(ax, row + 1) * (16 - fx) + source_cell(ax + 1, row + 1) * fx;
            sum = top * (16 - weight_y) + bottom * weight_y;
            grid[y][8 * w + i] = clamp((sum + 128) >>> 8);
          end
        end
    endfunction

    function int bank(int y, int w);
      return 2 * (y % 2) + (w % 2);
    endfunction

    function void record(longint edge_number, bit update, int y, int w);
      issued[int'(edge_number % 4)] = '{edge_number, update, y, w};
    endfunction

    function bit earlier_update(longint edge_number, int y, int w, bit same_word);
      issue_t entry;
      if (edge_number < 0)
        return 1'b0;
      entry = issued[int'(edge_number % 4)];
      if (entry.edge_number != edge_number || !entry.update)
        return 1'b0;
      if (same_word)
        return entry.y == y && entry.w == w;
      return bank(entry.y, entry.w) == bank(y, w);
    endfunction

    function bit in_flight(longint next_edge, int y, int w);
      for (int distance = 1; distance <= 3; distance++)
        if (earlier_update(next_edge - distance, y, w, 1'b1))
          return 1'b1;
      return 1'b0;
    endfunction

    // the update issued three slots earlier writes its bank at the edge at which this slot reads
    function bit meets_write(longint next_edge, int y, int w);
      return earlier_update(next_edge - 3, y, w, 1'b0);
    endfunction

    function bit update_blocked(longint next_edge, int y, int w);
      return !in_flight(next_edge, y, w) && meets_write(next_edge, y, w);
    endfunction

    function bit query_blocked(longint next_edge, int y, int w);
      return in_flight(next_edge, y, w) || meets_write(next_edge, y, w);
    endfunction
  endclass

  slice_model model = new();

  // loop bounds held in variables keep the simulator from unrolling loops around inlined tasks
  int rows = ROWS;
  int columns = COLUMNS;
  int words = WORDS;

  // slots
  // inputs change at falling edges, and each task below starts and ends at a free slot

  task automatic advance();
    @(negedge clk);
    upd_valid = 1'b0;
    qry_valid = 1'b0;
    warp_start = 1'b0;
    bist_start = 1'b0;
    upd_x = 7'($urandom);
    upd_y = 6'($urandom);
    upd_delta = 4'($urandom);
    qry_row = 6'($urandom);
    qry_word = 4'($urandom);
    qry_raw = 1'($urandom);
    qry_col = 3'($urandom);
  endtask

  task automatic idle(int count);
    repeat (count) advance();
  endtask

  // lets every update write back and every result return before a setting or a start changes
  task automatic settle();
    idle(6);
  endtask

  // operations

  task automatic update(int x, int y, int delta);
    int w = x / 8;
    while (model.update_blocked(cycle + 1, y, w)) begin
      stalls++;
      advance();
    end
    upd_valid = 1'b1;
    upd_x = 7'(x);
    upd_y = 6'(y);
    upd_delta = 4'(delta);
    model.update(x, y, delta);
    model.record(cycle + 1, 1'b1, y, w);
    updates++;
    advance();
  endtask

  task automatic query(int y, int w, bit raw = 1'b0, int column = 0);
    result_t expected;
    while (model.query_blocked(cycle + 1, y, w)) begin
      stalls++;
      advance();
    end
    qry_valid = 1'b1;
    qry_row = 6'(y);
    qry_word = 4'(w);
    qry_raw = raw;
    qry_col = 3'(column);
    expected.edge_number = cycle + 1 + QUERY_LATENCY;
    expected.occ = raw ? model.value_at(8 * w + column, y) : model.occupied(y, w);
    expected.y = y;
    expected.w = w;
    expected.raw = raw;
    expected.column = column;
    results[int'(expected.edge_number % 16)] = expected;
    model.record(cycle + 1, 1'b0, y, w);
    queries++;
    advance();
  endtask

  task automatic set_threshold(int value);
    settle();
    cfg_threshold = 8'(value);
    model.threshold = value;
    idle(3);
  endtask

  task automatic set_saturation(int low, int high);
    settle();
    cfg_sat_min = 8'(low);
    cfg_sat_max = 8'(high);
    model.sat_min = low;
    model.sat_max = high;
    idle(3);
  endtask

  task automatic scan_words();
    for (int y = 0; y < rows; y++)
      for (int w = 0; w < words; w++)
        query(y, w);
  endtask

  task automatic read_cells();
    for (int y = 0; y < rows; y++)
      for (int x = 0; x < columns; x++)
        query(y, x / 8, 1'b1, x % 8);
  endtask

  task automatic read_word(int y, int w);
    for (int i = 0; i < 8; i++)
      query(y, w, 1'b1, i);
  endtask

  // every cell at zero is above -1 and not above 0
  task automatic check_cleared();
    int threshold = model.threshold;
    set_threshold(-1);
    scan_words();
    set_threshold(0);
    scan_words();
    set_threshold(threshold);
  endtask

  task automatic scatter(int count);
    for (int k = 0; k < count; k++)
      update($urandom_range(COLUMNS - 1), $urandom_range(ROWS - 1), int'($urandom_range(15)) - 8);
  endtask

  // a saturation range of one value writes that value whatever the delta
  task automatic paint(int batches, int count);
    for (int b = 0; b < batches; b++) begin
      int value = int'($urandom_range(255)) - 128;
      set_saturation(value, value);
      scatter(count);
    end
    set_saturation(-128, 127);
  endtask

  task automatic traffic(int count);
    int hot_y [4];
    int hot_w [4];
    for (int k = 0; k < 4; k++) begin
      hot_y[k] = $urandom_range(ROWS - 1);
      hot_w[k] = $urandom_range(WORDS - 1);
    end
    for (int k = 0; k < count; k++) begin
      int y;
      int w;
      if ($urandom_range(99) < 60) begin
        int pick = $urandom_range(3);
        y = hot_y[pick];
        w = hot_w[pick];
      end else begin
        y = $urandom_range(ROWS - 1);
        w = $urandom_range(WORDS - 1);
      end
      if ($urandom_range(99) < 65)
        update(8 * w + $urandom_range(7), y, int'($urandom_range(15)) - 8);
      else
        query(y, w, $urandom_range(3) == 0, $urandom_range(7));
      if ($urandom_range(99) < 15)
        idle($urandom_range(4));
    end
  endtask

  // events

  task automatic wait_clear();
    int limit = CLEAR_CYCLES + 4 * CLEAR_SLACK;
    while (!clear_done && limit > 0) begin
      advance();
      limit--;
    end
    if (!clear_done)
      fail("clear_done never rose after the reset");
  endtask

  task automatic wait_bist();
    int limit = BIST_CYCLES + 4 * BIST_SLACK;
    idle(RESPONSE_EDGES + 1);
    while (!bist_done && limit > 0) begin
      advance();
      limit--;
    end
    if (!bist_done)
      fail("bist_done never rose after bist_start");
  endtask

  task automatic wait_warp();
    int limit = PASS_WORDS + WARP_LATENCY + 4 * WARP_DONE_EDGES;
    while (!warp_done && limit > 0) begin
      advance();
      limit--;
    end
    if (!warp_done)
      fail("warp_done never came after warp_start");
  endtask

  task automatic reset_partition(int length);
    rst_n = 1'b0;
    resets++;
    idle(length);
    rst_n = 1'b1;
    model.clear();
  endtask

  task automatic begin_bist();
    bist_start = 1'b1;
    bist_runs++;
    model.clear();
    advance();
  endtask

  task automatic run_bist(bit at_once = 1'b0);
    if (!at_once)
      settle();
    begin_bist();
    wait_bist();
  endtask

  task automatic begin_warp(int dx, int dy, int phi);
    pass_t pass = pass_parameters(dx, dy, phi);
    warp_origin_x = 26'(pass.origin_x);
    warp_origin_y = 26'(pass.origin_y);
    warp_cos = 18'(pass.cos_q);
    warp_sin = 18'(pass.sin_q);
    warp_start = 1'b1;
    model.warp(pass);
    passes++;
    advance();
  endtask

  task automatic warp(int dx, int dy, int phi, bit at_once = 1'b0);
    if (!at_once)
      settle();
    begin_warp(dx, dy, phi);
    wait_warp();
  endtask

  // monitor
  // sampled at rising edges, which see the inputs of that edge and the outputs of the cycle before it

  logic [7:0] reset_history = '1;
  bit reset_seen = 1'b0;
  longint release_edge = 0;
  int clear_phase = 0;
  int bist_phase = 0;
  longint bist_edge = 0;
  int warp_phase = 0;
  longint warp_edge = 0;
  longint last_write_edge = 0;
  int warp_writes = 0;

  task automatic check_query_result();
    result_t expected = results[int'(cycle % 16)];
    bit due = expected.edge_number == cycle;
    if (qry_occ_valid != due)
      fail($sformatf("qry_occ_valid %b, expected %b", qry_occ_valid, due));
    else if (due && qry_occ != expected.occ)
      fail($sformatf("%s of row %0d word %0d%s gives %h, expected %h", expected.raw ? "raw read" : "query",
                     expected.y, expected.w, expected.raw ? $sformatf(" cell %0d", expected.column) : "",
                     qry_occ, expected.occ));
  endtask

  task automatic check_clear();
    longint age = cycle - release_edge;
    if (clear_phase == 1) begin
      if (clear_done) begin
        note_range(age, clear_rise_min, clear_rise_max);
        if (age < CLEAR_CYCLES)
          fail($sformatf("clear_done rose %0d edges after the release, before 256 clear steps", age));
        clear_phase = 2;
      end else if (age > CLEAR_CYCLES + CLEAR_SLACK) begin
        fail($sformatf("clear_done still low %0d edges after the release", age));
        clear_phase = 3;
      end
    end else if (clear_phase == 2 && !clear_done) begin
      fail("clear_done fell without a reset");
      clear_phase = 3;
    end
  endtask

  task automatic check_bist();
    longint age = cycle - bist_edge;
    if (bist_phase == 0 && bist_done) begin
      fail("bist_done high with no BIST ended since the last reset or start");
      bist_phase = 3;
    end
    if (bist_phase == 1 && age >= RESPONSE_EDGES) begin
      if (bist_done) begin
        note_range(age, bist_rise_min, bist_rise_max);
        if (age < BIST_CYCLES)
          fail($sformatf("bist_done high %0d edges after bist_start, before 5,120 BIST steps", age));
        bist_phase = 2;
      end else if (age > BIST_CYCLES + BIST_SLACK) begin
        fail($sformatf("bist_done still low %0d edges after bist_start", age));
        bist_phase = 3;
      end
    end
    if (bist_phase == 2) begin
      if (!bist_done) begin
        fail("bist_done fell without a reset or a start");
        bist_phase = 3;
      end else if (bist_fail) begin
        fail("bist_fail high after a BIST of working macros");
        bist_phase = 3;
      end
    end
  endtask

  task automatic check_warp();
    case (warp_phase)
      0:
        if (warp_write || warp_done)
          fail($sformatf("warp_write %b warp_done %b with no pass running", warp_write, warp_done));
      1:
        if (warp_done) begin
          fail("warp_done before any write of the pass");
          warp_phase = 0;
        end else if (warp_write) begin
          if (cycle - warp_edge != WARP_LATENCY)
            fail($sformatf("first warp_write %0d cycles after warp_start, expected %0d", cycle - warp_edge, WARP_LATENCY));
          warp_writes = 1;
          warp_phase = 2;
        end else if (cycle - warp_edge > WARP_LATENCY + 4) begin
          fail("no warp_write after warp_start");
          warp_phase = 0;
        end
      2:
        if (warp_write) begin
          warp_writes++;
          if (warp_done)
            fail("warp_done during the writes of the pass");
        end else begin
          if (warp_writes != PASS_WORDS)
            fail($sformatf("pass wrote on %0d consecutive cycles, expected %0d", warp_writes, PASS_WORDS));
          last_write_edge = cycle - 1;
          warp_phase = 3;
        end
      default: ;
    endcase
    if (warp_phase == 3) begin
      if (warp_write)
        fail("warp_write after the last write of the pass");
      if (warp_done) begin
        note_range(cycle - last_write_edge, done_gap_min, done_gap_max);
        warp_phase = 0;
      end else if (cycle - last_write_edge > WARP_DONE_EDGES) begin
        fail("no warp_done after the last write of the pass");
        warp_phase = 0;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    reset_history = {reset_history[6:0], rst_n};

    if (reset_seen) begin
      if (!reset_history[RESPONSE_EDGES]) begin
        if (qry_occ_valid || warp_write || warp_done || clear_done || bist_done)
          fail($sformatf("in reset: qry_occ_valid %b warp_write %b warp_done %b clear_done %b bist_done %b",
                         qry_occ_valid, warp_write, warp_done, clear_done, bist_done));
      end else if (&reset_history[RESPONSE_EDGES - 1:0]) begin
        check_query_result();
        check_clear();
        check_bist();
        check_warp();
      end
    end

    if (!rst_n) begin
      reset_seen = 1'b1;
      clear_phase = 1;
      bist_phase = 0;
      warp_phase = 0;
      for (int k = 0; k < 16; k++)
        results[k].edge_number = -1;
    end else begin
      if (!reset_history[1])
        release_edge = cycle;
      if ((upd_valid || qry_valid) && (clear_phase == 1 || bist_phase == 1 || warp_phase != 0))
        fail("bench issued an operation during the clear pass, BIST or a warp pass");
      if (bist_start) begin
        bist_phase = 1;
        bist_edge = cycle;
      end
      if (warp_start) begin
        warp_phase = 1;
        warp_edge = cycle;
        warp_writes = 0;
      end
    end

    if (errors >= MOST_ERRORS)
      finish_run();
  end

  // tests

  task automatic test_resets();
    int offset;

    // reset while idle, with no BIST since power-up
    traffic(60);
    settle();
    reset_partition(RESET_CYCLES);
    wait_clear();
    query(5, 3);
    traffic(40);
    check_cleared();

    // reset in the first cycle of bist_done
    scatter(100);
    run_bist();
    reset_partition(RESET_CYCLES);
    wait_clear();
    update(17, 9, 5);
    traffic(60);
    idle(300);

    // reset after BIST and an idle gap
    run_bist();
    idle(500);
    reset_partition(RESET_CYCLES);
    wait_clear();
    idle(200);

    // reset after BIST and traffic, then again while idle
    run_bist();
    traffic(200);
    settle();
    reset_partition(RESET_CYCLES);
    wait_clear();
    check_cleared();
    idle($urandom_range(50, 400));
    reset_partition(RESET_CYCLES);
    wait_clear();
    begin_bist();
    wait_bist();

    // reset during BIST at three points, then a full BIST
    for (int k = 0; k < 3; k++) begin
      scatter(50);
      settle();
      begin_bist();
      idle($urandom_range(BIST_CYCLES - 10));
      reset_partition(RESET_CYCLES);
      wait_clear();
      check_cleared();
    end
    run_bist();

    // reset during a warp pass, from its start to past its last write
    for (int k = 0; k < 4; k++) begin
      scatter(200);
      settle();
      begin_warp(int'($urandom_range(2048)) - 1024, int'($urandom_range(2048)) - 1024, int'($urandom_range(8192)) - 4096);
      offset = (k == 0) ? 0 : (k == 3) ? PASS_WORDS + WARP_LATENCY - 1 : $urandom_range(PASS_WORDS);
      idle(offset);
      reset_partition(RESET_CYCLES);
      wait_clear();
      check_cleared();
    end

    // reset in each cycle of a query and of an update
    for (offset = 0; offset <= QUERY_LATENCY + 1; offset++) begin
      scatter(20);
      settle();
      query(3, 7);
      idle(offset);
      reset_partition(RESET_CYCLES);
      wait_clear();
      read_word(3, 7);
      update(8 * 7 + 2, 3, 7);
      idle(offset);
      reset_partition(RESET_CYCLES);
      wait_clear();
      read_word(3, 7);
    end

    // reset in mid-traffic, during the clear pass and at length
    traffic(300);
    reset_partition(RESET_CYCLES);
    idle($urandom_range(CLEAR_CYCLES - 1));
    reset_partition(RESET_CYCLES);
    wait_clear();
    check_cleared();
    traffic(100);
    reset_partition(10 * RESET_CYCLES);
    wait_clear();
    traffic(100);
    run_bist();
    reset_partition(RESET_CYCLES);
    wait_clear();
    warp(256, 0, 0, 1'b1);
    traffic(50);
  endtask

  task automatic test_bist();
    paint(4, 100);
    scatter(400);
    warp(256, -512, 1000);
    traffic(100);

    // the pass leaves buffer 1 active and both buffers hold data
    run_bist();
    check_cleared();

    // bist_done falls at the next start
    run_bist(1'b1);
    query(0, 0);
    traffic(100);
    scan_words();

    // BIST right after a warp, and a warp of the cleared grid
    scatter(300);
    warp(0, 0, -2000);
    run_bist(1'b1);
    update(127, 63, -3);
    read_word(63, 15);
    settle();
    warp(0, 0, 0);
    read_cells();
  endtask

  task automatic forwarding();
    int y;
    int w;
    int other;
    for (int distance = 1; distance <= 4; distance++)
      for (int same_bank = 0; same_bank < 2; same_bank++)
        for (int repeat_cell = 0; repeat_cell < 2; repeat_cell++) begin
          y = $urandom_range(ROWS - 1);
          w = $urandom_range(WORDS - 1);
          settle();
          update(8 * w + 3, y, int'($urandom_range(15)) - 8);
          for (int k = 1; k < distance; k++) begin
            other = same_bank ? (w + 2 * k) % WORDS : (w + 1) % WORDS;
            update(8 * other + k, y, int'($urandom_range(15)) - 8);
          end
          update(8 * w + (repeat_cell ? 3 : 6), y, int'($urandom_range(15)) - 8);
          query(y, w);
          read_word(y, w);
        end
  endtask

  task automatic test_integration();
    int thresholds [7] = '{-128, -1, 0, 5, 126, 127, -60};
    int y;

    // bursts along a row and down a column
    for (int x = 0; x < COLUMNS; x++)
      update(x, 10, int'($urandom_range(15)) - 8);
    for (int row = 0; row < ROWS; row++)
      update(77, row, int'($urandom_range(15)) - 8);
    scan_words();

    forwarding();

    // one word at every distance, with the other words of its bank between
    for (int k = 0; k < 400; k++)
      update(8 * (2 * $urandom_range(1)) + $urandom_range(7), 2 * $urandom_range(1) + 20, int'($urandom_range(15)) - 8);
    for (int w = 0; w < 4; w++) begin
      read_word(20, w);
      read_word(22, w);
    end

    // saturation at the limits of the format and at narrow limits
    for (int k = 0; k < 20; k++)
      update(40, 30, 7);
    read_word(30, 5);
    for (int k = 0; k < 40; k++)
      update(41, 30, -8);
    read_word(30, 5);
    set_saturation(-20, 25);
    for (int k = 0; k < 8; k++) begin
      update(42, 30, 7);
      update(43, 30, -8);
    end
    read_word(30, 5);
    update(42, 30, -6);
    update(42, 30, 7);
    update(42, 30, 7);
    update(42, 30, -8);
    read_word(30, 5);
    set_saturation(5, 10);
    update(40, 30, 0);
    update(41, 30, 0);
    update(42, 30, -8);
    update(43, 30, 7);
    read_word(30, 5);
    set_saturation(-128, 127);

    // queries right behind updates of their word
    for (int k = 0; k < 40; k++) begin
      y = $urandom_range(ROWS - 1);
      update(8 * 9 + $urandom_range(7), y, int'($urandom_range(15)) - 8);
      query(y, 9, $urandom_range(1), $urandom_range(7));
      update(8 * 9 + $urandom_range(7), y, int'($urandom_range(15)) - 8);
      update(8 * 9 + $urandom_range(7), y, int'($urandom_range(15)) - 8);
      query(y, 9);
    end

    // thresholds
    paint(6, 60);
    traffic(300);
    foreach (thresholds[k]) begin
      set_threshold(thresholds[k]);
      scan_words();
    end
    set_threshold(0);
    read_cells();
  endtask

  task automatic test_warp();
    paint(8, 150);
    scatter(1500);
    read_cells();

    // identity and whole-cell moves copy cells exactly
    warp(0, 0, 0);
    read_cells();
    warp(3 * 256, -2 * 256, 0);
    query(0, 15, 1'b1, 7);
    read_cells();
    warp(-5 * 256, 7 * 256, 0);
    read_cells();

    // fractions, rotations and a narrow clamp
    paint(4, 150);
    scatter(800);
    warp(-5 * 256 + 128, 7 * 256 + 64, 0);
    update(0, 0, 7);
    read_cells();
    set_saturation(-50, 60);
    warp(100, -37, 4096);
    read_cells();
    set_saturation(-128, 127);
    paint(4, 150);
    warp(-300, 200, -4096);
    warp(1000, -700, 2345, 1'b1);
    read_cells();

    // traffic between passes
    traffic(400);
    warp(77, 500, -321);
    traffic(200);
    scan_words();
  endtask

  task automatic test_random();
    int choice;
    for (int round = 0; round < 8; round++) begin
      traffic(200 + $urandom_range(400));
      choice = $urandom_range(9);
      if (choice < 2) begin
        set_threshold(int'($urandom_range(40)) - 20);
      end else if (choice < 3) begin
        set_saturation(-128 + int'($urandom_range(60)), 127 - int'($urandom_range(60)));
      end else if (choice < 6) begin
        warp(int'($urandom_range(4096)) - 2048, int'($urandom_range(4096)) - 2048, int'($urandom_range(8192)) - 4096);
      end else if (choice < 7) begin
        run_bist();
      end else if (choice < 8) begin
        settle();
        begin_warp(int'($urandom_range(512)), 0, int'($urandom_range(8192)) - 4096);
        idle($urandom_range(PASS_WORDS + 20));
        reset_partition(RESET_CYCLES + $urandom_range(20));
        wait_clear();
      end else begin
        reset_partition(RESET_CYCLES + $urandom_range(20));
        wait_clear();
      end
      if ($urandom_range(1))
        scan_words();
    end
    set_saturation(-128, 127);
    warp(int'($urandom_range(1024)), int'($urandom_range(1024)), int'($urandom_range(8192)) - 4096);
    read_cells();
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    model.clear();
    advance();
    reset_partition(2 * RESET_CYCLES);
    wait_clear();

    case (test_name)
      "resets": test_resets();
      "bist": test_bist();
      "integration": test_integration();
      "warp": test_warp();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    idle(10);
    finish_run();
  end

  // watchdog
  initial begin
    #1;
    #(WATCHDOG_CYCLES * period_ns);
    $display("BENCH FAIL: watchdog at %.1f ns in test %s", $realtime, test_name);
    $finish;
  end

endmodule
