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

  logic       final_window;
  logic [9:0] base;
  logic [8:0] base_word;
  logic [1:0] base_lane;

  logic [9:0] entry_base;
  logic [8:0] entry_word;
  logic [1:0] entry_lane;
  logic [9:0] entry_end;
  logic       entry_final;
  logic [8:0] entry_top;

  // Ring position x + W - 1 is word(x) + ring_div[lane(x)], and x + W is
  // word(x) + ring_div[lane(x) + 1] with lane ring_mod[lane(x) + 1].
  always_comb begin
    if (prime) begin
      entry_base = prime_base;
      entry_word = prime_word;
      entry_lane = prime_lane;
    end else begin
      entry_base = base + 10'(window);
      entry_word = base_word + 9'(ring_div[6*(base_lane+2'd1) +: 6]);
      entry_lane = ring_mod[2*(base_lane+2'd1) +: 2];
    end
    entry_end = entry_base + 10'(window);
    entry_final = entry_end[9];
    entry_top = entry_final ? final_word : entry_word + 9'(ring_div[6*entry_lane +: 6]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      final_window <= 1'b0;
      base <= 10'd0;
      base_word <= 9'd0;
      base_lane <= 2'd0;
      word <= 9'd0;
    end else if (prime || (grant && word == base_word && !final_window)) begin
      request <= 1'b1;
      final_window <= entry_final;
      base <= entry_base;
      base_word <= entry_word;
      base_lane <= entry_lane;
      word <= entry_top;
    end else if (grant) begin
      if (word != base_word) begin
        word <= word - 9'd1;
      end else begin
        request <= 1'b0;
      end
    end
  end

endmodule
