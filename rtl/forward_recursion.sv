// ============================================================================
// forward_recursion.sv : forward state-metric recursion
// ============================================================================

module forward_recursion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [23:0] alpha_in,
  input  logic        in_valid,
  input  logic [59:0] in_word,
  input  logic [1:0]  in_lane,
  input  logic [23:0] in_llr_word,
  input  logic [1:0]  in_llr_lane,
  input  logic        in_llr_zero,
  input  logic        in_last,
  input  logic [7:0]  in_address,
  output logic        alpha_write,
  output logic [7:0]  alpha_address,
  output logic [31:0] alpha_data,
  output logic [23:0] state,
  output logic        finish
);

  logic        select_valid;
  logic [19:0] select_metric;
  logic [5:0]  select_llr;
  logic        select_last;
  logic [7:0]  select_address;

  logic        branch_valid;
  logic [19:0] branch_metric;
  logic [27:0] branch_metric_llr;
  logic [5:0]  branch_llr;
  logic        branch_last;
  logic [7:0]  branch_address;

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
    select_address <= in_address;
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
    branch_llr <= select_llr;
    branch_last <= select_last;
    branch_address <= select_address;
  end

  // recursion loop
  forward_acs u_acs (
    .state      (state),
    .metric     (branch_metric),
    .metric_llr (branch_metric_llr),
    .next_state (next_state)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      state <= alpha_in;
    end else if (branch_valid) begin
      state <= next_state;
    end
  end

  // forward-metric store
  assign alpha_write = branch_valid;
  assign alpha_address = branch_address;
  assign alpha_data = {2'b00, branch_llr, state};
  assign finish = branch_valid & branch_last;

endmodule
