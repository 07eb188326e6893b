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
  logic [6:0] delay;
  logic [6:0] count;
  logic [9:0] base;
  logic [1:0] base_lane;
  logic [9:0] next_base;
  logic [1:0] next_lane;
  logic       last_window;

  function automatic logic [8:0] top_step(input logic [9:0] first);
    logic [9:0] top;
    if (first + 10'(window) >= 10'd512) begin
      top = 10'd511;
    end else begin
      top = first + 10'(window) - 10'd1;
    end
    return top[8:0];
  endfunction

  function automatic logic [1:0] top_lane(input logic [9:0] first, input logic [1:0] first_lane);
    if (first + 10'(window) >= 10'd512) begin
      return final_lane;
    end
    return ring_mod[2*first_lane +: 2];
  endfunction

  assign next_base = base + 10'(window);
  assign next_lane = ring_mod[2*(base_lane+2'd1) +: 2];
  assign last_window = (next_base >= 10'd512);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      in_window <= 1'b0;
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
      delay <= prime_delay;
      count <= 7'd0;
      base <= prime_base;
      base_lane <= prime_lane;
      step <= top_step(prime_base);
      lane <= top_lane(prime_base, prime_lane);
      parity <= prime_parity;
      offset <= 7'(top_step(prime_base) - prime_base[8:0]);
    end else if (advance && active) begin
      if (delay != 7'd0) begin
        delay <= delay - 7'd1;
      end else if (count == window - 7'd1) begin
        count <= 7'd0;
        if (last_window) begin
          active <= 1'b0;
          in_window <= 1'b0;
        end else begin
          in_window <= 1'b1;
          if (late_final && next_base + 10'(window) > 10'd512) begin
            delay <= 7'(next_base + 10'(window) - 10'd512);
          end
          base <= next_base;
          base_lane <= next_lane;
          step <= top_step(next_base);
          lane <= top_lane(next_base, next_lane);
          parity <= ~parity;
          offset <= 7'(top_step(next_base) - next_base[8:0]);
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
  assign last = in_window & (step == base[8:0]);
  assign final_step = last & last_window;
  assign boundary = (next_base + 10'(window) >= 10'd512);

endmodule
