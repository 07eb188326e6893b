// ============================================================================
// scan_shift_tb.sv : random bits shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 9;
  localparam int MaxCycles = 4096;

  logic       clock = 1'b0;
  logic       rst_n = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic       shift_in  [Chains][MaxCycles];
  logic       shift_out [Chains][MaxCycles];
  int         length [Chains];
  int         cycles;
  int         errors;
  int         first_error;

  // Shift mode: the tester drives both clock pins from one clock.
  dill_det dut (
    .clk             (clock),
    .rst_n           (rst_n),
    .sample_clk      (clock),
    .sample_rst_n    (rst_n),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sample_valid    (1'b0),
    .sample_ctrl     (1'b0),
    .sample_i        (10'd0),
    .sample_q        (10'd0),
    .ext_valid       (),
    .ext_ready       (1'b0),
    .ext_llr         (),
    .ext_last        (),
    .ext_tag         (),
    .ext_final       (),
    .apr_valid       (1'b0),
    .apr_ready       (),
    .apr_llr         (48'd0),
    .apr_last        (1'b0),
    .apr_tag         (1'b0),
    .status_pass     (),
    .status_drop     (),
    .status_cfg_err  (),
    .status_tag_err  (),
    .status_overflow ()
  );

  always #20 clock = ~clock;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL no +length%0d", chain);
        $finish;
      end
      cycles = (length[chain] + 256 > cycles) ? length[chain] + 256 : cycles;
    end
    if (cycles > MaxCycles) begin
      $display("FAIL chains longer than %0d", MaxCycles - 256);
      $finish;
    end

    // Reset, then shift random bits; inputs change and outputs are read
    // at the falling edge.
    repeat (4) @(negedge clock);
    rst_n = 1'b1;
    repeat (2) @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < Chains; chain++) begin
        shift_out[chain][cycle] = scan_out[chain];
        shift_in[chain][cycle] = 1'($urandom);
        scan_in[chain] = shift_in[chain][cycle];
      end
    end

    // Each output repeats its input exactly length cycles later.
    errors = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      first_error = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (shift_out[chain][cycle] !== shift_in[chain][cycle - length[chain]] && first_error < 0) begin
          first_error = cycle;
        end
      end
      if (first_error >= 0) begin
        $display("FAIL chain %0d of %0d flops: first mismatch at cycle %0d", chain, length[chain], first_error);
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through", chain, length[chain], cycles - length[chain]);
      end
    end
    if (errors == 0) begin
      $display("PASS every chain shifts");
    end
    $finish;
  end

endmodule
