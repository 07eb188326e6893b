// ============================================================================
// clock_gate.v : sg13g2_slgcp_1 model for netlist simulation
// ============================================================================

// The Liberty view gives the clock gate no function, so it is modelled
// here: the enable is latched while the clock is low.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
