module ogm_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_atspeed,
  output logic out_clk
);

  logic capture_enable;
  logic capture_enable_n;
  logic capture_start;
  logic [4:0] pulse_shift;
  logic pulse_enable;
  logic pulse_clk;
  logic test_clk;

  // capture enable
  // a library flop holds its own value, because synthesis removes an RTL
  // register that only the scan chain loads. Scan insertion gives it its input.
  DFFHQNx1_ASAP7_75t_R u_capture_enable (
    .D  (capture_enable),
    .CLK(scan_clk),
    .QN (capture_enable_n)
  );

  INVx1_ASAP7_75t_R u_capture_enable_inv (
    .A(capture_enable_n),
    .Y(capture_enable)
  );

  // capture window
  always_ff @(posedge scan_clk) begin
    capture_start <= ~scan_en;
  end

  // bits 0 and 1 synchronize the start into the functional clock.
  always_ff @(posedge func_clk) begin
    if (!rst_n) begin
      pulse_shift <= '0;
    end else begin
      pulse_shift <= {pulse_shift[3:0], capture_start};
    end
  end

  always_comb begin
    if (test_atspeed) begin
      pulse_enable = capture_enable & pulse_shift[2] & ~pulse_shift[4];
    end else begin
      pulse_enable = capture_enable & pulse_shift[3] & ~pulse_shift[4];
    end
  end

  // clock selection
  ogm_clock_gate u_pulse_gate (
    .clk        (func_clk),
    .enable     (pulse_enable),
    .test_enable(1'b0),
    .gated_clk  (pulse_clk)
  );

  ogm_clock_mux u_shift_select (
    .clk0   (pulse_clk),
    .clk1   (scan_clk),
    .select (scan_en),
    .clk_out(test_clk)
  );

  ogm_clock_mux u_mode_select (
    .clk0   (func_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk_out(out_clk)
  );

endmodule
