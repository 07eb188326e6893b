// ============================================================================
// decoder_model.sv : LDPC decoder stand-in on the LLR exchange
// ============================================================================

`timescale 1ns/1ps

module decoder_model (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  input  logic        ext_valid,
  output logic        ext_ready,
  input  logic [47:0] ext_llr,
  input  logic        ext_last,
  input  logic        ext_tag,
  input  logic        ext_final,

  output logic        apr_valid,
  input  logic        apr_ready,
  output logic [47:0] apr_llr,
  output logic        apr_last,
  output logic        apr_tag
);

  // ==========================================================================
  // Settings, written by the testbench
  // ==========================================================================

  int  turnaround_min   = 300;
  int  turnaround_max   = 300;
  int  ready_percent    = 100;
  int  pause_period     = 0;
  int  pause_length     = 0;
  bit  ready_hold       = 1'b0;
  int  gap_percent      = 0;
  int  gap_max          = 0;
  bit  apr_hold         = 1'b0;

  // one bogus beat: mid-stream after inject_after beats, or at once when idle
  bit      inject_request = 1'b0;
  bit      inject_tag     = 1'b0;
  bit      inject_last    = 1'b0;
  int      inject_after   = -1;
  bit      inject_done    = 1'b0;
  longint  inject_cycle   = 0;

  // beat held back until a given cycle; the cycle its transfer took
  int      hold_beat      = -1;
  longint  hold_until     = 0;
  longint  held_taken     = 0;

  // apr_last inverted on this beat of the next stream that reaches it
  int      last_error_beat = -1;
  bit      last_error_done = 1'b0;

  // random beats and backpressure that follow no protocol
  bit      noise          = 1'b0;

  // stale beat held from reset into the first cycles after release
  int      stale_cycles   = 0;
  int      stale_taken    = 0;

  // ==========================================================================
  // Results, read by the testbench
  // ==========================================================================

  int      errors         = 0;
  int      streams_in     = 0;
  int      streams_out    = 0;
  int      late_starts    = 0;
  int      delay_max      = 0;
  int      delay_min      = 1 << 30;
  int      held_max       = 0;
  int      apr_beat_count = 0;

  // ==========================================================================
  // Codeword buffers
  // ==========================================================================

  localparam int FREE    = 0;
  localparam int FILLING = 1;
  localparam int WAITING = 2;
  localparam int SENDING = 3;

  logic [47:0] store [2][256];
  int          state [2];
  bit          tag   [2];
  bit          final_stream [2];
  longint      due   [2];
  longint      ended [2];
  int          order [$];

  int          fill_slot  = -1;
  int          fill_beat  = 0;
  bit          fill_drop  = 1'b0;
  int          send_slot  = -1;
  int          send_beat  = 0;
  int          gap_left   = 0;
  bit          showing_inject = 1'b0;
  bit          showing_stale  = 1'b0;
  int          pause_count    = 0;
  int          free_slot      = -1;

  function automatic int held();
    int count = 0;
    for (int s = 0; s < 2; s++)
      if (state[s] != FREE)
        count++;
    return count;
  endfunction

  function automatic logic [5:0] feedback(input logic [5:0] llr);
    int sum;
    sum = $signed(llr) + ($signed(llr) >>> 1);
    if (sum > 31)
      sum = 31;
    if (sum < -32)
      sum = -32;
    return sum[5:0];
  endfunction

  function automatic logic [47:0] feedback_beat(input logic [47:0] beat);
    logic [47:0] result;
    for (int j = 0; j < 8; j++)
      result[6*j +: 6] = feedback(beat[6*j +: 6]);
    return result;
  endfunction

  function automatic int pick_turnaround();
    if (turnaround_max <= turnaround_min)
      return turnaround_min;
    return turnaround_min + int'($urandom_range(turnaround_max - turnaround_min));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("decoder model: %s at cycle %0d", text, cycle);
  endtask

  initial begin
    state[0] = FREE;
    state[1] = FREE;
    ext_ready = 1'b0;
    apr_valid = 1'b0;
    apr_llr   = '0;
    apr_last  = 1'b0;
    apr_tag   = 1'b0;
  end

  // ==========================================================================
  // Exchange
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0]       = FREE;
      state[1]       = FREE;
      order.delete();
      fill_slot      = -1;
      fill_beat      = 0;
      fill_drop      = 1'b0;
      send_slot      = -1;
      send_beat      = 0;
      gap_left       = 0;
      showing_inject = 1'b0;
      ext_ready      <= 1'b0;
      showing_stale  = stale_cycles > 0;
      apr_valid      <= stale_cycles > 0;
      apr_tag        <= 1'b0;
      apr_last       <= 1'b0;
      apr_llr        <= 48'h5a5a_5a5a_5a5a;
    end else begin

      // extrinsic beat taken
      if (ext_valid && ext_ready) begin
        if (fill_slot < 0 && !fill_drop) begin
          free_slot = -1;
          for (int s = 1; s >= 0; s--)
            if (state[s] == FREE)
              free_slot = s;
          for (int s = 0; s < 2; s++)
            if ((state[s] == WAITING || state[s] == SENDING) && tag[s] == ext_tag)
              fail($sformatf("stream on tag %0d while its a-priori stream is still owed", ext_tag));
          if (free_slot < 0) begin
            fail("third codeword started while two are held");
            fill_drop = 1'b1;
            fill_beat = 0;
          end else begin
            fill_slot = free_slot;
            fill_beat = 0;
            state[free_slot]        = FILLING;
            tag[free_slot]          = ext_tag;
            final_stream[free_slot] = ext_final;
          end
          if (held() > held_max)
            held_max = held();
        end
        if (fill_slot >= 0)
          store[fill_slot][fill_beat] = ext_llr;
        fill_beat++;
        if (fill_beat == 256) begin
          streams_in++;
          if (fill_slot >= 0) begin
            if (final_stream[fill_slot]) begin
              state[fill_slot] = FREE;
            end else begin
              state[fill_slot] = WAITING;
              ended[fill_slot] = cycle;
              due[fill_slot]   = cycle + pick_turnaround();
              order.push_back(fill_slot);
            end
          end
          fill_slot = -1;
          fill_drop = 1'b0;
          fill_beat = 0;
        end
      end

      // a-priori beat taken
      if (apr_valid && apr_ready) begin
        if (showing_stale) begin
          stale_taken++;
        end else if (showing_inject) begin
          showing_inject = 1'b0;
          inject_request = 1'b0;
          inject_done    = 1'b1;
          inject_cycle   = cycle;
        end else if (send_slot >= 0) begin
          if (last_error_beat == send_beat) begin
            last_error_beat = -1;
            last_error_done = 1'b1;
          end
          if (send_beat == hold_beat)
            held_taken = cycle;
          apr_beat_count++;
          send_beat++;
          if (send_beat == 256) begin
            state[send_slot] = FREE;
            send_slot = -1;
            streams_out++;
          end
        end
        if (chance(gap_percent) && gap_max > 0)
          gap_left = 1 + int'($urandom_range(gap_max - 1));
      end

      // next a-priori stream
      if (send_slot < 0 && order.size() > 0 && cycle >= due[order[0]]) begin
        int delay;
        send_slot = order.pop_front();
        send_beat = 0;
        state[send_slot] = SENDING;
        delay = int'(cycle - ended[send_slot]);
        if (delay > delay_max)
          delay_max = delay;
        if (delay < delay_min)
          delay_min = delay;
        if (delay > 300)
          late_starts++;
      end

      // a-priori presentation; a shown beat stays until it is taken
      if (noise) begin
        apr_valid <= #1 $urandom_range(1);
        apr_tag   <= #1 $urandom_range(1);
        apr_last  <= #1 $urandom_range(1);
        apr_llr   <= #1 {$urandom, $urandom};
      end else if (showing_stale) begin
        if (stale_cycles > 0)
          stale_cycles--;
        if (stale_cycles == 0) begin
          showing_stale = 1'b0;
          apr_valid <= #1 1'b0;
        end
      end else if (apr_valid && !apr_ready) begin
        // hold
      end else if (gap_left > 0) begin
        gap_left--;
        apr_valid <= #1 1'b0;
      end else if (inject_request && !inject_done &&
                   (send_slot < 0 ? inject_after < 0 : send_beat == inject_after)) begin
        showing_inject = 1'b1;
        apr_valid <= #1 1'b1;
        apr_tag   <= #1 inject_tag;
        apr_last  <= #1 inject_last;
        apr_llr   <= #1 {$urandom, $urandom};
      end else if (send_slot >= 0 && !apr_hold && !(send_beat == hold_beat && cycle < hold_until)) begin
        apr_valid <= #1 1'b1;
        apr_tag   <= #1 tag[send_slot];
        apr_last  <= #1 (send_beat == 255) ^ (send_beat == last_error_beat);
        apr_llr   <= #1 feedback_beat(store[send_slot][send_beat]);
      end else begin
        apr_valid <= #1 1'b0;
      end

      // extrinsic backpressure
      if (pause_period > 0) begin
        pause_count = (pause_count + 1) % pause_period;
      end
      if (noise)
        ext_ready <= #1 $urandom_range(1);
      else if (ready_hold)
        ext_ready <= #1 1'b0;
      else if (pause_period > 0 && pause_count < pause_length)
        ext_ready <= #1 1'b0;
      else
        ext_ready <= #1 chance(ready_percent);
    end
  end

  // tag of the one codeword in its turnaround, with the other buffer free
  function automatic int lone_waiting_tag();
    if (send_slot >= 0 || fill_slot >= 0 || fill_drop)
      return -1;
    if (state[0] == WAITING && state[1] == FREE)
      return int'(tag[0]);
    if (state[1] == WAITING && state[0] == FREE)
      return int'(tag[1]);
    return -1;
  endfunction

  function automatic int sending_tag();
    return send_slot >= 0 ? int'(tag[send_slot]) : -1;
  endfunction

  function automatic bit idle();
    return state[0] == FREE && state[1] == FREE && fill_slot < 0 && !fill_drop;
  endfunction

endmodule
