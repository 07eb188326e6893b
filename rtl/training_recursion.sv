// ============================================================================
// training_recursion.sv : training backward recursion for window starts
// ============================================================================

module training_recursion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [23:0] beta_in,
  input  logic        in_valid,
  input  logic [59:0] in_word,
  input  logic [1:0]  in_lane,
  input  logic [23:0] in_llr_word,
  input  logic [1:0]  in_llr_lane,
  input  logic        in_llr_zero,
  input  logic        in_last,
  input  logic        in_final,
  input  logic        in_boundary,
  output logic [23:0] seed,
  output logic        finish
);

  logic        select_valid;
  logic [19:0] select_metric;
  logic [5:0]  select_llr;
  logic        select_last;
  logic        select_final;
  logic        select_boundary;

  logic        branch_valid;
  logic [19:0] branch_metric;
  logic [27:0] branch_metric_llr;
  logic        branch_last;
  logic        branch_final;
  logic        branch_boundary;

  logic [23:0] state;
  logic [23:0] next_state;

  // lane select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    case (in_lane)
      2'd1:    select_metric <= in_word[39:20];
      2'd2:    select_metric <= in_word[59:40];
      default: select_metric <= in_word[19:0];
    endcase
    if (in_llr_zero) begin
      select_llr <= 6'd0;
    end else begin
      select_llr <= in_llr_word[6*in_llr_lane +: 6];
    end
    select_last <= in_last;
    select_final <= in_final;
    select_boundary <= in_boundary;
  end

  // branch metrics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    branch_metric <= select_metric;
    for (int w = 0; w < 4; w++) begin
      branch_metric_llr[7*w +: 7] <= 7'(signed'(select_metric[5*w +: 5])) + 7'(signed'(select_llr));
    end
    branch_last <= select_last;
    branch_final <= select_final;
    branch_boundary <= select_boundary;
  end

  // recursion loop
  backward_acs u_acs (
    .state      (state),
    .metric     (branch_metric),
    .metric_llr (branch_metric_llr),
    .next_state (next_state)
  );

  // A window ends by loading the start of the next one, which is B_in when
  // that window is the quarter's last and zero otherwise. The first window
  // trained is window 1, never the last, since W of at most 96 gives at
  // least six windows.
  always_ff @(posedge clk) begin
    if (load) begin
      state <= 24'd0;
    end else if (branch_valid && branch_last) begin
      state <= branch_boundary ? beta_in : 24'd0;
    end else if (branch_valid) begin
      state <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    if (branch_valid && branch_last) begin
      seed <= next_state;
    end
  end

  assign finish = branch_valid & branch_final;

endmodule
