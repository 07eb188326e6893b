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
  logic       final_window;
  logic [9:0] base;
  logic [6:0] word;

  logic [9:0] entry_base;
  logic [9:0] entry_end;
  logic [9:0] entry_top;

  always_comb begin
    entry_base = prime ? prime_base : base + 10'(window);
    entry_end = entry_base + 10'(window);
    entry_top = entry_end[9] ? 10'd511 : entry_end - 10'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      final_window <= 1'b0;
      base <= 10'd0;
      word <= 7'd0;
    end else if (prime || (grant && word == base[8:2] && !final_window)) begin
      active <= enable;
      final_window <= entry_end[9];
      base <= entry_base;
      word <= entry_top[8:2];
    end else if (grant) begin
      if (word != base[8:2]) begin
        word <= word - 7'd1;
      end else begin
        active <= 1'b0;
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
