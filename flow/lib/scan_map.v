// ============================================================================
// scan_map.v : swap mapped flip-flops for their scan twins
// ============================================================================

// The scan pins are tied off here and wired to the chains after placement.

(* techmap_celltype = "sg13g2_dfrbpq_1" *)
module scan_dfrbpq (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q
);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .Q       (Q)
  );
endmodule

(* techmap_celltype = "sg13g2_dfrbp_1" *)
module scan_dfrbp (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q,
  output Q_N
);
  sg13g2_sdfrbp_1 _TECHMAP_REPLACE_ (
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .Q       (Q),
    .Q_N     (Q_N)
  );
endmodule
