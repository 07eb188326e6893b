// ============================================================================
// metric_port.sv : channel-metric macros, read arbitration and write holding
// ============================================================================

module metric_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        forward_request,
  input  logic [8:0]  forward_word,
  input  logic [1:0]  forward_level,
  input  logic        training_request,
  input  logic [8:0]  training_word,
  input  logic [1:0]  training_level,
  input  logic        backward_request,
  input  logic [8:0]  backward_word,
  input  logic [1:0]  backward_level,
  output logic        forward_grant,
  output logic        training_grant,
  output logic        backward_grant,
  output logic        forward_arrive,
  output logic        training_arrive,
  output logic        backward_arrive,
  output logic [59:0] forward_data,
  output logic [59:0] training_data,
  output logic [59:0] backward_data,
  input  logic        mw_valid,
  input  logic [8:0]  mw_word,
  input  logic [2:0]  mw_mask,
  input  logic [59:0] mw_data,
  output logic        mw_ready,
  output logic        mw_idle
);

  localparam logic [1:0] STREAM_FORWARD  = 2'd0;
  localparam logic [1:0] STREAM_TRAINING = 2'd1;
  localparam logic [1:0] STREAM_BACKWARD = 2'd2;

  logic [1:0]  forward_wins;
  logic [1:0]  training_wins;
  logic [1:0]  backward_wins;
  logic [1:0]  read;
  logic [7:0]  read_address [0:1];
  logic [1:0]  read_stream [0:1];

  logic        pending;
  logic [8:0]  pending_word;
  logic [2:0]  pending_mask;
  logic [59:0] pending_data;
  logic [1:0]  write;
  logic [63:0] write_mask;

  logic [1:0]  issue_valid [0:1];
  logic [1:0]  issue_stream [0:1];
  logic [1:0]  return_valid;
  logic [1:0]  return_stream [0:1];

  logic        men [0:1];
  logic        wen [0:1];
  logic        ren [0:1];
  logic [7:0]  address [0:1];
  logic [63:0] dout [0:1];

  // Each macro serves the emptiest requesting stream. Ties go to forward,
  // then training, then backward. A stream asks one macro at a time.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic forward_asks;
      logic training_asks;
      logic backward_asks;
      forward_asks = forward_request & (forward_word[0] == m[0]);
      training_asks = training_request & (training_word[0] == m[0]);
      backward_asks = backward_request & (backward_word[0] == m[0]);
      forward_wins[m] = forward_asks
                        & (~training_asks | (forward_level <= training_level))
                        & (~backward_asks | (forward_level <= backward_level));
      training_wins[m] = training_asks
                         & (~forward_asks | (training_level < forward_level))
                         & (~backward_asks | (training_level <= backward_level));
      backward_wins[m] = backward_asks
                         & (~forward_asks | (backward_level < forward_level))
                         & (~training_asks | (backward_level < training_level));
      read[m] = forward_wins[m] | training_wins[m] | backward_wins[m];
      if (forward_wins[m]) begin
        read_address[m] = forward_word[8:1];
        read_stream[m] = STREAM_FORWARD;
      end else if (training_wins[m]) begin
        read_address[m] = training_word[8:1];
        read_stream[m] = STREAM_TRAINING;
      end else begin
        read_address[m] = backward_word[8:1];
        read_stream[m] = STREAM_BACKWARD;
      end
    end
  end

  assign forward_grant = |forward_wins;
  assign training_grant = |training_wins;
  assign backward_grant = |backward_wins;

  // metric writes wait for a cycle in which no read needs their macro
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write[m] = pending & (pending_word[0] == m[0]) & ~read[m];
    end
    for (int l = 0; l < 3; l++) begin
      write_mask[20*l +: 20] = {20{pending_mask[l]}};
    end
    write_mask[63:60] = 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (mw_valid && !pending) begin
      pending <= 1'b1;
    end else if (|write) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mw_valid && !pending) begin
      pending_word <= mw_word;
      pending_mask <= mw_mask;
      pending_data <= mw_data;
    end
  end

  assign mw_ready = ~pending;
  assign mw_idle = ~pending;

  // macros, even words in the first and odd words in the second
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      men[m] = read[m] | write[m];
      wen[m] = write[m];
      ren[m] = read[m];
      address[m] = write[m] ? pending_word[8:1] : read_address[m];
    end
  end

  cm_ram u_even (
    .clk  (clk),
    .men  (men[0]),
    .wen  (wen[0]),
    .ren  (ren[0]),
    .addr (address[0]),
    .din  ({4'd0, pending_data}),
    .bm   (write_mask),
    .dout (dout[0])
  );

  cm_ram u_odd (
    .clk  (clk),
    .men  (men[1]),
    .wen  (wen[1]),
    .ren  (ren[1]),
    .addr (address[1]),
    .din  ({4'd0, pending_data}),
    .bm   (write_mask),
    .dout (dout[1])
  );

  // read returns, two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        issue_valid[m] <= 2'd0;
        issue_stream[m] <= 2'd0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        issue_valid[m] <= {issue_valid[m][0], read[m]};
        issue_stream[m] <= read_stream[m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_stream[0] <= 2'd0;
      return_stream[1] <= 2'd0;
    end else begin
      return_stream[0] <= issue_stream[0];
      return_stream[1] <= issue_stream[1];
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      return_valid[m] = issue_valid[m][1];
    end
    forward_arrive = 1'b0;
    training_arrive = 1'b0;
    backward_arrive = 1'b0;
    forward_data = dout[0][59:0];
    training_data = dout[0][59:0];
    backward_data = dout[0][59:0];
    for (int m = 0; m < 2; m++) begin
      if (return_valid[m] && return_stream[m] == STREAM_FORWARD) begin
        forward_arrive = 1'b1;
        forward_data = dout[m][59:0];
      end
      if (return_valid[m] && return_stream[m] == STREAM_TRAINING) begin
        training_arrive = 1'b1;
        training_data = dout[m][59:0];
      end
      if (return_valid[m] && return_stream[m] == STREAM_BACKWARD) begin
        backward_arrive = 1'b1;
        backward_data = dout[m][59:0];
      end
    end
  end

endmodule
