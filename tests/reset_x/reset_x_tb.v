// ============================================================================
// reset_x_tb.v : control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  reg         clk = 1'b0;
  reg         sample_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         sample_rst_n = 1'b0;
  wire        sample_valid = 1'b0;
  wire        sample_ctrl = 1'b0;
  wire [9:0]  sample_i = 10'd0;
  wire [9:0]  sample_q = 10'd0;

  integer     cycle;
  integer     errors = 0;

  `include "dill_det_dut.vh"

  always #4.3475 clk = ~clk;
  always #6.25 sample_clk = ~sample_clk;

  wire [10:0] control = {ext_valid, apr_ready, ext_last, ext_tag, ext_final, status_pass,
                         status_drop, status_cfg_err, status_tag_err, status_overflow, 1'b0};

  task check;
    input [8*24-1:0] phase;
    begin
      if (^control === 1'bx) begin
        $display("FAIL %0s cycle %0d: ext_valid %b apr_ready %b ext_last %b ext_tag %b ext_final %b status %b%b%b%b%b",
                 phase, cycle, ext_valid, apr_ready, ext_last, ext_tag, ext_final, status_pass,
                 status_drop, status_cfg_err, status_tag_err, status_overflow);
        errors = errors + 1;
      end
    end
  endtask

  // Both resets are held for 16 core cycles, long enough for both reset
  // synchronizers; +skip_reset never asserts them, so the check must fail.
  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      sample_rst_n = 1'b1;
    end
    for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 4) check("in reset");
    end
    rst_n = 1'b1;
    sample_rst_n = 1'b1;
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk);
      check("after reset");
    end
    if (errors == 0) begin
      $display("PASS control outputs known in and after reset");
    end
    $finish;
  end

endmodule
