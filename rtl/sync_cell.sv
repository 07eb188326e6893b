// ============================================================================
// sync_cell.sv : two-flop level synchronizer
// ============================================================================

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // No reset, so the output can serve as the source of a synchronous clear.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
