// ============================================================================
// engine.sv : one recursion engine of the detector
// ============================================================================

module engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic [1:0]  pass_cm_slot,
  input  logic        pass_llr_slot,
  input  logic [6:0]  pass_window,
  input  logic [6:0]  pass_mult,
  input  logic [6:0]  pass_offset,
  input  logic        pass_first,
  input  logic [23:0] alpha_in,
  input  logic [23:0] beta_in,
  output logic        pass_done,
  output logic [23:0] alpha_out,
  output logic [23:0] beta_out,
  input  logic        mw_valid,
  input  logic [8:0]  mw_word,
  input  logic [2:0]  mw_mask,
  input  logic [59:0] mw_data,
  output logic        mw_ready,
  output logic        mw_idle,
  output logic        llr_men,
  output logic        llr_wen,
  output logic        llr_ren,
  output logic [8:0]  llr_addr,
  output logic [31:0] llr_din,
  output logic [31:0] llr_bm,
  input  logic [31:0] llr_dout
);

  // Cycles from the last backward step entering to pass_done, so that a
  // pass without stalls ends in cycle 512 + W + 15.
  localparam logic [3:0] TAIL_CYCLES = 4'd6;

  // ==========================================================================
  // Pass settings
  // ==========================================================================

  logic [6:0]  window;
  logic [6:0]  mult;
  logic [6:0]  offset;
  logic [1:0]  cm_slot;
  logic        llr_slot;
  logic        first;
  logic [23:0] ring_div;
  logic [7:0]  ring_mod;

  logic [8:0]  slot_word;
  logic [1:0]  slot_lane;
  logic [8:0]  final_word;
  logic [1:0]  final_lane;
  logic [1:0]  second_lane;
  logic [8:0]  second_word;

  logic [23:0] start_div;
  logic [7:0]  start_mod;

  // (y + W - 1) div 3 and mod 3 for y = 0 to 3, division as 171 / 512
  always_comb begin
    for (int y = 0; y < 4; y++) begin
      logic [7:0]  dividend;
      logic [15:0] product;
      dividend = 8'(y) + 8'(pass_window) - 8'd1;
      product = 16'(dividend) * 16'd171;
      start_div[6*y +: 6] = product[14:9];
      start_mod[2*y +: 2] = 2'(dividend - 8'(product[14:9]) * 8'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      window <= pass_window;
      mult <= pass_mult;
      offset <= pass_offset;
      cm_slot <= pass_cm_slot;
      llr_slot <= pass_llr_slot;
      first <= pass_first;
      ring_div <= start_div;
      ring_mod <= start_mod;
    end
  end

  // first and last step of the metric slot in the ring of 1536 steps
  always_comb begin
    case (cm_slot)
      2'd1: begin
        slot_word = 9'd170;
        slot_lane = 2'd2;
        final_word = 9'd341;
        final_lane = 2'd0;
      end
      2'd2: begin
        slot_word = 9'd341;
        slot_lane = 2'd1;
        final_word = 9'd511;
        final_lane = 2'd2;
      end
      default: begin
        slot_word = 9'd0;
        slot_lane = 2'd0;
        final_word = 9'd170;
        final_lane = 2'd1;
      end
    endcase
    second_word = slot_word + 9'(ring_div[6*(slot_lane+2'd1) +: 6]);
    second_lane = ring_mod[2*(slot_lane+2'd1) +: 2];
  end

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  logic [4:0] warmup;
  logic       prime;
  logic       entering;
  logic       stall;
  logic       advance;
  logic       finishing;
  logic [3:0] tail;
  logic       forward_busy;
  logic       training_busy;
  logic       backward_busy;
  logic       extrinsic_busy;
  logic       forward_finish;
  logic       training_finish;
  logic       backward_finish;
  logic       backward_final;
  logic       write_idle;
  logic       extrinsic_idle;
  logic       extrinsic_push;

  assign prime = warmup[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= 5'd0;
      entering <= 1'b0;
      finishing <= 1'b0;
      tail <= 4'd0;
      pass_done <= 1'b0;
    end else begin
      warmup <= {warmup[3:0], pass_start};
      pass_done <= 1'b0;
      if (warmup[4]) begin
        entering <= 1'b1;
      end else if (advance && backward_final) begin
        entering <= 1'b0;
      end
      if (advance && backward_final) begin
        finishing <= 1'b1;
        tail <= TAIL_CYCLES;
      end else if (finishing && tail != 4'd0) begin
        tail <= tail - 4'd1;
      end else if (finishing && write_idle && extrinsic_idle && !extrinsic_push) begin
        finishing <= 1'b0;
        pass_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_busy <= 1'b0;
      training_busy <= 1'b0;
      backward_busy <= 1'b0;
      extrinsic_busy <= 1'b0;
    end else if (pass_start) begin
      forward_busy <= 1'b1;
      training_busy <= 1'b1;
      backward_busy <= 1'b1;
      extrinsic_busy <= 1'b1;
    end else begin
      if (forward_finish) begin
        forward_busy <= 1'b0;
      end
      if (training_finish) begin
        training_busy <= 1'b0;
      end
      if (backward_finish) begin
        backward_busy <= 1'b0;
      end
      if (pass_done) begin
        extrinsic_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic forward_clock;
  logic training_clock;
  logic backward_clock;
  logic extrinsic_clock;

  // The gated clocks also run in reset, so the reset values load even where
  // the reset was already low when the clock started.
  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (~rst_n | pass_start | forward_busy),
    .test_enable (scan_en),
    .gclk        (forward_clock)
  );

  clock_gate u_training_gate (
    .clk         (clk),
    .enable      (~rst_n | pass_start | training_busy),
    .test_enable (scan_en),
    .gclk        (training_clock)
  );

  clock_gate u_backward_gate (
    .clk         (clk),
    .enable      (~rst_n | pass_start | backward_busy),
    .test_enable (scan_en),
    .gclk        (backward_clock)
  );

  clock_gate u_extrinsic_gate (
    .clk         (clk),
    .enable      (~rst_n | pass_start | extrinsic_busy),
    .test_enable (scan_en),
    .gclk        (extrinsic_clock)
  );

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  logic        forward_metric_request;
  logic [8:0]  forward_metric_word;
  logic        forward_metric_grant;
  logic        forward_metric_arrive;
  logic [59:0] forward_metric_data;
  logic [59:0] forward_metric_head;
  logic        forward_metric_available;
  logic [1:0]  forward_metric_level;
  logic        forward_metric_room;

  logic        training_metric_request;
  logic [8:0]  training_metric_word;
  logic        training_metric_grant;
  logic        training_metric_arrive;
  logic [59:0] training_metric_data;
  logic [59:0] training_metric_head;
  logic        training_metric_available;
  logic [1:0]  training_metric_level;
  logic        training_metric_room;

  logic        backward_metric_request;
  logic [8:0]  backward_metric_word;
  logic        backward_metric_grant;
  logic        backward_metric_arrive;
  logic [59:0] backward_metric_data;
  logic [59:0] backward_metric_head;
  logic        backward_metric_available;
  logic [1:0]  backward_metric_level;
  logic        backward_metric_room;

  logic        forward_llr_request;
  logic [6:0]  forward_llr_address;
  logic        forward_llr_grant;
  logic        forward_llr_arrive;
  logic [23:0] forward_llr_head;
  logic        forward_llr_available;
  logic        forward_llr_room;

  logic        training_llr_request;
  logic [6:0]  training_llr_address;
  logic        training_llr_grant;
  logic        training_llr_arrive;
  logic [23:0] training_llr_head;
  logic        training_llr_available;
  logic        training_llr_room;

  logic [23:0] llr_arrive_data;
  logic        credit_take;
  logic        credit_ready;
  logic [6:0]  extrinsic_address;
  logic [23:0] extrinsic_data;
  logic [3:0]  extrinsic_mask;

  metric_port u_metric_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .forward_request  (forward_metric_request & forward_metric_room),
    .forward_word     (forward_metric_word),
    .forward_level    (forward_metric_level),
    .training_request (training_metric_request & training_metric_room),
    .training_word    (training_metric_word),
    .training_level   (training_metric_level),
    .backward_request (backward_metric_request & backward_metric_room),
    .backward_word    (backward_metric_word),
    .backward_level   (backward_metric_level),
    .forward_grant    (forward_metric_grant),
    .training_grant   (training_metric_grant),
    .backward_grant   (backward_metric_grant),
    .forward_arrive   (forward_metric_arrive),
    .training_arrive  (training_metric_arrive),
    .backward_arrive  (backward_metric_arrive),
    .forward_data     (forward_metric_data),
    .training_data    (training_metric_data),
    .backward_data    (backward_metric_data),
    .mw_valid         (mw_valid),
    .mw_word          (mw_word),
    .mw_mask          (mw_mask),
    .mw_data          (mw_data),
    .mw_ready         (mw_ready),
    .mw_idle          (mw_idle)
  );

  llr_port u_llr_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .prime            (prime),
    .llr_slot         (llr_slot),
    .forward_request  (forward_llr_request & forward_llr_room),
    .forward_address  (forward_llr_address),
    .training_request (training_llr_request & training_llr_room),
    .training_address (training_llr_address),
    .forward_grant    (forward_llr_grant),
    .training_grant   (training_llr_grant),
    .forward_arrive   (forward_llr_arrive),
    .training_arrive  (training_llr_arrive),
    .arrive_data      (llr_arrive_data),
    .credit_take      (credit_take),
    .credit_ready     (credit_ready),
    .write_push       (extrinsic_push),
    .write_address    (extrinsic_address),
    .write_data       (extrinsic_data),
    .write_mask       (extrinsic_mask),
    .write_idle       (write_idle),
    .llr_men          (llr_men),
    .llr_wen          (llr_wen),
    .llr_ren          (llr_ren),
    .llr_addr         (llr_addr),
    .llr_din          (llr_din),
    .llr_bm           (llr_bm),
    .llr_dout         (llr_dout)
  );

  logic        alpha_write;
  logic [7:0]  alpha_write_address;
  logic [31:0] alpha_write_data;
  logic        alpha_read;
  logic [7:0]  alpha_read_address;
  logic [31:0] alpha_read_data;
  logic [31:0] alpha_unused;

  alpha_ram u_alpha_ram (
    .clk    (clk),
    .a_men  (alpha_write),
    .a_wen  (alpha_write),
    .a_ren  (1'b0),
    .a_addr (alpha_write_address),
    .a_din  (alpha_write_data),
    .a_bm   (32'hffff_ffff),
    .a_dout (alpha_unused),
    .b_men  (alpha_read),
    .b_wen  (1'b0),
    .b_ren  (alpha_read),
    .b_addr (alpha_read_address),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (alpha_read_data)
  );

  // ==========================================================================
  // Forward recursion
  // ==========================================================================

  logic       forward_active;
  logic [8:0] forward_step;
  logic [1:0] forward_lane;
  logic [6:0] forward_count;
  logic       forward_parity;
  logic       forward_stall;
  logic       forward_metric_pop;
  logic       forward_llr_pop;

  always_ff @(posedge forward_clock or negedge rst_n) begin
    if (!rst_n) begin
      forward_active <= 1'b0;
      forward_step <= 9'd0;
      forward_lane <= 2'd0;
      forward_count <= 7'd0;
      forward_parity <= 1'b0;
    end else if (prime) begin
      forward_active <= 1'b1;
      forward_step <= 9'd0;
      forward_lane <= slot_lane;
      forward_count <= 7'd0;
      forward_parity <= 1'b0;
    end else if (advance && forward_active) begin
      if (forward_step == 9'd511) begin
        forward_active <= 1'b0;
      end
      forward_step <= forward_step + 9'd1;
      forward_lane <= (forward_lane == 2'd2) ? 2'd0 : forward_lane + 2'd1;
      if (forward_count == window - 7'd1) begin
        forward_count <= 7'd0;
        forward_parity <= ~forward_parity;
      end else begin
        forward_count <= forward_count + 7'd1;
      end
    end
  end

  assign forward_stall = forward_active & (~forward_metric_available | (~first & ~forward_llr_available));
  assign forward_metric_pop = advance & forward_active & ((forward_lane == 2'd2) | (forward_step == 9'd511));
  assign forward_llr_pop = advance & forward_active & ~first & (forward_step[1:0] == 2'd3);

  forward_fetch u_forward_fetch (
    .clk            (forward_clock),
    .rst_n          (rst_n),
    .prime          (prime),
    .first_word     (slot_word),
    .final_word     (final_word),
    .llr_enable     (~first),
    .mult           (mult),
    .offset         (offset),
    .metric_grant   (forward_metric_grant),
    .llr_grant      (forward_llr_grant),
    .metric_request (forward_metric_request),
    .metric_word    (forward_metric_word),
    .llr_request    (forward_llr_request),
    .llr_address    (forward_llr_address)
  );

  stream_buffer #(.WIDTH(60), .DEPTH(3)) u_forward_metric_buffer (
    .clk       (forward_clock),
    .rst_n     (rst_n),
    .clear     (prime),
    .reserve   (forward_metric_grant),
    .push      (forward_metric_arrive),
    .push_data (forward_metric_data),
    .pop       (forward_metric_pop),
    .head      (forward_metric_head),
    .available (forward_metric_available),
    .level     (forward_metric_level),
    .room      (forward_metric_room)
  );

  stream_buffer #(.WIDTH(24), .DEPTH(2)) u_forward_llr_buffer (
    .clk       (forward_clock),
    .rst_n     (rst_n),
    .clear     (prime),
    .reserve   (forward_llr_grant),
    .push      (forward_llr_arrive),
    .push_data (llr_arrive_data),
    .pop       (forward_llr_pop),
    .head      (forward_llr_head),
    .available (forward_llr_available),
    .level     (),
    .room      (forward_llr_room)
  );

  forward_recursion u_forward (
    .clk           (forward_clock),
    .rst_n         (rst_n),
    .load          (prime),
    .alpha_in      (alpha_in),
    .in_valid      (advance & forward_active),
    .in_word       (forward_metric_head),
    .in_lane       (forward_lane),
    .in_llr_word   (forward_llr_head),
    .in_llr_lane   (forward_step[1:0]),
    .in_llr_zero   (first),
    .in_last       (forward_step == 9'd511),
    .in_address    ({forward_parity, forward_count}),
    .alpha_write   (alpha_write),
    .alpha_address (alpha_write_address),
    .alpha_data    (alpha_write_data),
    .state         (alpha_out),
    .finish        (forward_finish)
  );

  // ==========================================================================
  // Training recursion
  // ==========================================================================

  logic       training_valid;
  logic [8:0] training_step;
  logic [1:0] training_lane;
  logic       training_last;
  logic       training_final;
  logic       training_boundary;
  logic       training_stall;
  logic       training_metric_pop;
  logic       training_llr_pop;
  logic [23:0] seed;

  window_walker u_training_walker (
    .clk          (training_clock),
    .rst_n        (rst_n),
    .prime        (prime),
    .prime_delay  (7'd0),
    .prime_base   (10'(window)),
    .prime_lane   (second_lane),
    .prime_parity (1'b1),
    .late_final   (1'b1),
    .window       (window),
    .ring_mod     (ring_mod),
    .final_lane   (final_lane),
    .advance      (advance),
    .valid        (training_valid),
    .step         (training_step),
    .lane         (training_lane),
    .last         (training_last),
    .final_step   (training_final),
    .boundary     (training_boundary),
    .parity       (),
    .offset       ()
  );

  assign training_stall = training_valid & (~training_metric_available | (~first & ~training_llr_available));
  assign training_metric_pop = advance & training_valid & ((training_lane == 2'd0) | training_last);
  assign training_llr_pop = advance & training_valid & ~first & ((training_step[1:0] == 2'd0) | training_last);

  window_fetch u_training_fetch (
    .clk        (training_clock),
    .rst_n      (rst_n),
    .prime      (prime),
    .prime_base (10'(window)),
    .prime_word (second_word),
    .prime_lane (second_lane),
    .window     (window),
    .ring_div   (ring_div),
    .ring_mod   (ring_mod),
    .final_word (final_word),
    .grant      (training_metric_grant),
    .request    (training_metric_request),
    .word       (training_metric_word)
  );

  llr_window_fetch u_training_llr_fetch (
    .clk        (training_clock),
    .rst_n      (rst_n),
    .prime      (prime),
    .enable     (~first),
    .prime_base (10'(window)),
    .window     (window),
    .mult       (mult),
    .offset     (offset),
    .grant      (training_llr_grant),
    .request    (training_llr_request),
    .address    (training_llr_address)
  );

  stream_buffer #(.WIDTH(60), .DEPTH(3)) u_training_metric_buffer (
    .clk       (training_clock),
    .rst_n     (rst_n),
    .clear     (prime),
    .reserve   (training_metric_grant),
    .push      (training_metric_arrive),
    .push_data (training_metric_data),
    .pop       (training_metric_pop),
    .head      (training_metric_head),
    .available (training_metric_available),
    .level     (training_metric_level),
    .room      (training_metric_room)
  );

  stream_buffer #(.WIDTH(24), .DEPTH(3)) u_training_llr_buffer (
    .clk       (training_clock),
    .rst_n     (rst_n),
    .clear     (prime),
    .reserve   (training_llr_grant),
    .push      (training_llr_arrive),
    .push_data (llr_arrive_data),
    .pop       (training_llr_pop),
    .head      (training_llr_head),
    .available (training_llr_available),
    .level     (),
    .room      (training_llr_room)
  );

  training_recursion u_training (
    .clk           (training_clock),
    .rst_n         (rst_n),
    .load          (prime),
    .beta_in       (beta_in),
    .in_valid      (advance & training_valid),
    .in_word       (training_metric_head),
    .in_lane       (training_lane),
    .in_llr_word   (training_llr_head),
    .in_llr_lane   (training_step[1:0]),
    .in_llr_zero   (first),
    .in_last       (training_last),
    .in_final      (training_final),
    .in_boundary   (training_boundary),
    .seed          (seed),
    .finish        (training_finish)
  );

  // ==========================================================================
  // Backward recursion and extrinsic unit
  // ==========================================================================

  logic        backward_valid;
  logic [8:0]  backward_step;
  logic [1:0]  backward_lane;
  logic        backward_last;
  logic        backward_boundary;
  logic        backward_parity;
  logic [6:0]  backward_offset;
  logic        backward_completes;
  logic        backward_stall;
  logic        backward_metric_pop;

  logic        extrinsic_valid;
  logic [23:0] extrinsic_beta;
  logic [23:0] extrinsic_alpha;
  logic [19:0] extrinsic_metric;
  logic [8:0]  extrinsic_step;
  logic        extrinsic_last;

  window_walker u_backward_walker (
    .clk          (backward_clock),
    .rst_n        (rst_n),
    .prime        (prime),
    .prime_delay  (window + 7'd2),
    .prime_base   (10'd0),
    .prime_lane   (slot_lane),
    .prime_parity (1'b0),
    .late_final   (1'b0),
    .window       (window),
    .ring_mod     (ring_mod),
    .final_lane   (final_lane),
    .advance      (advance),
    .valid        (backward_valid),
    .step         (backward_step),
    .lane         (backward_lane),
    .last         (backward_last),
    .final_step   (backward_final),
    .boundary     (backward_boundary),
    .parity       (backward_parity),
    .offset       (backward_offset)
  );

  assign backward_completes = (backward_step[1:0] == 2'd0) | backward_last;
  assign backward_stall = backward_valid & (~backward_metric_available | (backward_completes & ~credit_ready));
  assign backward_metric_pop = advance & backward_valid & ((backward_lane == 2'd0) | backward_last);
  assign credit_take = advance & backward_valid & backward_completes;
  assign alpha_read = advance & backward_valid;
  assign alpha_read_address = {backward_parity, backward_offset};

  window_fetch u_backward_fetch (
    .clk        (backward_clock),
    .rst_n      (rst_n),
    .prime      (prime),
    .prime_base (10'd0),
    .prime_word (slot_word),
    .prime_lane (slot_lane),
    .window     (window),
    .ring_div   (ring_div),
    .ring_mod   (ring_mod),
    .final_word (final_word),
    .grant      (backward_metric_grant),
    .request    (backward_metric_request),
    .word       (backward_metric_word)
  );

  stream_buffer #(.WIDTH(60), .DEPTH(3)) u_backward_metric_buffer (
    .clk       (backward_clock),
    .rst_n     (rst_n),
    .clear     (prime),
    .reserve   (backward_metric_grant),
    .push      (backward_metric_arrive),
    .push_data (backward_metric_data),
    .pop       (backward_metric_pop),
    .head      (backward_metric_head),
    .available (backward_metric_available),
    .level     (backward_metric_level),
    .room      (backward_metric_room)
  );

  backward_recursion u_backward (
    .clk         (backward_clock),
    .rst_n       (rst_n),
    .load        (prime),
    .beta_in     (beta_in),
    .seed        (seed),
    .in_valid    (advance & backward_valid),
    .in_word     (backward_metric_head),
    .in_lane     (backward_lane),
    .in_step     (backward_step),
    .in_last     (backward_last),
    .in_final    (backward_final),
    .in_boundary (backward_boundary),
    .alpha_word  (alpha_read_data),
    .out_valid   (extrinsic_valid),
    .out_beta    (extrinsic_beta),
    .out_alpha   (extrinsic_alpha),
    .out_metric  (extrinsic_metric),
    .out_step    (extrinsic_step),
    .out_last    (extrinsic_last),
    .beta_out    (beta_out),
    .finish      (backward_finish)
  );

  extrinsic_unit u_extrinsic (
    .clk          (extrinsic_clock),
    .rst_n        (rst_n),
    .mult         (mult),
    .offset       (offset),
    .in_valid     (extrinsic_valid),
    .in_beta      (extrinsic_beta),
    .in_alpha     (extrinsic_alpha),
    .in_metric    (extrinsic_metric),
    .in_step      (extrinsic_step),
    .in_last      (extrinsic_last),
    .push         (extrinsic_push),
    .push_address (extrinsic_address),
    .push_data    (extrinsic_data),
    .push_mask    (extrinsic_mask),
    .idle         (extrinsic_idle)
  );

  // ==========================================================================
  // Stalls
  // ==========================================================================

  // A stall holds every recursion at its entry, so the pass ends later by
  // the stalled cycles. The stream buffers are sized so that it never happens.
  assign stall = forward_stall | training_stall | backward_stall;
  assign advance = entering & ~stall;

  // Sampled at the falling edge: at the first rising edge after power-up the
  // synchronized reset may not be low yet, so the state there is arbitrary.
  // Every state is registered on rising edges, so no cycle goes unchecked.
  no_stall : assert property (@(negedge clk) disable iff (!rst_n) !(entering && stall));

endmodule
