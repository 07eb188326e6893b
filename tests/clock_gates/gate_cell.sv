// ============================================================================
// gate_cell.sv : functional model of the kit's clock-gate cell
// ============================================================================

`timescale 1ns/1ps

// The kit's own model of this cell is built on a UDP latch and specify-block
// delayed nets, which Verilator cannot simulate. This model has the same
// function: the enable is latched while CLK is low.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
