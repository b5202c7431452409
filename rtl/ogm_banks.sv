module ogm_banks (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             active,
  input  logic             warp_slot,
  input  logic [3:0]       warp_read_enable,
  input  logic [3:0][7:0]  warp_read_address,
  input  logic             warp_write_enable,
  input  logic [1:0]       warp_write_bank,
  input  logic [7:0]       warp_write_address,
  input  logic [63:0]      warp_write_data,
  input  logic [3:0]       integ_read_enable,
  input  logic [7:0]       integ_read_address,
  input  logic [3:0]       integ_write_enable,
  input  logic [7:0]       integ_write_address,
  input  logic [63:0]      integ_write_data,
  input  logic [3:0]       query_read_enable,
  input  logic [7:0]       query_read_address,
  input  logic             bist_access,
  input  logic             bist_write,
  input  logic             bist_buffer,
  input  logic [7:0]       bist_address,
  input  logic             bist_data,
  output logic [3:0][63:0] capture
);

  // reads go to the active buffer, or to the buffer under test
  logic             read_buffer;
  logic [3:0]       read_request;
  logic [3:0][7:0]  read_address;

  assign read_buffer = bist_access ? bist_buffer : active;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_request[k] = warp_read_enable[k] | integ_read_enable[k] | query_read_enable[k] | (bist_access & ~bist_write);
      if (warp_slot) begin
        read_address[k] = warp_read_address[k];
      end else if (bist_access) begin
        read_address[k] = bist_address;
      end else if (|integ_read_enable) begin
        read_address[k] = integ_read_address;
      end else begin
        read_address[k] = query_read_address;
      end
    end
  end

  // one write path for every owner
  // the warp writes the buffer that is not active, integration the active one
  logic [1:0][3:0] write_request;
  logic [7:0]      write_address;
  logic [63:0]     write_data;

  always_comb begin
    if (warp_write_enable) begin
      write_address = warp_write_address;
      write_data    = warp_write_data;
    end else if (bist_access) begin
      write_address = bist_address;
      write_data    = {64{bist_data}};
    end else begin
      write_address = integ_write_address;
      write_data    = integ_write_data;
    end
  end

  // macros
  logic [1:0][3:0]       chip_enable;
  logic [1:0][3:0][63:0] read_data;

`ifndef SYNTHESIS
  // checks
  // They start once a reset has been held for eight cycles, because
  // registers start random and the reset pipeline can pulse for a cycle or two
  // before the real reset arrives.
  bit          checking     = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= reset_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 7) begin
      checking <= 1'b1;
    end
  end

  // the clear pass, BIST and the warp pass stay within the five accessed
  // macros that the power grid is sized for
  always @(posedge clk) begin
    if (reset_n && checking) begin
      assert ($countones(chip_enable) <= 5);
    end
  end
`endif

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_bank
      logic read_select;

      assign read_select         = read_request[k] & (read_buffer == 1'(b));
      assign write_request[b][k] = (warp_write_enable & (warp_write_bank == 2'(k)) & (active != 1'(b)))
                                 | (integ_write_enable[k] & (active == 1'(b)))
                                 | (bist_access & bist_write & (bist_buffer == 1'(b)));
      assign chip_enable[b][k]   = read_select | write_request[b][k];

      ogm_sram u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (chip_enable[b][k]),
        .we      (write_request[b][k]),
        .addr    (write_request[b][k] ? write_address : read_address[k]),
        .wdata   (write_data),
        .rdata   (read_data[b][k])
      );

`ifndef SYNTHESIS
      always @(posedge clk) begin
        if (reset_n && checking) begin
          assert (!(read_select & write_request[b][k]));
        end
      end
`endif
    end
  end

  // capture registers
  // a window word outside the grid is not read and is captured as zero
  logic [3:0] read_done;
  logic       read_done_buffer;
  logic       slot_done;

  always_ff @(posedge clk) begin
    read_done        <= read_request;
    read_done_buffer <= read_buffer;
    slot_done        <= warp_slot;
  end

  for (genvar k = 0; k < 4; k++) begin : g_capture
    logic        capture_clk;
    logic [63:0] word;

    ogm_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_done[k] | slot_done),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= read_done[k] ? (read_done_buffer ? read_data[1][k] : read_data[0][k]) : 64'd0;
    end

    assign capture[k] = word;
  end

endmodule
