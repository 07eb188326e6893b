// ============================================================================
// forward_fetch.sv : ascending word addresses of the forward recursion
// ============================================================================

module forward_fetch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       prime,
  input  logic [8:0] first_word,
  input  logic [8:0] final_word,
  input  logic       llr_enable,
  input  logic [6:0] mult,
  input  logic [6:0] offset,
  input  logic       metric_grant,
  input  logic       llr_grant,
  output logic       metric_request,
  output logic [8:0] metric_word,
  output logic       llr_request,
  output logic [6:0] llr_address
);

  logic [6:0] llr_word;

  // channel-metric words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_request <= 1'b0;
      metric_word <= 9'd0;
    end else if (prime) begin
      metric_request <= 1'b1;
      metric_word <= first_word;
    end else if (metric_grant) begin
      if (metric_word == final_word) begin
        metric_request <= 1'b0;
      end
      metric_word <= metric_word + 9'd1;
    end
  end

  // a-priori words through the interleaver map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_request <= 1'b0;
      llr_word <= 7'd0;
      llr_address <= 7'd0;
    end else if (prime) begin
      llr_request <= llr_enable;
      llr_word <= 7'd0;
      llr_address <= offset;
    end else if (llr_grant) begin
      if (llr_word == 7'd127) begin
        llr_request <= 1'b0;
      end
      llr_word <= llr_word + 7'd1;
      llr_address <= llr_address + mult;
    end
  end

endmodule
