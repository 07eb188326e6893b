// ============================================================================
// stream_buffer_pair.sv : released and faster stream buffers side by side
// ============================================================================

module stream_buffer_pair #(
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             reserve,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop_request
);

  logic             started = 1'b0;
  logic             reset_n;
  logic             pop;
  logic [WIDTH-1:0] released_head;
  logic             released_available;
  logic [1:0]       released_level;
  logic             released_room;
  logic [WIDTH-1:0] faster_head;
  logic             faster_available;
  logic [1:0]       faster_level;
  logic             faster_room;

  // Both start in reset. The engine pops only an available word, which its
  // stall logic ensures, so pop requests are masked the same way here.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n & started;
  assign pop = pop_request & released_available;

  released_stream_buffer u_released (
    .clk       (clk),
    .rst_n     (reset_n),
    .clear     (clear),
    .reserve   (reserve),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (released_head),
    .available (released_available),
    .level     (released_level),
    .room      (released_room)
  );

  stream_buffer u_faster (
    .clk       (clk),
    .rst_n     (reset_n),
    .clear     (clear),
    .reserve   (reserve),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (faster_head),
    .available (faster_available),
    .level     (faster_level),
    .room      (faster_room)
  );

  // ports equal in every cycle
  always_comb begin
    assert (faster_head == released_head);
    assert (faster_available == released_available);
    assert (faster_level == released_level);
    assert (faster_room == released_room);
  end

endmodule
