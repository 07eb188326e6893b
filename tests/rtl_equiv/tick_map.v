// ============================================================================
// tick_map.v : flip-flops as registers of one global tick
// ============================================================================

// One proof step is one tick of a global clock. A clock net that is high in
// a step carries an active edge in that step, so the register loads then and
// holds otherwise. Gated clocks and the two clock domains keep their own
// edges this way, while the proof engines ignore the clock pin of $dff.

(* techmap_celltype = "$_DFF_P_" *)
module tick_dff_p (
  input  C,
  input  D,
  output Q
);
  \$dff #(
    .WIDTH        (1),
    .CLK_POLARITY (1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (C ? D : Q),
    .Q   (Q)
  );
endmodule

// The reset acts at once on the output. The hold path reads that output,
// which is a matched point, and not the state behind it.
(* techmap_celltype = "$_DFF_PP0_" *)
module tick_dff_pp0 (
  input  C,
  input  D,
  input  R,
  output Q
);
  wire state;

  \$dff #(
    .WIDTH        (1),
    .CLK_POLARITY (1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (R ? 1'b0 : (C ? D : Q)),
    .Q   (state)
  );

  assign Q = R ? 1'b0 : state;
endmodule

(* techmap_celltype = "$_DFF_PN0_" *)
module tick_dff_pn0 (
  input  C,
  input  D,
  input  R,
  output Q
);
  wire state;

  \$dff #(
    .WIDTH        (1),
    .CLK_POLARITY (1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (R ? (C ? D : Q) : 1'b0),
    .Q   (state)
  );

  assign Q = R ? state : 1'b0;
endmodule
