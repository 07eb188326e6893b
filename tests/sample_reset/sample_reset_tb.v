// ============================================================================
// sample_reset_tb.v : sample reset in traffic, write side and words taken
// ============================================================================
// The front end sends one data word per sample_clk cycle, each carrying the
// number of the edge that takes it. sample_rst_n falls at several phases
// between sample_clk edges while words are written, is held for 16 cycles
// and is released at several phases. Two rules are checked:
//   - every change of the FIFO's write-side registers (input registers and
//     lost mark, which make the write enable of the pointer and entries,
//     and the write enable itself) falls on a sample_clk edge;
//   - the words that the core takes after its receive-path clear ends are
//     those of the third sample_clk edge after the release and on, each once,
//     with no lost mark, and status_overflow stays low.
// A seventh reset comes while a lost mark is pending: the core clock stops
// until the full FIFO loses words, the front end then pauses, and the
// reset must clear the mark (interface, section 6.1), so that no word after
// the release carries it.
// CLK_HALF, the half period of clk in ns, is given by the run script.

`timescale 1ns/1ps

module sample_reset_tb;

  localparam real SAMPLE_HALF = 6.25;

  reg         clk = 1'b0;
  reg         clk_run = 1'b1;
  reg         sample_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         sample_rst_n = 1'b0;
  reg         sample_valid = 1'b0;
  reg  [19:0] word = 20'd0;
  wire        sample_ctrl = 1'b0;
  wire [9:0]  sample_i = word[19:10];
  wire [9:0]  sample_q = word[9:0];

  integer     errors = 0;
  integer     edges = 0;
  integer     takes = 0;
  integer     expected = -1;
  integer     release_edge = -1;
  integer     events = 0;
  real        t_edge = -1.0;
  reg         armed = 1'b0;

  `include "dill_det_dut.vh"

  // The core clock stops low while clk_run is low.
  always #(`CLK_HALF) if (clk_run || clk) clk = ~clk;
  always #(SAMPLE_HALF) sample_clk = ~sample_clk;

  // Edge count and time; the word presented at edge e carries e. After a
  // release the first word due is that of the third edge.
  always @(posedge sample_clk) begin
    t_edge = $realtime;
    edges  = edges + 1;
    word   <= edges[19:0] + 20'd1;
    if (release_edge >= 0 && edges == release_edge + 3) begin
      expected = edges;
      release_edge = -1;
    end
  end

  // ------------------------------------------------------------------------
  // Write side changes only at sample_clk edges
  // ------------------------------------------------------------------------

  wire        wr_take      = dut.\u_sample_fifo.wr_take ;
  wire        in_valid     = dut.\u_sample_fifo.in_valid ;
  wire        in_ctrl      = dut.\u_sample_fifo.in_ctrl ;
  wire [9:0]  in_i         = dut.\u_sample_fifo.in_i ;
  wire [9:0]  in_q         = dut.\u_sample_fifo.in_q ;
  wire        lost_pending = dut.\u_sample_fifo.lost_pending ;

  always @(wr_take or in_valid or in_ctrl or in_i or in_q or lost_pending) begin
    if (armed && $realtime != t_edge) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("FAIL  write side changed at %0.3f ns, last sample_clk edge at %0.3f ns (wr_take %b, in_valid %b, lost_pending %b)",
                 $realtime, t_edge, wr_take, in_valid, lost_pending);
    end
  end

  // ------------------------------------------------------------------------
  // Words that the core takes as new words
  // ------------------------------------------------------------------------

  wire        take      = dut.\u_control.take ;
  wire        rx_clear  = dut.sample_reset_c;
  wire [21:0] rd_data   = dut.fifo_rd_data;

  always @(posedge clk) begin
    if (take === 1'b1) begin
      takes = takes + 1;
      if (rd_data[21] !== 1'b0 || rd_data[20] !== 1'b0) begin
        errors = errors + 1;
        $display("FAIL  word %0d taken with lost mark %b, control %b", rd_data[19:0], rd_data[21], rd_data[20]);
      end
      if (expected < 0) begin
        errors = errors + 1;
        $display("FAIL  word %0d taken before any word was due", rd_data[19:0]);
      end else if (rd_data[19:0] !== expected[19:0]) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("FAIL  word %0d taken where word %0d was due", rd_data[19:0], expected);
        expected = rd_data[19:0] + 1;
      end else begin
        expected = expected + 1;
      end
    end else if (take !== 1'b0 && armed) begin
      errors = errors + 1;
      $display("FAIL  the core's take is unknown at %0.3f ns", $realtime);
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  // Fall and release phases, in ns before the next sample_clk edge.
  real fall_phase [0:5];
  real rise_phase [0:5];
  integer k;

  // Words that the core takes before it sees the reset continue the stream,
  // and the drain takes none.
  task automatic sample_reset(input real fall_before, input real rise_before);
    integer held;
    integer takes_before;
    begin
      @(posedge sample_clk);
      #(2.0 * SAMPLE_HALF - fall_before);
      sample_rst_n = 1'b0;
      for (held = 0; held < 16; held = held + 1) @(posedge sample_clk);
      #(2.0 * SAMPLE_HALF - rise_before);
      sample_rst_n = 1'b1;
      release_edge = edges;
      events = events + 1;
      takes_before = takes;
      repeat (200) @(posedge sample_clk);
      if (takes < takes_before + 190) begin
        errors = errors + 1;
        $display("FAIL  %0d words taken in 200 cycles after release %0d", takes - takes_before, events);
      end
    end
  endtask

  task automatic lost_mark_reset;
    integer takes_before;
    begin
      @(posedge clk);
      #1.0 clk_run = 1'b0;
      wait (dut.\u_sample_fifo.lost_pending === 1'b1);
      @(negedge sample_clk) sample_valid = 1'b0;
      repeat (4) @(posedge sample_clk);
      clk_run = 1'b1;
      repeat (40) @(posedge sample_clk);
      if (dut.\u_sample_fifo.lost_pending !== 1'b1) begin
        errors = errors + 1;
        $display("FAIL  no lost mark was pending before the reset");
      end
      #5.0 sample_rst_n = 1'b0;
      repeat (16) @(posedge sample_clk);
      #3.0 sample_rst_n = 1'b1;
      release_edge = edges;
      events = events + 1;
      @(negedge sample_clk) sample_valid = 1'b1;
      takes_before = takes;
      repeat (200) @(posedge sample_clk);
      if (takes < takes_before + 190) begin
        errors = errors + 1;
        $display("FAIL  %0d words taken in 200 cycles after the lost-mark reset", takes - takes_before);
      end
    end
  endtask

  initial begin
    fall_phase[0] = 0.1;  rise_phase[0] = 0.1;
    fall_phase[1] = 0.5;  rise_phase[1] = 6.0;
    fall_phase[2] = 3.0;  rise_phase[2] = 12.4;
    fall_phase[3] = 6.25; rise_phase[3] = 3.0;
    fall_phase[4] = 9.0;  rise_phase[4] = 0.5;
    fall_phase[5] = 12.4; rise_phase[5] = 9.0;

    // Both resets for 20 sample cycles, then words every cycle.
    sample_valid = 1'b1;
    repeat (20) @(posedge sample_clk);
    #3.0;
    rst_n = 1'b1;
    sample_rst_n = 1'b1;
    release_edge = edges;
    repeat (10) @(posedge sample_clk);
    armed = 1'b1;
    repeat (100) @(posedge sample_clk);

    for (k = 0; k < 6; k = k + 1)
      sample_reset(fall_phase[k], rise_phase[k]);
    lost_mark_reset;

    if (status_overflow !== 1'b0) begin
      errors = errors + 1;
      $display("FAIL  status_overflow is %b", status_overflow);
    end
    if (errors == 0)
      $display("PASS  %0d sample resets in traffic, one with a lost mark pending, %0d words taken in order, write side changed only at sample_clk edges", events, takes);
    else
      $display("FAIL  %0d errors", errors);
    $finish;
  end

endmodule
