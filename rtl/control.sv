// ============================================================================
// control.sv : control-word decode, settings and receive framing
// ============================================================================

module control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_clear,

  // sample FIFO
  input  logic        fifo_rd_valid,
  input  logic [21:0] fifo_rd_data,
  output logic        fifo_rd_en,

  // samples to the metric unit
  output logic        smp_valid,
  output logic [9:0]  smp_i,
  output logic [9:0]  smp_q,
  output logic [11:0] smp_index,
  output logic [1:0]  smp_slot,
  input  logic        smp_ready,
  output logic [63:0] coef_snap,

  // metric slots
  input  logic [2:0]  cm_free,
  output logic        rx_start,
  output logic [1:0]  rx_slot,
  output logic        rx_abort,
  output logic [1:0]  rx_abort_slot,
  output logic        rx_busy,
  output logic [11:0] cfg_pass_flat,
  output logic [20:0] cfg_window_flat,
  output logic [38:0] cfg_seed_flat,

  // status
  input  logic        tag_err_event,
  output logic        status_drop,
  output logic        status_cfg_err,
  output logic        status_overflow,
  output logic        status_tag_err
);

  localparam logic [3:0]  OP_FRAME  = 4'd0;
  localparam logic [3:0]  OP_PASS   = 4'd1;
  localparam logic [3:0]  OP_WINDOW = 4'd2;
  localparam logic [3:0]  OP_COEF   = 4'd3;
  localparam logic [3:0]  OP_SEED   = 4'd4;
  localparam logic [3:0]  OP_CLEAR  = 4'd5;

  localparam logic [11:0] LAST_SAMPLE = 12'd4095;

  logic        word_lost;
  logic        word_ctrl;
  logic [3:0]  opcode;
  logic [15:0] value;
  logic        word_frame;
  logic        take;
  logic        value_ok;
  logic        frame_start;
  logic        restart;
  logic        lost_abort;
  logic        clear_abort;
  logic        emit;
  logic        drop_set;
  logic        cfg_err_set;
  logic        overflow_set;
  logic        status_clear;
  logic        start_ok;
  logic [1:0]  start_slot;
  logic [2:0]  hold_mask;
  logic [2:0]  avail;
  logic [2:0]  abort_mask;
  logic        cfg_clk;

  logic        receiving;
  logic [1:0]  slot_q;
  logic [11:0] sample_count;
  logic        smp_valid_q;
  logic [9:0]  smp_i_q;
  logic [9:0]  smp_q_q;
  logic [11:0] smp_index_q;
  logic        rx_start_q;
  logic        rx_abort_q;

  logic [3:0]  pass_count;
  logic [6:0]  window;
  logic [7:0]  coef [8];
  logic [12:0] seed;
  logic [3:0]  snap_pass [3];
  logic [6:0]  snap_window [3];
  logic [12:0] snap_seed [3];
  logic [63:0] coef_snap_q;

  logic        drop_q;
  logic        cfg_err_q;
  logic        overflow_q;
  logic        tag_err_q;

  // ==========================================================================
  // Word intake
  // ==========================================================================

  assign word_lost  = fifo_rd_data[21];
  assign word_ctrl  = fifo_rd_data[20];
  assign opcode     = fifo_rd_data[19:16];
  assign value      = fifo_rd_data[15:0];
  assign word_frame = word_ctrl & (opcode == OP_FRAME);

  // A frame start waits for an empty sample register, so the last pair of
  // the previous codeword has passed the multipliers before coef_snap moves.
  assign fifo_rd_en = rx_clear | ~smp_valid_q | (smp_ready & ~word_frame);
  assign take       = fifo_rd_valid & fifo_rd_en & ~rx_clear;

  // value ranges
  always_comb begin
    case (opcode)
      OP_FRAME:  value_ok = 1'b1;
      OP_PASS:   value_ok = (value[15:4] == '0) && (value[3:0] != '0);
      OP_WINDOW: value_ok = (value[15:7] == '0) && (value[6:0] >= 7'd16) && (value[6:0] <= 7'd96);
      OP_COEF:   value_ok = (value[15:11] == '0);
      OP_SEED:   value_ok = (value[15:13] == '0);
      OP_CLEAR:  value_ok = 1'b1;
      default:   value_ok = 1'b0;
    endcase
  end

  // ==========================================================================
  // Framing and slot allocation
  // ==========================================================================

  assign hold_mask  = receiving ? (3'b001 << slot_q) : 3'b000;
  assign abort_mask = rx_abort_q ? (3'b001 << slot_q) : 3'b000;

  // In the cycle after an abort cm_free still shows the slot as taken.
  assign avail = (cm_free | abort_mask) & ~hold_mask;

  always_comb begin
    if (avail[0]) begin
      start_slot = 2'd0;
    end else if (avail[1]) begin
      start_slot = 2'd1;
    end else begin
      start_slot = 2'd2;
    end
  end

  // A frame start inside a codeword restarts it in its own slot.
  assign frame_start = take & word_frame;
  assign restart     = frame_start & receiving;
  assign start_ok    = restart | (frame_start & (avail != 3'b000));
  assign lost_abort  = take & word_lost & receiving & ~word_frame;
  assign clear_abort = rx_clear & receiving;
  assign emit        = take & ~word_ctrl & ~word_lost & receiving;

  assign drop_set     = (restart & ~word_lost) | (frame_start & ~receiving & (avail == 3'b000));
  assign cfg_err_set  = take & word_ctrl & ~value_ok;
  assign overflow_set = take & word_lost;
  assign status_clear = take & word_ctrl & (opcode == OP_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving    <= 1'b0;
      slot_q       <= 2'd0;
      sample_count <= '0;
      rx_start_q   <= 1'b0;
      rx_abort_q   <= 1'b0;
    end else begin
      rx_start_q <= start_ok;
      rx_abort_q <= lost_abort | clear_abort;

      if (start_ok) begin
        receiving    <= 1'b1;
        sample_count <= '0;
        if (!restart) begin
          slot_q <= start_slot;
        end
      end else if (lost_abort || clear_abort) begin
        receiving <= 1'b0;
      end else if (emit) begin
        sample_count <= sample_count + 12'd1;
        if (sample_count == LAST_SAMPLE) begin
          receiving <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Sample register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
    end else if (emit) begin
      smp_valid_q <= 1'b1;
    end else if (smp_ready) begin
      smp_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      smp_i_q     <= fifo_rd_data[19:10];
      smp_q_q     <= fifo_rd_data[9:0];
      smp_index_q <= sample_count;
    end
  end

  // ==========================================================================
  // Settings and snapshots
  // ==========================================================================

  // The clock also runs in reset, so the reset values load even where the
  // reset was already low when the clock started.
  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (~rst_n | (take & word_ctrl)),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  // settings
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= 4'd8;
      window     <= 7'd64;
      seed       <= '0;
      for (int k = 0; k < 8; k++) begin
        coef[k] <= '0;
      end
    end else if (take && word_ctrl && value_ok) begin
      case (opcode)
        OP_PASS:   pass_count <= value[3:0];
        OP_WINDOW: window <= value[6:0];
        OP_COEF:   coef[value[10:8]] <= value[7:0];
        OP_SEED:   seed <= value[12:0];
        default:   ;
      endcase
    end
  end

  // per-slot snapshots, taken at the frame start
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_snap_q <= '0;
      for (int s = 0; s < 3; s++) begin
        snap_pass[s]   <= 4'd8;
        snap_window[s] <= 7'd64;
        snap_seed[s]   <= '0;
      end
    end else if (start_ok) begin
      coef_snap_q <= {coef[7], coef[6], coef[5], coef[4], coef[3], coef[2], coef[1], coef[0]};
      for (int s = 0; s < 3; s++) begin
        if ((restart ? slot_q : start_slot) == s[1:0]) begin
          snap_pass[s]   <= pass_count;
          snap_window[s] <= window;
          snap_seed[s]   <= seed;
        end
      end
    end
  end

  // ==========================================================================
  // Status flags
  // ==========================================================================

  // An event in the same cycle as a clear-status word leaves its flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q     <= 1'b0;
      cfg_err_q  <= 1'b0;
      overflow_q <= 1'b0;
      tag_err_q  <= 1'b0;
    end else begin
      drop_q     <= drop_set | (drop_q & ~status_clear);
      cfg_err_q  <= cfg_err_set | (cfg_err_q & ~status_clear);
      overflow_q <= overflow_set | (overflow_q & ~status_clear);
      tag_err_q  <= tag_err_event | (tag_err_q & ~status_clear);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign smp_valid     = smp_valid_q;
  assign smp_i         = smp_i_q;
  assign smp_q         = smp_q_q;
  assign smp_index     = smp_index_q;
  assign smp_slot      = slot_q;
  assign coef_snap     = coef_snap_q;
  assign rx_start      = rx_start_q;
  assign rx_slot       = slot_q;
  assign rx_abort      = rx_abort_q;
  assign rx_abort_slot = slot_q;
  assign rx_busy       = receiving;

  assign cfg_pass_flat   = {snap_pass[2], snap_pass[1], snap_pass[0]};
  assign cfg_window_flat = {snap_window[2], snap_window[1], snap_window[0]};
  assign cfg_seed_flat   = {snap_seed[2], snap_seed[1], snap_seed[0]};

  assign status_drop     = drop_q;
  assign status_cfg_err  = cfg_err_q;
  assign status_overflow = overflow_q;
  assign status_tag_err  = tag_err_q;

endmodule
