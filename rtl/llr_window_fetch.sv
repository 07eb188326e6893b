// ============================================================================
// llr_window_fetch.sv : descending a-priori words of the training recursion
// ============================================================================

module llr_window_fetch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       prime,
  input  logic       enable,
  input  logic [9:0] prime_base,
  input  logic [6:0] window,
  input  logic [6:0] mult,
  input  logic [6:0] offset,
  input  logic       grant,
  output logic       request,
  output logic [6:0] address
);

  logic       active;
  logic       address_ready;
  logic [9:0] base;
  logic [6:0] word;
  logic [9:0] next_base;

  function automatic logic [6:0] top_word(input logic [9:0] step);
    logic [9:0] top;
    if (step + 10'(window) >= 10'd512) begin
      top = 10'd511;
    end else begin
      top = step + 10'(window) - 10'd1;
    end
    return top[8:2];
  endfunction

  assign next_base = base + 10'(window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      base <= 10'd0;
      word <= 7'd0;
    end else if (prime) begin
      active <= enable;
      base <= prime_base;
      word <= top_word(prime_base);
    end else if (grant) begin
      if (word != base[8:2]) begin
        word <= word - 7'd1;
      end else if (next_base >= 10'd512) begin
        active <= 1'b0;
      end else begin
        base <= next_base;
        word <= top_word(next_base);
      end
    end
  end

  // The map is computed from the registered word, so a request waits one
  // cycle after every grant for its address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_ready <= 1'b0;
    end else begin
      address_ready <= active & ~prime & ~grant;
    end
  end

  always_ff @(posedge clk) begin
    address <= 7'(mult * word) + offset;
  end

  assign request = active & address_ready;

endmodule
