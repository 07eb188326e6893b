// ============================================================================
// backward_acs.sv : backward add-compare-select, normalized beside the compare
// ============================================================================

module backward_acs (
  input  logic [23:0] state,
  input  logic [19:0] metric,
  input  logic [27:0] metric_llr,
  output logic [23:0] next_state
);

  logic signed [8:0] candidate [0:7];
  logic              first_survives [0:3];
  logic [7:0]        normalized [1:3][0:3];

  function automatic logic [7:0] sat8(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'h7f;
    end
    if (value < -10'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  // branches from phase S to S + 1 (u = 1, waveform S + 1) and S - 1 (u = 0, waveform S)
  always_comb begin
    for (int source = 0; source < 4; source++) begin
      for (int u = 0; u < 2; u++) begin
        int target;
        int w;
        logic signed [7:0] metric_target;
        logic signed [6:0] branch;
        target = (u == 1) ? (source + 1) % 4 : (source + 3) % 4;
        w = (source + u) % 4;
        metric_target = (target == 0) ? 8'sd0 : signed'(state[8*target-8 +: 8]);
        if (u == 1) begin
          branch = signed'(metric_llr[7*w +: 7]);
        end else begin
          branch = 7'(signed'(metric[5*w +: 5]));
        end
        candidate[2*source+u] = 9'(metric_target) + 9'(branch);
      end
    end

    // compare
    for (int source = 0; source < 4; source++) begin
      first_survives[source] = candidate[2*source] >= candidate[2*source+1];
    end

    // Both candidates of phases 1 to 3 are normalized against both candidates
    // of phase 0 while the compares run, so that the compares only select.
    for (int s = 1; s < 4; s++) begin
      for (int side = 0; side < 2; side++) begin
        for (int zero_side = 0; zero_side < 2; zero_side++) begin
          normalized[s][2*side+zero_side] = sat8(10'(candidate[2*s+side]) - 10'(candidate[zero_side]));
        end
      end
    end

    // select
    for (int s = 1; s < 4; s++) begin
      next_state[8*s-8 +: 8] = normalized[s][{!first_survives[s], !first_survives[0]}];
    end
  end

endmodule
