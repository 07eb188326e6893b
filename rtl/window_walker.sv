// ============================================================================
// window_walker.sv : step sequence of a descending windowed recursion
// ============================================================================

module window_walker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       prime,
  input  logic [6:0] prime_delay,
  input  logic [9:0] prime_base,
  input  logic [1:0] prime_lane,
  input  logic       prime_parity,
  input  logic       late_final,
  input  logic [6:0] window,
  input  logic [7:0] ring_mod,
  input  logic [1:0] final_lane,
  input  logic       advance,
  output logic       valid,
  output logic [8:0] step,
  output logic [1:0] lane,
  output logic       last,
  output logic       final_step,
  output logic       boundary,
  output logic       parity,
  output logic [6:0] offset
);

  logic       active;
  logic       in_window;
  logic       final_window;
  logic [6:0] delay;
  logic [6:0] count;
  logic [9:0] base;
  logic [1:0] base_lane;

  logic [9:0] entry_base;
  logic [1:0] entry_lane;
  logic [9:0] entry_end;
  logic       entry_final;
  logic [8:0] entry_step;
  logic [1:0] entry_top_lane;
  logic [6:0] entry_offset;

  // first step of the window being entered, either at prime or after the
  // current window, with its top step and ring lane
  always_comb begin
    entry_base = prime ? prime_base : base + 10'(window);
    entry_lane = prime ? prime_lane : ring_mod[2*(base_lane+2'd1) +: 2];
    entry_end = entry_base + 10'(window);
    entry_final = entry_end[9];
    if (entry_final) begin
      entry_step = 9'd511;
      entry_top_lane = final_lane;
      entry_offset = ~entry_base[6:0];
    end else begin
      entry_step = entry_end[8:0] - 9'd1;
      entry_top_lane = ring_mod[2*entry_lane +: 2];
      entry_offset = window - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      in_window <= 1'b0;
      final_window <= 1'b0;
      delay <= 7'd0;
      count <= 7'd0;
      base <= 10'd0;
      base_lane <= 2'd0;
      step <= 9'd0;
      lane <= 2'd0;
      parity <= 1'b0;
      offset <= 7'd0;
    end else if (prime) begin
      active <= 1'b1;
      in_window <= 1'b1;
      final_window <= entry_final;
      delay <= prime_delay;
      count <= 7'd0;
      base <= entry_base;
      base_lane <= entry_lane;
      step <= entry_step;
      lane <= entry_top_lane;
      parity <= prime_parity;
      offset <= entry_offset;
    end else if (advance && active) begin
      if (delay != 7'd0) begin
        delay <= delay - 7'd1;
      end else if (count == window - 7'd1) begin
        count <= 7'd0;
        if (final_window) begin
          active <= 1'b0;
          in_window <= 1'b0;
        end else begin
          // A short final window can be moved to the end of its slot.
          if (late_final && entry_final) begin
            delay <= entry_end[6:0];
          end
          in_window <= 1'b1;
          final_window <= entry_final;
          base <= entry_base;
          base_lane <= entry_lane;
          step <= entry_step;
          lane <= entry_top_lane;
          parity <= ~parity;
          offset <= entry_offset;
        end
      end else begin
        count <= count + 7'd1;
        if (last) begin
          in_window <= 1'b0;
        end else if (in_window) begin
          step <= step - 9'd1;
          lane <= (lane == 2'd0) ? 2'd2 : lane - 2'd1;
          offset <= offset - 7'd1;
        end
      end
    end
  end

  assign valid = active & in_window & (delay == 7'd0);
  assign last = in_window & (offset == 7'd0);
  assign final_step = last & final_window;
  assign boundary = entry_final;

endmodule
