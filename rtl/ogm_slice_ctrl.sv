module ogm_slice_ctrl (
  input  logic clk,
  input  logic reset_n,
  input  logic warp_last_write,
  input  logic bist_start,
  input  logic clear_end,
  output logic active,
  output logic clear_start,
  output logic clear_done,
  output logic warp_done
);

  logic clear_pending;

  // clear pass, once after every reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_pending <= 1'b1;
      clear_done    <= 1'b0;
    end else begin
      clear_pending <= 1'b0;
      clear_done    <= clear_done | clear_end;
    end
  end

  assign clear_start = clear_pending & reset_n;

  // active buffer
  // the buffers change roles at the edge of the pass's last write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active    <= 1'b0;
      warp_done <= 1'b0;
    end else begin
      active    <= ~bist_start & (active ^ warp_last_write);
      warp_done <= warp_last_write;
    end
  end

endmodule
