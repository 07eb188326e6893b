// ============================================================================
// window_fetch.sv : descending channel-metric words, window by window
// ============================================================================

module window_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prime,
  input  logic [9:0]  prime_base,
  input  logic [8:0]  prime_word,
  input  logic [1:0]  prime_lane,
  input  logic [6:0]  window,
  input  logic [23:0] ring_div,
  input  logic [7:0]  ring_mod,
  input  logic [8:0]  final_word,
  input  logic        grant,
  output logic        request,
  output logic [8:0]  word
);

  logic [9:0] base;
  logic [8:0] base_word;
  logic [1:0] base_lane;

  logic [9:0] next_base;
  logic [8:0] next_word;
  logic [1:0] next_lane;

  // Ring position x + W - 1 is word(x) + ring_div[lane(x)], and x + W is
  // word(x) + ring_div[lane(x) + 1] with lane ring_mod[lane(x) + 1].
  function automatic logic [8:0] top_word(input logic [9:0] step, input logic [8:0] word_at, input logic [1:0] lane_at);
    if (step + 10'(window) >= 10'd512) begin
      return final_word;
    end
    return word_at + 9'(ring_div[6*lane_at +: 6]);
  endfunction

  always_comb begin
    next_base = base + 10'(window);
    next_word = base_word + 9'(ring_div[6*(base_lane+2'd1) +: 6]);
    next_lane = ring_mod[2*(base_lane+2'd1) +: 2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      base <= 10'd0;
      base_word <= 9'd0;
      base_lane <= 2'd0;
      word <= 9'd0;
    end else if (prime) begin
      request <= 1'b1;
      base <= prime_base;
      base_word <= prime_word;
      base_lane <= prime_lane;
      word <= top_word(prime_base, prime_word, prime_lane);
    end else if (grant) begin
      if (word != base_word) begin
        word <= word - 9'd1;
      end else if (base + 10'(window) >= 10'd512) begin
        request <= 1'b0;
      end else begin
        base <= next_base;
        base_word <= next_word;
        base_lane <= next_lane;
        word <= top_word(next_base, next_word, next_lane);
      end
    end
  end

endmodule
