// ============================================================================
// stream_buffer.sv : small read-ahead buffer for one memory stream
// ============================================================================

module stream_buffer #(
  parameter int WIDTH = 60,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             reserve,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             available,
  output logic [1:0]       level,
  output logic             room
);

  logic [WIDTH-1:0] entry [0:DEPTH-1];
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [1:0]       held;

  function automatic logic [1:0] following(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // level counts held words and reads still in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      held <= 2'd0;
      level <= 2'd0;
    end else if (clear) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      held <= 2'd0;
      level <= 2'd0;
    end else begin
      if (push && !(pop && held == 2'd0)) begin
        write_pointer <= following(write_pointer);
      end
      if (pop && held != 2'd0) begin
        read_pointer <= following(read_pointer);
      end
      held <= held + 2'(push) - 2'(pop);
      level <= level + 2'(reserve) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push && !(pop && held == 2'd0)) begin
      entry[write_pointer] <= push_data;
    end
  end

  // A word returning from memory can be used in the cycle it arrives.
  assign head = (held != 2'd0) ? entry[read_pointer] : push_data;
  assign available = (held != 2'd0) | push;
  assign room = (level < 2'(DEPTH));

endmodule
