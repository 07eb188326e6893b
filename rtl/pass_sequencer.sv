// ============================================================================
// pass_sequencer.sv : slot states, pass order and boundary metrics
// ============================================================================

module pass_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // receive events
  input  logic        rx_start,
  input  logic [1:0]  rx_slot,
  input  logic        rx_abort,
  input  logic [1:0]  rx_abort_slot,
  input  logic        rx_done,
  input  logic [1:0]  rx_done_slot,
  output logic [2:0]  cm_free,

  // settings per metric slot
  input  logic [11:0] cfg_pass_flat,
  input  logic [20:0] cfg_window_flat,
  input  logic [38:0] cfg_seed_flat,

  // pass command to the engines
  output logic        pass_start,
  output logic [1:0]  pass_cm_slot,
  output logic        pass_llr_slot,
  output logic [6:0]  pass_window,
  output logic [6:0]  pass_mult,
  output logic [6:0]  pass_offset,
  output logic        pass_first,
  output logic [95:0] alpha_in_flat,
  output logic [95:0] beta_in_flat,
  input  logic [3:0]  pass_done,
  input  logic [95:0] alpha_out_flat,
  input  logic [95:0] beta_out_flat,
  output logic        status_pass,

  // exchange
  output logic        ext_req_valid,
  input  logic        ext_req_ready,
  output logic        ext_req_slot,
  output logic        ext_req_final,
  input  logic        ext_done,
  output logic [1:0]  apr_await,
  input  logic        apr_done,
  input  logic        apr_done_slot
);

  typedef enum logic [1:0] {
    METRIC_FREE,
    METRIC_RECEIVING,
    METRIC_READY,
    METRIC_ACTIVE
  } metric_state_t;

  typedef enum logic [2:0] {
    FLIGHT_FREE,
    FLIGHT_READY,
    FLIGHT_RUN,
    FLIGHT_SEND,
    FLIGHT_STREAM,
    FLIGHT_AWAIT
  } flight_state_t;

  metric_state_t metric_state [3];
  metric_state_t metric_next  [3];
  logic [2:0]    older        [3];
  logic [2:0]    metric_ready;
  logic [2:0]    metric_oldest;

  flight_state_t flight_state [2];
  flight_state_t flight_next  [2];
  logic [1:0]    flight_cm    [2];
  logic [3:0]    flight_count [2];
  logic          flight_final [2];
  logic [1:0]    flight_free;
  logic [1:0]    flight_ready;
  logic [1:0]    flight_send;

  logic          take;
  logic [1:0]    take_cm;
  logic          take_flight;
  logic          start;
  logic          start_slot;
  logic [1:0]    start_cm;
  logic          last_slot;
  logic [3:0]    done_seen;
  logic          pass_end;
  logic [3:0]    run_count_next;
  logic [3:0]    run_pass_total;
  logic          run_final;
  logic          request_take;

  // boundary store: index 0 to 2 hold A(512) of engines 0 to 2,
  // index 3 to 5 hold B(0) of engines 1 to 3
  logic [23:0]   boundary     [2][6];
  logic [23:0]   boundary_new [6];
  logic [5:0]    boundary_done;
  logic [23:0]   alpha_in     [1:3];
  logic [23:0]   beta_in      [0:2];
  logic          command_clk;

  // ==========================================================================
  // Metric slots
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      metric_ready[i] = (metric_state[i] == METRIC_READY);
      cm_free[i]      = (metric_state[i] == METRIC_FREE);
    end
  end

  // oldest received codeword still waiting for an in-flight slot
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      metric_oldest[i] = metric_ready[i];
      for (int j = 0; j < 3; j++) begin
        if (j != i && metric_ready[j] && !older[i][j]) begin
          metric_oldest[i] = 1'b0;
        end
      end
    end
  end

  assign take = (|metric_ready) & (|flight_free);
  assign take_cm = metric_oldest[0] ? 2'd0 : (metric_oldest[1] ? 2'd1 : 2'd2);
  assign take_flight = ~flight_free[0];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      metric_next[i] = metric_state[i];
      case (metric_state[i])
        METRIC_FREE: begin
          if (rx_start && rx_slot == 2'(i)) begin
            metric_next[i] = METRIC_RECEIVING;
          end
        end
        METRIC_RECEIVING: begin
          if (rx_abort && rx_abort_slot == 2'(i)) begin
            metric_next[i] = METRIC_FREE;
          end else if (rx_done && rx_done_slot == 2'(i)) begin
            metric_next[i] = METRIC_READY;
          end
        end
        METRIC_READY: begin
          if (take && take_cm == 2'(i)) begin
            metric_next[i] = METRIC_ACTIVE;
          end
        end
        default: begin
          if (pass_end && run_final && pass_cm_slot == 2'(i)) begin
            metric_next[i] = METRIC_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        metric_state[i] <= METRIC_FREE;
        older[i]        <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        metric_state[i] <= metric_next[i];
      end

      // arrival order, newest codeword youngest
      for (int i = 0; i < 3; i++) begin
        if (metric_state[i] == METRIC_RECEIVING && metric_next[i] == METRIC_READY) begin
          for (int j = 0; j < 3; j++) begin
            older[i][j] <= 1'b0;
            older[j][i] <= (j != i);
          end
        end
      end
    end
  end

  // ==========================================================================
  // In-flight slots
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      flight_free[s]   = (flight_state[s] == FLIGHT_FREE);
      flight_ready[s]  = (flight_state[s] == FLIGHT_READY);
      flight_send[s]   = (flight_state[s] == FLIGHT_SEND);
      apr_await[s]     = (flight_state[s] == FLIGHT_AWAIT);
    end
  end

  // pass order: with both slots ready, the one that did not run last
  assign start = ~status_pass & (|flight_ready);
  assign start_slot = (&flight_ready) ? ~last_slot : flight_ready[1];

  // stream order: older pass first
  assign ext_req_valid = |flight_send;
  assign ext_req_slot = (&flight_send) ? ~last_slot : flight_send[1];
  assign ext_req_final = flight_final[ext_req_slot];
  assign request_take = ext_req_valid & ext_req_ready;

  // pass end once every engine has reported
  assign pass_end = status_pass & (&(done_seen | pass_done));
  assign run_count_next = flight_count[pass_llr_slot] + 4'd1;
  assign run_pass_total = cfg_pass_flat[4 * pass_cm_slot +: 4];
  assign run_final = (run_count_next >= run_pass_total);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      flight_next[s] = flight_state[s];
      case (flight_state[s])
        FLIGHT_FREE: begin
          if (take && take_flight == 1'(s)) begin
            flight_next[s] = FLIGHT_READY;
          end
        end
        FLIGHT_READY: begin
          if (start && start_slot == 1'(s)) begin
            flight_next[s] = FLIGHT_RUN;
          end
        end
        FLIGHT_RUN: begin
          if (pass_end) begin
            flight_next[s] = FLIGHT_SEND;
          end
        end
        FLIGHT_SEND: begin
          if (request_take && ext_req_slot == 1'(s)) begin
            flight_next[s] = FLIGHT_STREAM;
          end
        end
        FLIGHT_STREAM: begin
          if (ext_done) begin
            flight_next[s] = flight_final[s] ? FLIGHT_FREE : FLIGHT_AWAIT;
          end
        end
        default: begin
          if (apr_done && apr_done_slot == 1'(s)) begin
            flight_next[s] = FLIGHT_READY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        flight_state[s] <= FLIGHT_FREE;
        flight_cm[s]    <= '0;
        flight_count[s] <= '0;
        flight_final[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        flight_state[s] <= flight_next[s];
        if (flight_state[s] == FLIGHT_FREE && flight_next[s] == FLIGHT_READY) begin
          flight_cm[s]    <= take_cm;
          flight_count[s] <= '0;
          flight_final[s] <= 1'b0;
        end
        if (flight_state[s] == FLIGHT_RUN && pass_end) begin
          flight_count[s] <= run_count_next;
          flight_final[s] <= run_final;
        end
      end
    end
  end

  // ==========================================================================
  // Pass command
  // ==========================================================================

  assign start_cm = flight_cm[start_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start  <= 1'b0;
      status_pass <= 1'b0;
      last_slot   <= 1'b1;
      done_seen   <= '0;
    end else begin
      pass_start <= start;
      if (start) begin
        status_pass <= 1'b1;
        last_slot   <= start_slot;
        done_seen   <= '0;
      end else if (pass_end) begin
        status_pass <= 1'b0;
      end else if (status_pass) begin
        done_seen <= done_seen | pass_done;
      end
    end
  end

  // Settings and boundaries are loaded once per pass and stay stable until
  // the pass ends, while the store may already take the new boundaries. The
  // clock also runs in reset, so the reset values always load.
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (~rst_n | start),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cm_slot  <= '0;
      pass_llr_slot <= 1'b0;
      pass_window   <= '0;
      pass_mult     <= '0;
      pass_offset   <= '0;
      pass_first    <= 1'b0;
    end else begin
      pass_cm_slot  <= start_cm;
      pass_llr_slot <= start_slot;
      pass_window   <= cfg_window_flat[7 * start_cm +: 7];
      pass_mult     <= {cfg_seed_flat[13 * start_cm + 7 +: 6], 1'b1};
      pass_offset   <= cfg_seed_flat[13 * start_cm +: 7];
      pass_first    <= (flight_count[start_slot] == 4'd0);
    end
  end

  always_ff @(posedge command_clk) begin
    for (int e = 1; e < 4; e++) begin
      alpha_in[e] <= boundary[start_slot][e - 1];
    end
    for (int e = 0; e < 3; e++) begin
      beta_in[e] <= boundary[start_slot][e + 3];
    end
  end

  // engine 0 starts from zero forward metrics, engine 3 from zero backward
  assign alpha_in_flat = {alpha_in[3], alpha_in[2], alpha_in[1], 24'd0};
  assign beta_in_flat  = {24'd0, beta_in[2], beta_in[1], beta_in[0]};

  // ==========================================================================
  // Boundary store
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      boundary_new[i]      = alpha_out_flat[24 * i +: 24];
      boundary_done[i]     = pass_done[i];
      boundary_new[i + 3]  = beta_out_flat[24 * (i + 1) +: 24];
      boundary_done[i + 3] = pass_done[i + 1];
    end
  end

  // A codeword that takes a slot starts from zero boundaries.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar i = 0; i < 6; i++) begin : g_boundary
      logic        enable;
      logic        gclk;
      logic [23:0] metrics;

      assign enable = (take && take_flight == 1'(s))
                    | (status_pass && pass_llr_slot == 1'(s) && boundary_done[i]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        metrics <= flight_free[s] ? 24'd0 : boundary_new[i];
      end

      assign boundary[s][i] = metrics;
    end
  end

endmodule
