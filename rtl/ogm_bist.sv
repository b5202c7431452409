module ogm_bist (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             start,
  input  logic             clear,
  input  logic [3:0][63:0] capture,
  output logic             access,
  output logic             write,
  output logic             buffer,
  output logic [7:0]       address,
  output logic             data,
  output logic             clear_end,
  output logic             done,
  output logic             fail
);

  // March C- elements, one cycle per operation:
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic       bist_clk;
  logic       clearing;
  logic [2:0] element;
  logic       phase;
  logic [7:0] index;
  logic       check_1;
  logic       check_2;
  logic       expect_1;
  logic       expect_2;
  logic       final_1;
  logic       final_2;

  // the gate is open during reset, because the state registers are reset through it
  ogm_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | clear | access | check_1 | check_2 | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  logic single;
  logic step_end;
  logic element_end;
  logic expected;

  assign single      = (element == 3'd0) | (element == 3'd5);
  assign step_end    = single | phase;
  assign element_end = step_end & (index == 8'd255);

  assign write    = (element == 3'd0) | ((element != 3'd5) & phase);
  assign data     = (element == 3'd1) | (element == 3'd3);
  assign expected = (element == 3'd2) | (element == 3'd4);
  assign address  = (element == 3'd3) | (element == 3'd4) ? ~index : index;

  // the clear pass after reset is element 0 on buffer 0 alone
  assign clear_end = access & clearing & element_end;

  // sequence
  always_ff @(posedge bist_clk) begin
    if (!reset_n) begin
      access <= 1'b0;
    end else if (start | clear) begin
      access <= 1'b1;
    end else if (element_end & (clearing | ((element == 3'd5) & buffer))) begin
      access <= 1'b0;
    end
  end

  always_ff @(posedge bist_clk) begin
    if (start | clear) begin
      clearing <= clear;
      buffer   <= 1'b0;
      element  <= 3'd0;
      phase    <= 1'b0;
      index    <= 8'd0;
    end else if (access) begin
      phase <= ~step_end;
      if (step_end) begin
        index <= index + 8'd1;
      end
      if (element_end) begin
        if (element == 3'd5) begin
          buffer  <= 1'b1;
          element <= 3'd0;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // compare
  // read data reaches the capture registers two cycles after the read is presented
  logic mismatch;

  assign mismatch = |(capture ^ {256{expect_2}});

  always_ff @(posedge bist_clk) begin
    expect_1 <= expected;
    expect_2 <= expect_1;
  end

  always_ff @(posedge bist_clk) begin
    if (!reset_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      final_1 <= 1'b0;
      final_2 <= 1'b0;
      done    <= 1'b0;
      fail    <= 1'b0;
    end else begin
      check_1 <= access & ~write;
      check_2 <= check_1;
      final_1 <= access & element_end & (element == 3'd5) & buffer;
      final_2 <= final_1;
      if (start) begin
        done <= 1'b0;
        fail <= 1'b0;
      end else begin
        done <= done | final_2;
        fail <= fail | (check_2 & mismatch);
      end
    end
  end

endmodule
