// ============================================================================
// llr_port.sv : LLR bank port A, a-priori reads and extrinsic writes
// ============================================================================

module llr_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prime,
  input  logic        llr_slot,
  input  logic        forward_request,
  input  logic [6:0]  forward_address,
  input  logic        training_request,
  input  logic [6:0]  training_address,
  output logic        forward_grant,
  output logic        training_grant,
  output logic        forward_arrive,
  output logic        training_arrive,
  output logic [23:0] arrive_data,
  input  logic        credit_take,
  output logic        credit_ready,
  input  logic        write_push,
  input  logic [6:0]  write_address,
  input  logic [23:0] write_data,
  input  logic [3:0]  write_mask,
  output logic        write_idle,
  output logic        llr_men,
  output logic        llr_wen,
  output logic        llr_ren,
  output logic [8:0]  llr_addr,
  output logic [31:0] llr_din,
  output logic [31:0] llr_bm,
  input  logic [31:0] llr_dout
);

  localparam int DEPTH = 4;

  logic [34:0] queue [0:DEPTH-1];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic [2:0]  credits;
  logic        write_grant;
  logic [34:0] queue_head;

  logic [1:0]  issue_forward;
  logic [1:0]  issue_training;

  // forward reads first, then training reads, then extrinsic writes
  assign forward_grant = forward_request;
  assign training_grant = training_request & ~forward_request;
  assign write_grant = (queue_count != 3'd0) & ~forward_request & ~training_request;

  assign queue_head = queue[queue_read];

  always_comb begin
    llr_men = forward_request | training_request | write_grant;
    llr_wen = write_grant;
    llr_ren = forward_request | training_request;
    if (forward_request) begin
      llr_addr = {llr_slot, 1'b0, forward_address};
    end else if (training_request) begin
      llr_addr = {llr_slot, 1'b0, training_address};
    end else begin
      llr_addr = {llr_slot, 1'b1, queue_head[34:28]};
    end
    for (int j = 0; j < 4; j++) begin
      llr_din[8*j +: 8] = {2'b00, queue_head[6*j +: 6]};
      llr_bm[8*j +: 8] = {8{queue_head[24+j]}};
    end
  end

  // Extrinsic write queue. A credit is taken when a step that completes a
  // word enters the backward recursion, which keeps the queue from overflowing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      credits <= 3'(DEPTH);
    end else if (prime) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      credits <= 3'(DEPTH);
    end else begin
      if (write_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (write_grant) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(write_push) - 3'(write_grant);
      credits <= credits - 3'(credit_take) + 3'(write_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (write_push) begin
      queue[queue_write] <= {write_address, write_mask, write_data};
    end
  end

  assign credit_ready = (credits != 3'd0);
  assign write_idle = (queue_count == 3'(write_grant)) & ~write_push;

  // read returns, two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_forward <= 2'd0;
      issue_training <= 2'd0;
    end else begin
      issue_forward <= {issue_forward[0], forward_grant};
      issue_training <= {issue_training[0], training_grant};
    end
  end

  assign forward_arrive = issue_forward[1];
  assign training_arrive = issue_training[1];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      arrive_data[6*j +: 6] = llr_dout[8*j +: 6];
    end
  end

endmodule
