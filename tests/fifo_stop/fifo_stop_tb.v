// ============================================================================
// fifo_stop_tb.v : sample FIFO overflow against the length of a core clock stop
// ============================================================================
// The front end sends one data word per sample_clk cycle. The core clock
// stops 1 ns after a rising edge, for N rising edges of sample_clk and then
// a restart delay of 0 to 12.25 ns in steps of 0.25 ns, as the testbench's
// clock stops do; 40 to 43 sample cycles pass between stops. A stop loses a
// word if a valid input word finds the FIFO full at a sample_clk edge. Each
// stop is counted by the words that arrive in it, the rising edges of
// sample_clk between the last rising edge of clk before it and the first
// after it. For each such count the run prints how many stops had it and
// how many of those lost a word.
// CLK_HALF, the half period of clk in ns, is given by the run script.

`timescale 1ns/1ps

module fifo_stop_tb;

  localparam real SAMPLE_HALF = 6.25;

  reg         clk = 1'b0;
  reg         clk_run = 1'b1;
  reg         sample_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         sample_rst_n = 1'b0;
  reg  [19:0] word = 20'd0;
  wire        sample_valid = 1'b1;
  wire        sample_ctrl = 1'b0;
  wire [9:0]  sample_i = word[19:10];
  wire [9:0]  sample_q = word[9:0];

  integer     lost = 0;
  integer     n;
  integer     r;
  integer     w;
  integer     lost_before;
  integer     sample_edges = 0;
  integer     words;
  integer     stops  [0:15];
  integer     losses [0:15];

  `include "dill_det_dut.vh"

  // The clock stops low, as the testbench's does.
  initial begin
    #1.0;
    forever begin
      #(`CLK_HALF);
      if (clk_run || clk)
        clk = ~clk;
      else
        wait (clk_run);
    end
  end

  always #(SAMPLE_HALF) sample_clk = ~sample_clk;

  // sample_edges counts sample_clk's rising edges.
  always @(posedge sample_clk) begin
    sample_edges = sample_edges + 1;
    word <= word + 20'd1;
    if (dut.\u_sample_fifo.in_valid === 1'b1 && dut.\u_sample_fifo.wr_take !== 1'b1)
      lost = lost + 1;
  end

  initial begin
    repeat (20) @(posedge sample_clk);
    #3.0;
    rst_n = 1'b1;
    sample_rst_n = 1'b1;
    repeat (60) @(posedge sample_clk);
    for (n = 0; n < 16; n = n + 1) begin
      stops[n]  = 0;
      losses[n] = 0;
    end
    for (n = 1; n <= 8; n = n + 1)
      for (w = 0; w < 4; w = w + 1)
        for (r = 0; r < 50; r = r + 1) begin
          repeat (40 + w) @(posedge sample_clk);
          lost_before = lost;
          @(posedge clk);
          words = sample_edges;
          #1.0 clk_run = 1'b0;
          repeat (n) @(posedge sample_clk);
          #(0.25 * r);
          clk_run = 1'b1;
          @(posedge clk);
          words = sample_edges - words;
          repeat (40) @(posedge sample_clk);
          stops[words] = stops[words] + 1;
          if (lost != lost_before)
            losses[words] = losses[words] + 1;
        end
    for (n = 0; n < 16; n = n + 1)
      if (stops[n] > 0)
        $display("STOP  %0d words arrived: %0d of %0d stops lost a word", n, losses[n], stops[n]);
    $display("DONE");
    $finish;
  end

endmodule
