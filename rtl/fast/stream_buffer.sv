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
  logic [1:0]       level_next;

  function automatic logic [1:0] following(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign level_next = level + 2'(reserve) - 2'(pop);

  // Level counts held words and reads still in flight. Room is registered
  // beside it, so that the read request it gates waits for no compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      held <= 2'd0;
      level <= 2'd0;
      room <= 1'b1;
    end else if (clear) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      held <= 2'd0;
      level <= 2'd0;
      room <= 1'b1;
    end else begin
      if (push && !(pop && held == 2'd0)) begin
        write_pointer <= following(write_pointer);
      end
      if (pop && held != 2'd0) begin
        read_pointer <= following(read_pointer);
      end
      held <= held + 2'(push) - 2'(pop);
      level <= level_next;
      room <= (level_next < 2'(DEPTH));
    end
  end

  // Every push writes the entry at the write pointer, so the enable does not
  // wait for the late pop. A word popped in the cycle it arrives at an empty
  // buffer then fills a free entry, and the pointer stays. This holds as
  // long as pop is asserted only while a word is available.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // A word returning from memory can be used in the cycle it arrives.
  assign head = (held != 2'd0) ? entry[read_pointer] : push_data;
  assign available = (held != 2'd0) | push;

endmodule
