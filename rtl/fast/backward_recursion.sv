// ============================================================================
// backward_recursion.sv : backward recursion feeding the extrinsic unit
// ============================================================================

module backward_recursion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [23:0] beta_in,
  input  logic [23:0] seed,
  input  logic        in_valid,
  input  logic [59:0] in_word,
  input  logic [1:0]  in_lane,
  input  logic [8:0]  in_step,
  input  logic        in_last,
  input  logic        in_final,
  input  logic        in_boundary,
  input  logic [31:0] alpha_word,
  output logic        out_valid,
  output logic [23:0] out_beta,
  output logic [23:0] out_alpha,
  output logic [19:0] out_metric,
  output logic [8:0]  out_step,
  output logic        out_last,
  output logic [23:0] beta_out,
  output logic        finish
);

  logic        select_valid;
  logic [19:0] select_metric;
  logic [8:0]  select_step;
  logic        select_last;
  logic        select_final;
  logic        select_boundary;

  logic        wait_valid;
  logic [19:0] wait_metric;
  logic [8:0]  wait_step;
  logic        wait_last;
  logic        wait_final;
  logic        wait_boundary;

  logic        branch_valid;
  logic [19:0] branch_metric;
  logic [27:0] branch_metric_llr;
  logic [23:0] branch_alpha;
  logic [8:0]  branch_step;
  logic        branch_last;
  logic        branch_final;
  logic        branch_boundary;

  logic        started;
  logic [23:0] state;
  logic [23:0] next_state;

  // lane select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      wait_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
      wait_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    case (in_lane)
      2'd1:    select_metric <= in_word[39:20];
      2'd2:    select_metric <= in_word[59:40];
      default: select_metric <= in_word[19:0];
    endcase
    select_step <= in_step;
    select_last <= in_last;
    select_final <= in_final;
    select_boundary <= in_boundary;
  end

  // wait for the forward-metric read
  always_ff @(posedge clk) begin
    wait_metric <= select_metric;
    wait_step <= select_step;
    wait_last <= select_last;
    wait_final <= select_final;
    wait_boundary <= select_boundary;
  end

  // branch metrics, a-priori LLR from the forward-metric word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    branch_metric <= wait_metric;
    for (int w = 0; w < 4; w++) begin
      branch_metric_llr[7*w +: 7] <= 7'(signed'(wait_metric[5*w +: 5])) + 7'(signed'(alpha_word[29:24]));
    end
    branch_alpha <= alpha_word[23:0];
    branch_step <= wait_step;
    branch_last <= wait_last;
    branch_final <= wait_final;
    branch_boundary <= wait_boundary;
  end

  // recursion loop
  backward_acs u_acs (
    .state      (state),
    .metric     (branch_metric),
    .metric_llr (branch_metric_llr),
    .next_state (next_state)
  );

  // Until the first step the register follows the training result, which
  // is the start of window 0 by the time that window begins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (load) begin
      started <= 1'b0;
    end else if (branch_valid) begin
      started <= 1'b1;
    end
  end

  // The step is tested first, so that next_state meets the fewest selects
  // on its way into the register.
  always_ff @(posedge clk) begin
    if (branch_valid && !branch_last) begin
      state <= next_state;
    end else if (branch_valid) begin
      state <= branch_boundary ? beta_in : seed;
    end else if (!started) begin
      state <= seed;
    end
  end

  always_ff @(posedge clk) begin
    if (branch_valid && branch_last && (branch_step == 9'd0)) begin
      beta_out <= next_state;
    end
  end

  assign out_valid = branch_valid;
  assign out_beta = state;
  assign out_alpha = branch_alpha;
  assign out_metric = branch_metric;
  assign out_step = branch_step;
  assign out_last = branch_last;
  assign finish = branch_valid & branch_final;

endmodule
