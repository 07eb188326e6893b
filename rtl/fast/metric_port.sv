// ============================================================================
// metric_port.sv : channel-metric macros, arbitration, per-stream read returns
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

  localparam int LANES      = 3;
  localparam int LANE_WIDTH = 20;

  logic [1:0]  forward_asks;
  logic [1:0]  training_asks;
  logic [1:0]  backward_asks;
  logic [1:0]  forward_wins;
  logic [1:0]  training_wins;
  logic [1:0]  backward_wins;
  logic [1:0]  read;
  logic [7:0]  read_address [0:1];

  logic        pending;
  logic [8:0]  pending_word;
  logic [2:0]  pending_mask;
  logic [59:0] pending_data;
  logic [1:0]  write;
  logic [63:0] write_mask;

  logic [1:0]       issue_forward;
  logic [1:0]       issue_training;
  logic [1:0]       issue_backward;
  logic [LANES-1:0] forward_odd;
  logic [LANES-1:0] training_odd;
  logic [LANES-1:0] backward_odd;

  logic        men [0:1];
  logic        wen [0:1];
  logic        ren [0:1];
  logic [7:0]  address [0:1];
  logic [63:0] dout [0:1];

  // Each macro serves the emptiest requesting stream. Ties go to forward,
  // then training, then backward. A stream asks one macro at a time.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      forward_asks[m] = forward_request & (forward_word[0] == m[0]);
      training_asks[m] = training_request & (training_word[0] == m[0]);
      backward_asks[m] = backward_request & (backward_word[0] == m[0]);
      forward_wins[m] = forward_asks[m]
                        & (~training_asks[m] | (forward_level <= training_level))
                        & (~backward_asks[m] | (forward_level <= backward_level));
      training_wins[m] = training_asks[m]
                         & (~forward_asks[m] | (training_level < forward_level))
                         & (~backward_asks[m] | (training_level <= backward_level));
      backward_wins[m] = backward_asks[m]
                         & (~forward_asks[m] | (backward_level < forward_level))
                         & (~training_asks[m] | (backward_level < training_level));
      if (forward_wins[m]) begin
        read_address[m] = forward_word[8:1];
      end else if (training_wins[m]) begin
        read_address[m] = training_word[8:1];
      end else begin
        read_address[m] = backward_word[8:1];
      end
    end
  end

  // One of the asking streams always wins, so the macro enables are taken
  // from the requests alone and wait for no level compare.
  assign read = forward_asks | training_asks | backward_asks;

  assign forward_grant = |forward_wins;
  assign training_grant = |training_wins;
  assign backward_grant = |backward_wins;

  // metric writes wait for a cycle in which no read needs their macro
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write[m] = pending & (pending_word[0] == m[0]) & ~read[m];
    end
    for (int l = 0; l < LANES; l++) begin
      write_mask[LANE_WIDTH*l +: LANE_WIDTH] = {LANE_WIDTH{pending_mask[l]}};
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

  // read returns, two cycles after the grant, decoded by stream at issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_forward <= 2'd0;
      issue_training <= 2'd0;
      issue_backward <= 2'd0;
      forward_arrive <= 1'b0;
      training_arrive <= 1'b0;
      backward_arrive <= 1'b0;
    end else begin
      issue_forward <= forward_wins;
      issue_training <= training_wins;
      issue_backward <= backward_wins;
      forward_arrive <= |issue_forward;
      training_arrive <= |issue_training;
      backward_arrive <= |issue_backward;
    end
  end

  // The odd-macro select of each stream is registered once per 20-bit lane,
  // so that each copy drives one lane of the return multiplexers. The keep
  // attribute stops synthesis from merging the equal copies.
  for (genvar lane = 0; lane < LANES; lane++) begin : return_lane
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_odd[lane] <= 1'b0;
        training_odd[lane] <= 1'b0;
        backward_odd[lane] <= 1'b0;
      end else begin
        forward_odd[lane] <= issue_forward[1];
        training_odd[lane] <= issue_training[1];
        backward_odd[lane] <= issue_backward[1];
      end
    end
  end

  // return data, from the even macro unless an odd word returns
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [LANE_WIDTH-1:0] even;
      logic [LANE_WIDTH-1:0] odd;
      even = dout[0][LANE_WIDTH*l +: LANE_WIDTH];
      odd = dout[1][LANE_WIDTH*l +: LANE_WIDTH];
      forward_data[LANE_WIDTH*l +: LANE_WIDTH] = forward_odd[l] ? odd : even;
      training_data[LANE_WIDTH*l +: LANE_WIDTH] = training_odd[l] ? odd : even;
      backward_data[LANE_WIDTH*l +: LANE_WIDTH] = backward_odd[l] ? odd : even;
    end
  end

endmodule
