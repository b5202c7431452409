module ogm_test (
  input  logic clk,
  input  logic reg_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_atspeed,
  output logic core_clk,
  output logic register_clk
);

  logic register_reset_n;

  ogm_occ u_core_occ (
    .func_clk    (clk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_atspeed(test_atspeed),
    .out_clk     (core_clk)
  );

  // core reset into the register clock controller
  // The synchronizer samples a register on clk rather than the pin, so that the
  // crossing's bound counts from a clock edge and not from the pin's budget.
  logic clk_reset_n;

  always_ff @(posedge clk) begin
    clk_reset_n <= rst_n;
  end

  ogm_sync u_register_reset_sync (
    .clk(reg_clk),
    .d  (clk_reset_n),
    .q  (register_reset_n)
  );

  ogm_occ u_register_occ (
    .func_clk    (reg_clk),
    .scan_clk    (scan_clk),
    .rst_n       (register_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_atspeed(test_atspeed),
    .out_clk     (register_clk)
  );

endmodule
