`timescale 1ns/1ps

module ogm_bist_stuck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int BUFFER_CYCLES = 2560;
  localparam int CLEAR_TIMEOUT = 1000;
  localparam int BIST_TIMEOUT = 8000;
  localparam int MOST_REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic clear_done;
  logic bist_done;
  logic bist_fail;

  ogm_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .upd_valid    (1'b0),
    .upd_x        ('0),
    .upd_y        ('0),
    .upd_delta    ('0),
    .qry_valid    (1'b0),
    .qry_row      ('0),
    .qry_word     ('0),
    .qry_raw      (1'b0),
    .qry_col      ('0),
    .qry_occ      (),
    .qry_occ_valid(),
    .warp_start   (1'b0),
    .warp_origin_x('0),
    .warp_origin_y('0),
    .warp_cos     ('0),
    .warp_sin     ('0),
    .warp_write   (),
    .warp_done    (),
    .clear_done   (clear_done),
    .cfg_threshold('0),
    .cfg_sat_min  ('0),
    .cfg_sat_max  ('0),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MOST_REPORTS)
      $display("FAIL %s at %.1f ns", text, $realtime);
  endfunction

  // the netlist include calls this on every macro clock edge
  function automatic void macro_edge(int macro, logic chip_enable, logic write_enable);
  endfunction

  `include "netlist.svh"

  // one clk cycle, entered and left with clk low; the macro enables are
  // sampled just before the rising edge
  logic [MACROS-1:0] enables;

  task automatic cycle();
    #0.4;
    enables = macro_chip_enables();
    #0.1 clk = 1'b1;
    #0.5 clk = 1'b0;
  endtask

  // macro accesses of one phase
  int access_cycles;
  int most_enables;
  logic [MACROS-1:0] touched;

  task automatic count_enables();
    if (enables !== '0) begin
      access_cycles++;
      touched |= enables;
      most_enables = $countones(enables) > most_enables ? $countones(enables) : most_enables;
    end
  endtask

  function automatic logic [MACROS-1:0] buffer_macros(int buffer);
    logic [MACROS-1:0] found = '0;
    for (int m = 0; m < MACROS; m++)
      if (MACRO_BUFFER[m] == buffer)
        found[m] = 1'b1;
    return found;
  endfunction

  initial begin
    string expect_result = "pass";
    int stuck_buffer = -1;
    int stuck_bank = 0;
    int stuck_address = 0;
    int stuck_bit = 0;
    int stuck_value = 0;
    int cycles;
    int first_fail = -1;
    int nonzero = 0;
    logic [MACROS-1:0] first_half = '0;
    logic [MACROS-1:0] second_half = '0;

    void'($value$plusargs("expect=%s", expect_result));
    void'($value$plusargs("stuck_buffer=%d", stuck_buffer));
    void'($value$plusargs("stuck_bank=%d", stuck_bank));
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));

    if (MACROS != 8 || $countones(buffer_macros(0)) != 4 || $countones(buffer_macros(1)) != 4)
      fail($sformatf("expected four macros in each buffer, the netlist has %0d and %0d of %0d",
                     $countones(buffer_macros(0)), $countones(buffer_macros(1)), MACROS));

    // stuck cell
    if (stuck_buffer >= 0) begin
`ifdef STUCK_MODEL
      int macro = -1;
      for (int m = 0; m < MACROS; m++)
        if (MACRO_BUFFER[m] == stuck_buffer && MACRO_BANK[m] == stuck_bank)
          macro = m;
      if (macro < 0) begin
        fail($sformatf("no macro for buffer %0d bank %0d", stuck_buffer, stuck_bank));
      end else begin
        make_stuck(macro, 8'(stuck_address), 64'd1 << stuck_bit, {64{1'(stuck_value)}});
        $display("stuck cell: %s address %0d bit %0d stuck at %0d", MACRO_NAME[macro], stuck_address, stuck_bit, stuck_value);
      end
`else
      fail("a stuck cell needs the stuck macro model");
`endif
    end else begin
      $display("stuck cell: none");
    end

    // reset and clear pass
    repeat (RESET_CYCLES) cycle();
    rst_n = 1'b1;
    access_cycles = 0;
    most_enables = 0;
    touched = '0;
    cycles = 0;
    while (clear_done !== 1'b1 && cycles < CLEAR_TIMEOUT) begin
      cycle();
      count_enables();
      cycles++;
    end
    $display("clear pass: clear_done %0d cycles after reset, %0d cycles with macro access, at most %0d macros a cycle",
             cycles, access_cycles, most_enables);
    if (clear_done !== 1'b1)
      fail("clear_done never rose");
    if (access_cycles != CLEAR_CYCLES)
      fail($sformatf("the clear pass accessed the macros in %0d cycles instead of %0d", access_cycles, CLEAR_CYCLES));
    if (most_enables > 4)
      fail($sformatf("the clear pass accessed %0d macros in one cycle", most_enables));
    if (touched !== buffer_macros(0))
      fail($sformatf("the clear pass accessed macros %b, buffer 0 is %b", touched, buffer_macros(0)));

    // BIST
    repeat (4) cycle();
    bist_start = 1'b1;
    cycle();
    bist_start = 1'b0;
    access_cycles = 0;
    most_enables = 0;
    touched = '0;
    cycles = 1;
    while (bist_done !== 1'b1 && cycles < BIST_TIMEOUT) begin
      cycle();
      if (access_cycles < BUFFER_CYCLES)
        first_half |= enables;
      else
        second_half |= enables;
      count_enables();
      if (bist_fail === 1'b1 && first_fail < 0)
        first_fail = cycles;
      cycles++;
    end
    $display("bist: bist_done %0d cycles after bist_start at the pins, %0d cycles with macro access, at most %0d macros a cycle",
             cycles, access_cycles, most_enables);
    $display("bist: bist_fail %b%s", bist_fail,
             first_fail < 0 ? "" : $sformatf(", first high %0d cycles after bist_start", first_fail));
    if (bist_done !== 1'b1)
      fail("bist_done never rose");
    if (access_cycles != 2 * BUFFER_CYCLES)
      fail($sformatf("BIST accessed the macros in %0d cycles instead of %0d", access_cycles, 2 * BUFFER_CYCLES));
    if (most_enables > 4)
      fail($sformatf("BIST accessed %0d macros in one cycle", most_enables));
    if (first_half !== buffer_macros(0) || second_half !== buffer_macros(1))
      fail($sformatf("BIST accessed macros %b and then %b, buffer 0 is %b and buffer 1 %b",
                     first_half, second_half, buffer_macros(0), buffer_macros(1)));

    // verdict
    if (expect_result == "pass") begin
      if (bist_fail !== 1'b0)
        fail($sformatf("bist_fail is %b, the macros are good", bist_fail));
      for (int m = 0; m < MACROS; m++)
        for (int address = 0; address < 256; address++)
          if (macro_word(m, address) !== 64'd0)
            nonzero++;
      $display("words not zero after BIST: %0d", nonzero);
      if (nonzero != 0)
        fail($sformatf("%0d words are not zero after BIST", nonzero));
    end else if (bist_fail !== 1'b1) begin
      fail($sformatf("bist_fail is %b, a stuck cell was expected", bist_fail));
    end
    $display("bist-stuck simulation (expect %s): %s", expect_result, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
