// ============================================================================
// extrinsic_unit.sv : extrinsic LLRs and their word collector
// ============================================================================

module extrinsic_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  mult,
  input  logic [6:0]  offset,
  input  logic        in_valid,
  input  logic [23:0] in_beta,
  input  logic [23:0] in_alpha,
  input  logic [19:0] in_metric,
  input  logic [8:0]  in_step,
  input  logic        in_last,
  output logic        push,
  output logic [6:0]  push_address,
  output logic [23:0] push_data,
  output logic [3:0]  push_mask,
  output logic        idle
);

  logic              sum_valid;
  logic [7:0][9:0]   sum;
  logic [8:0]        sum_step;
  logic              sum_last;

  logic              best_valid;
  logic signed [9:0] best_zero;
  logic signed [9:0] best_one;
  logic [1:0]        best_lane;
  logic              best_complete;
  logic [6:0]        best_address;

  logic              llr_valid;
  logic [5:0]        llr;
  logic [1:0]        llr_lane;
  logic              llr_complete;
  logic [6:0]        llr_address;

  logic [23:0]       collect_data;
  logic [3:0]        collect_mask;
  logic [23:0]       merged_data;
  logic [3:0]        merged_mask;

  logic signed [9:0] max_zero;
  logic signed [9:0] max_one;
  logic signed [10:0] difference;

  function automatic logic signed [9:0] maximum(input logic signed [9:0] x, input logic signed [9:0] y);
    return (x >= y) ? x : y;
  endfunction

  // branch sums A(2a+c) + m(w) + B(2u+a), index 4u + 2a + c
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      best_valid <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      best_valid <= sum_valid;
      llr_valid <= best_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int source = 0; source < 4; source++) begin
        logic signed [7:0] alpha;
        logic signed [7:0] beta;
        logic signed [4:0] metric;
        int target;
        int w;
        target = (u == 1) ? (source + 1) % 4 : (source + 3) % 4;
        w = (source + u) % 4;
        alpha = (source == 0) ? 8'sd0 : signed'(in_alpha[8*source-8 +: 8]);
        beta = (target == 0) ? 8'sd0 : signed'(in_beta[8*target-8 +: 8]);
        metric = signed'(in_metric[5*w +: 5]);
        sum[4*u+source] <= 10'(alpha) + 10'(metric) + 10'(beta);
      end
    end
    sum_step <= in_step;
    sum_last <= in_last;
  end

  // best path per bit value
  always_comb begin
    max_zero = maximum(maximum(sum[0], sum[1]), maximum(sum[2], sum[3]));
    max_one = maximum(maximum(sum[4], sum[5]), maximum(sum[6], sum[7]));
  end

  always_ff @(posedge clk) begin
    best_zero <= max_zero;
    best_one <= max_one;
    best_lane <= sum_step[1:0];
    best_complete <= (sum_step[1:0] == 2'd0) | sum_last;
    best_address <= 7'(mult * sum_step[8:2]) + offset;
  end

  // difference, saturated to 6 bits
  assign difference = 11'(best_one) - 11'(best_zero);

  always_ff @(posedge clk) begin
    if (difference > 11'sd31) begin
      llr <= 6'h1f;
    end else if (difference < -11'sd32) begin
      llr <= 6'h20;
    end else begin
      llr <= difference[5:0];
    end
    llr_lane <= best_lane;
    llr_complete <= best_complete;
    llr_address <= best_address;
  end

  // word collector, lanes arrive from 3 down to 0
  always_comb begin
    merged_data = collect_data;
    merged_mask = collect_mask;
    for (int k = 0; k < 4; k++) begin
      if (llr_lane == 2'(k)) begin
        merged_data[6*k +: 6] = llr;
        merged_mask[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_mask <= 4'd0;
    end else if (llr_valid) begin
      collect_mask <= llr_complete ? 4'd0 : merged_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (llr_valid) begin
      collect_data <= merged_data;
    end
  end

  assign push = llr_valid & llr_complete;
  assign push_address = llr_address;
  assign push_data = merged_data;
  assign push_mask = merged_mask;
  assign idle = ~(sum_valid | best_valid | llr_valid);

endmodule
