// ============================================================================
// metric_unit.sv : branch-metric correlators and metric word collector
// ============================================================================

module metric_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // samples from control
  input  logic        smp_valid,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [11:0] smp_index,
  input  logic [1:0]  smp_slot,
  output logic        smp_ready,
  input  logic [63:0] coef_snap,

  // metric words to the engines
  output logic        mw_valid,
  output logic [1:0]  mw_engine,
  output logic [8:0]  mw_word,
  output logic [2:0]  mw_mask,
  output logic [59:0] mw_data,
  input  logic        mw_ready,
  input  logic [3:0]  mw_idle,

  // codeword complete
  output logic        rx_done,
  output logic [1:0]  rx_done_slot
);

  // Each ring step record carries the target of its metric word.
  typedef struct packed {
    logic [1:0] slot;
    logic [1:0] engine;
    logic [8:0] word;
    logic [1:0] lane;
    logic       first;
    logic       emit;
    logic       last;
  } step_tag_t;

  typedef struct packed {
    logic [1:0]  slot;
    logic        last;
    logic [1:0]  engine;
    logic [8:0]  word;
    logic [2:0]  mask;
    logic [59:0] data;
  } metric_word_t;

  logic               gclk;
  logic               accept;
  logic               accept_pair;
  logic [8:0]         step;
  logic [1:0]         next_lane;
  logic [8:0]         next_word;
  logic               next_emit;
  step_tag_t          next_tag;

  logic signed [9:0]  first_i;
  logic signed [9:0]  first_q;
  logic [1:0]         ring_lane;
  logic [8:0]         ring_word;

  logic               pair_valid;
  logic signed [10:0] pair_diff;
  logic signed [10:0] pair_sum;
  step_tag_t          pair_tag;

  logic               product_valid;
  logic [7:0][18:0]   product;
  step_tag_t          product_tag;

  logic               metric_valid;
  logic [19:0]        metric;
  step_tag_t          metric_tag;
  logic [19:0]        metric_next;

  logic [59:0]        collect_data;
  logic [2:0]         collect_mask;
  logic [59:0]        fill_data;
  logic [2:0]         fill_mask;
  logic               push;
  metric_word_t       push_word;

  logic               head_valid;
  metric_word_t       head;
  logic               skid_valid;
  metric_word_t       skid;
  logic               pop;

  logic [1:0]         reserve;
  logic [1:0]         reserve_next;
  logic               ready_q;

  logic               done_pending;
  logic [1:0]         done_slot;
  logic [1:0]         done_engine;
  logic               done_q;

  assign accept      = smp_valid & ready_q;
  assign accept_pair = accept & smp_index[0];
  assign pop         = head_valid & mw_ready;

  // datapath clock runs only while a step or word moves
  clock_gate u_gate (
    .clk         (clk),
    .enable      (accept | pair_valid | product_valid | metric_valid | pop),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Ring position of the next step
  // ==========================================================================

  // Step 0 of a quarter starts at ring position 512 * slot.
  assign step = smp_index[9:1];

  always_comb begin
    if (step == 9'd0) begin
      case (smp_slot)
        2'd1:    next_lane = 2'd2;
        2'd2:    next_lane = 2'd1;
        default: next_lane = 2'd0;
      endcase
      case (smp_slot)
        2'd1:    next_word = 9'd170;
        2'd2:    next_word = 9'd341;
        default: next_word = 9'd0;
      endcase
    end else if (ring_lane == 2'd2) begin
      next_lane = 2'd0;
      next_word = ring_word + 9'd1;
    end else begin
      next_lane = ring_lane + 2'd1;
      next_word = ring_word;
    end
  end

  assign next_emit = (next_lane == 2'd2) | (step == 9'd511);

  assign next_tag.slot   = smp_slot;
  assign next_tag.engine = smp_index[11:10];
  assign next_tag.word   = next_word;
  assign next_tag.lane   = next_lane;
  assign next_tag.first  = (step == 9'd0);
  assign next_tag.emit   = next_emit;
  assign next_tag.last   = (smp_index[11:1] == 11'd2047);

  // ==========================================================================
  // Sample pairing
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (accept && !smp_index[0]) begin
      first_i <= smp_i;
      first_q <= smp_q;
    end
    if (accept_pair) begin
      pair_diff <= 11'(first_i) - 11'($signed(smp_q));
      pair_sum  <= 11'(first_q) + 11'($signed(smp_i));
      pair_tag  <= next_tag;
      ring_lane <= next_lane;
      ring_word <= next_word;
    end
  end

  // ==========================================================================
  // Correlators
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (pair_valid) begin
      for (int w = 0; w < 4; w++) begin
        product[2*w]   <= $signed(coef_snap[16*w +: 8]) * pair_diff;
        product[2*w+1] <= $signed(coef_snap[16*w+8 +: 8]) * pair_sum;
      end
      product_tag <= pair_tag;
    end
  end

  // sum and quantizer
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic signed [19:0] z;
      logic [7:0]         high;
      z    = 20'(signed'(product[2*w])) + 20'(signed'(product[2*w+1]));
      high = z[19:12];
      if (high[7:4] == {4{high[4]}}) begin
        metric_next[5*w +: 5] = high[4:0];
      end else if (high[7]) begin
        metric_next[5*w +: 5] = 5'b10000;
      end else begin
        metric_next[5*w +: 5] = 5'b01111;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (product_valid) begin
      metric     <= metric_next;
      metric_tag <= product_tag;
    end
  end

  // ==========================================================================
  // Word collector
  // ==========================================================================

  // A quarter's first step drops lanes left over from an abandoned codeword.
  // Lanes are selected by compare. A store through a variable part-select
  // comes out of Yosys as a negative-offset select, which Verilator reads
  // wrongly in the netlists that are simulated for mutants.
  always_comb begin
    fill_data = collect_data;
    fill_mask = metric_tag.first ? 3'b000 : collect_mask;
    for (int l = 0; l < 3; l++) begin
      if (metric_tag.lane == 2'(l)) begin
        fill_data[20*l +: 20] = metric;
        fill_mask[l] = 1'b1;
      end
    end
  end

  assign push = metric_valid & metric_tag.emit;

  assign push_word.slot   = metric_tag.slot;
  assign push_word.last   = metric_tag.last;
  assign push_word.engine = metric_tag.engine;
  assign push_word.word   = metric_tag.word;
  assign push_word.mask   = fill_mask;
  assign push_word.data   = fill_data;

  always_ff @(posedge gclk) begin
    if (metric_valid) begin
      collect_data <= fill_data;
      collect_mask <= metric_tag.emit ? 3'b000 : fill_mask;
    end
  end

  // ==========================================================================
  // Word queue, head drives the write bus
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (!head_valid || pop) begin
      head <= skid_valid ? skid : push_word;
    end
    if (push && head_valid && !(pop && !skid_valid)) begin
      skid <= push_word;
    end
  end

  // Pairs never wait between the sample register and the collector: a pair
  // is taken only while the queue has room for every word still in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid    <= 1'b0;
      product_valid <= 1'b0;
      metric_valid  <= 1'b0;
      head_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      reserve       <= '0;
      ready_q       <= 1'b0;
    end else begin
      pair_valid    <= accept_pair;
      product_valid <= pair_valid;
      metric_valid  <= product_valid;
      reserve       <= reserve_next;
      ready_q       <= (reserve_next != 2'd2);
      if (!head_valid || pop) begin
        head_valid <= skid_valid | push;
        skid_valid <= skid_valid & push;
      end else begin
        skid_valid <= skid_valid | push;
      end
    end
  end

  assign reserve_next = reserve + {1'b0, accept_pair & next_emit} - {1'b0, pop};

  // ==========================================================================
  // Codeword completion
  // ==========================================================================

  // The engine drops mw_idle in the cycle after it takes a word, so the flag
  // is first read then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      done_slot    <= '0;
      done_engine  <= '0;
      done_q       <= 1'b0;
    end else begin
      done_q <= done_pending & mw_idle[done_engine];
      if (pop && head.last) begin
        done_pending <= 1'b1;
        done_slot    <= head.slot;
        done_engine  <= head.engine;
      end else if (mw_idle[done_engine]) begin
        done_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign smp_ready    = ready_q;
  assign mw_valid     = head_valid;
  assign mw_engine    = head.engine;
  assign mw_word      = head.word;
  assign mw_mask      = head.mask;
  assign mw_data      = head.data;
  assign rx_done      = done_q;
  assign rx_done_slot = done_slot;

endmodule
