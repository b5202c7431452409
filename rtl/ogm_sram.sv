module ogm_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic chip_enable;
  logic macro_clk;

  // shifting must never write the grid, so the enable is dropped while scan_en is high
  assign chip_enable = ce & ~scan_en;

  // the macro's clock pin draws power on every edge, so it only sees the edges that access it
  ogm_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
