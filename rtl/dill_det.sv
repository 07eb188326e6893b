// ============================================================================
// dill_det.sv : SOQPSK-TG soft-output detector top level
// ============================================================================

module dill_det (
  // clocks, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // front end
  input  logic        sample_valid,
  input  logic        sample_ctrl,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,

  // extrinsic stream to the decoder
  output logic        ext_valid,
  input  logic        ext_ready,
  output logic [47:0] ext_llr,
  output logic        ext_last,
  output logic        ext_tag,
  output logic        ext_final,

  // a-priori stream from the decoder
  input  logic        apr_valid,
  output logic        apr_ready,
  input  logic [47:0] apr_llr,
  input  logic        apr_last,
  input  logic        apr_tag,

  // status
  output logic        status_pass,
  output logic        status_drop,
  output logic        status_cfg_err,
  output logic        status_tag_err,
  output logic        status_overflow
);

  // resets
  logic         rst_core_n;
  logic         core_reset_sync_n;
  logic         sample_reset_sync_n;
  logic         sample_reset_s_sync_n;
  logic         core_reset_s;
  logic         sample_reset_s;
  logic         sample_reset_c;

  // sample FIFO to control
  logic         fifo_rd_valid;
  logic [21:0]  fifo_rd_data;
  logic         fifo_rd_en;

  // control to metric unit
  logic         smp_valid;
  logic [9:0]   smp_i;
  logic [9:0]   smp_q;
  logic [11:0]  smp_index;
  logic [1:0]   smp_slot;
  logic         smp_ready;
  logic [63:0]  coef_snap;

  // receive events and settings
  logic [2:0]   cm_free;
  logic         rx_start;
  logic [1:0]   rx_slot;
  logic         rx_abort;
  logic [1:0]   rx_abort_slot;
  logic         rx_done;
  logic [1:0]   rx_done_slot;
  logic [11:0]  cfg_pass_flat;
  logic [20:0]  cfg_window_flat;
  logic [38:0]  cfg_seed_flat;
  logic         tag_err_event;

  // metric words to the engines
  logic         mw_valid;
  logic [1:0]   mw_engine;
  logic [8:0]   mw_word;
  logic [2:0]   mw_mask;
  logic [59:0]  mw_data;
  logic         mw_ready;
  logic [3:0]   engine_mw_valid;
  logic [3:0]   engine_mw_ready;
  logic [3:0]   engine_mw_idle;

  // pass command
  logic         pass_start;
  logic [1:0]   pass_cm_slot;
  logic         pass_llr_slot;
  logic [6:0]   pass_window;
  logic [6:0]   pass_mult;
  logic [6:0]   pass_offset;
  logic         pass_first;
  logic [95:0]  alpha_in_flat;
  logic [95:0]  beta_in_flat;
  logic [3:0]   pass_done;
  logic [95:0]  alpha_out_flat;
  logic [95:0]  beta_out_flat;

  // stream control
  logic         ext_req_valid;
  logic         ext_req_ready;
  logic         ext_req_slot;
  logic         ext_req_final;
  logic         ext_done;
  logic [1:0]   apr_await;
  logic         apr_done;
  logic         apr_done_slot;

  // LLR banks, port A from the engines and port B from the exchange
  logic [3:0]   llr_a_men;
  logic [3:0]   llr_a_wen;
  logic [3:0]   llr_a_ren;
  logic [35:0]  llr_a_addr;
  logic [127:0] llr_a_din;
  logic [127:0] llr_a_bm;
  logic [127:0] llr_a_dout;
  logic [3:0]   llr_b_men;
  logic [3:0]   llr_b_wen;
  logic [3:0]   llr_b_ren;
  logic [35:0]  llr_b_addr;
  logic [127:0] llr_b_din;
  logic [127:0] llr_b_bm;
  logic [127:0] llr_b_dout;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_reset_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_n)
  );

  // The sample reset clears the sample domain's input registers as a
  // synchronous clear, asserted and released at sample_clk edges, since
  // they drive the write enable and words of the FIFO, whose pointers and
  // entries it must not clear. The tester drives the clear directly in test
  // mode.
  sync_cell u_sample_reset_sync (
    .clk (sample_clk),
    .d   (sample_rst_n),
    .q   (sample_reset_s_sync_n)
  );

  assign sample_reset_s = test_mode ? ~sample_rst_n : ~sample_reset_s_sync_n;

  // Each reset also clears the other domain's side of the crossing, as a
  // synchronous clear, so no flop there is cleared mid-transfer.
  sync_cell u_core_reset_to_sample (
    .clk (sample_clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  sync_cell u_sample_reset_to_core (
    .clk (clk),
    .d   (sample_rst_n),
    .q   (sample_reset_sync_n)
  );

  assign core_reset_s   = ~core_reset_sync_n;
  assign sample_reset_c = ~sample_reset_sync_n;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Sample input and control
  // ==========================================================================

  sample_fifo u_sample_fifo (
    .sample_clk   (sample_clk),
    .in_clear     (sample_reset_s),
    .wr_clear     (core_reset_s),
    .sample_valid (sample_valid),
    .sample_ctrl  (sample_ctrl),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rd_valid     (fifo_rd_valid),
    .rd_data      (fifo_rd_data),
    .rd_en        (fifo_rd_en)
  );

  control u_control (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .rx_clear        (sample_reset_c),
    .fifo_rd_valid   (fifo_rd_valid),
    .fifo_rd_data    (fifo_rd_data),
    .fifo_rd_en      (fifo_rd_en),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_index       (smp_index),
    .smp_slot        (smp_slot),
    .smp_ready       (smp_ready),
    .coef_snap       (coef_snap),
    .cm_free         (cm_free),
    .rx_start        (rx_start),
    .rx_slot         (rx_slot),
    .rx_abort        (rx_abort),
    .rx_abort_slot   (rx_abort_slot),
    .rx_busy         (),
    .cfg_pass_flat   (cfg_pass_flat),
    .cfg_window_flat (cfg_window_flat),
    .cfg_seed_flat   (cfg_seed_flat),
    .tag_err_event   (tag_err_event),
    .status_drop     (status_drop),
    .status_cfg_err  (status_cfg_err),
    .status_overflow (status_overflow),
    .status_tag_err  (status_tag_err)
  );

  metric_unit u_metric_unit (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_index    (smp_index),
    .smp_slot     (smp_slot),
    .smp_ready    (smp_ready),
    .coef_snap    (coef_snap),
    .mw_valid     (mw_valid),
    .mw_engine    (mw_engine),
    .mw_word      (mw_word),
    .mw_mask      (mw_mask),
    .mw_data      (mw_data),
    .mw_ready     (mw_ready),
    .mw_idle      (engine_mw_idle),
    .rx_done      (rx_done),
    .rx_done_slot (rx_done_slot)
  );

  // metric word bus, addressed by engine
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_mw_valid[e] = mw_valid & (mw_engine == 2'(e));
    end
  end

  assign mw_ready = engine_mw_ready[mw_engine];

  // ==========================================================================
  // Pass sequencer and engines
  // ==========================================================================

  pass_sequencer u_pass_sequencer (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .rx_start        (rx_start),
    .rx_slot         (rx_slot),
    .rx_abort        (rx_abort),
    .rx_abort_slot   (rx_abort_slot),
    .rx_done         (rx_done),
    .rx_done_slot    (rx_done_slot),
    .cm_free         (cm_free),
    .cfg_pass_flat   (cfg_pass_flat),
    .cfg_window_flat (cfg_window_flat),
    .cfg_seed_flat   (cfg_seed_flat),
    .pass_start      (pass_start),
    .pass_cm_slot    (pass_cm_slot),
    .pass_llr_slot   (pass_llr_slot),
    .pass_window     (pass_window),
    .pass_mult       (pass_mult),
    .pass_offset     (pass_offset),
    .pass_first      (pass_first),
    .alpha_in_flat   (alpha_in_flat),
    .beta_in_flat    (beta_in_flat),
    .pass_done       (pass_done),
    .alpha_out_flat  (alpha_out_flat),
    .beta_out_flat   (beta_out_flat),
    .status_pass     (status_pass),
    .ext_req_valid   (ext_req_valid),
    .ext_req_ready   (ext_req_ready),
    .ext_req_slot    (ext_req_slot),
    .ext_req_final   (ext_req_final),
    .ext_done        (ext_done),
    .apr_await       (apr_await),
    .apr_done        (apr_done),
    .apr_done_slot   (apr_done_slot)
  );

  engine u_engine0 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_cm_slot  (pass_cm_slot),
    .pass_llr_slot (pass_llr_slot),
    .pass_window   (pass_window),
    .pass_mult     (pass_mult),
    .pass_offset   (pass_offset),
    .pass_first    (pass_first),
    .alpha_in      (alpha_in_flat[23:0]),
    .beta_in       (beta_in_flat[23:0]),
    .pass_done     (pass_done[0]),
    .alpha_out     (alpha_out_flat[23:0]),
    .beta_out      (beta_out_flat[23:0]),
    .mw_valid      (engine_mw_valid[0]),
    .mw_word       (mw_word),
    .mw_mask       (mw_mask),
    .mw_data       (mw_data),
    .mw_ready      (engine_mw_ready[0]),
    .mw_idle       (engine_mw_idle[0]),
    .llr_men       (llr_a_men[0]),
    .llr_wen       (llr_a_wen[0]),
    .llr_ren       (llr_a_ren[0]),
    .llr_addr      (llr_a_addr[8:0]),
    .llr_din       (llr_a_din[31:0]),
    .llr_bm        (llr_a_bm[31:0]),
    .llr_dout      (llr_a_dout[31:0])
  );

  engine u_engine1 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_cm_slot  (pass_cm_slot),
    .pass_llr_slot (pass_llr_slot),
    .pass_window   (pass_window),
    .pass_mult     (pass_mult),
    .pass_offset   (pass_offset),
    .pass_first    (pass_first),
    .alpha_in      (alpha_in_flat[47:24]),
    .beta_in       (beta_in_flat[47:24]),
    .pass_done     (pass_done[1]),
    .alpha_out     (alpha_out_flat[47:24]),
    .beta_out      (beta_out_flat[47:24]),
    .mw_valid      (engine_mw_valid[1]),
    .mw_word       (mw_word),
    .mw_mask       (mw_mask),
    .mw_data       (mw_data),
    .mw_ready      (engine_mw_ready[1]),
    .mw_idle       (engine_mw_idle[1]),
    .llr_men       (llr_a_men[1]),
    .llr_wen       (llr_a_wen[1]),
    .llr_ren       (llr_a_ren[1]),
    .llr_addr      (llr_a_addr[17:9]),
    .llr_din       (llr_a_din[63:32]),
    .llr_bm        (llr_a_bm[63:32]),
    .llr_dout      (llr_a_dout[63:32])
  );

  engine u_engine2 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_cm_slot  (pass_cm_slot),
    .pass_llr_slot (pass_llr_slot),
    .pass_window   (pass_window),
    .pass_mult     (pass_mult),
    .pass_offset   (pass_offset),
    .pass_first    (pass_first),
    .alpha_in      (alpha_in_flat[71:48]),
    .beta_in       (beta_in_flat[71:48]),
    .pass_done     (pass_done[2]),
    .alpha_out     (alpha_out_flat[71:48]),
    .beta_out      (beta_out_flat[71:48]),
    .mw_valid      (engine_mw_valid[2]),
    .mw_word       (mw_word),
    .mw_mask       (mw_mask),
    .mw_data       (mw_data),
    .mw_ready      (engine_mw_ready[2]),
    .mw_idle       (engine_mw_idle[2]),
    .llr_men       (llr_a_men[2]),
    .llr_wen       (llr_a_wen[2]),
    .llr_ren       (llr_a_ren[2]),
    .llr_addr      (llr_a_addr[26:18]),
    .llr_din       (llr_a_din[95:64]),
    .llr_bm        (llr_a_bm[95:64]),
    .llr_dout      (llr_a_dout[95:64])
  );

  engine u_engine3 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_cm_slot  (pass_cm_slot),
    .pass_llr_slot (pass_llr_slot),
    .pass_window   (pass_window),
    .pass_mult     (pass_mult),
    .pass_offset   (pass_offset),
    .pass_first    (pass_first),
    .alpha_in      (alpha_in_flat[95:72]),
    .beta_in       (beta_in_flat[95:72]),
    .pass_done     (pass_done[3]),
    .alpha_out     (alpha_out_flat[95:72]),
    .beta_out      (beta_out_flat[95:72]),
    .mw_valid      (engine_mw_valid[3]),
    .mw_word       (mw_word),
    .mw_mask       (mw_mask),
    .mw_data       (mw_data),
    .mw_ready      (engine_mw_ready[3]),
    .mw_idle       (engine_mw_idle[3]),
    .llr_men       (llr_a_men[3]),
    .llr_wen       (llr_a_wen[3]),
    .llr_ren       (llr_a_ren[3]),
    .llr_addr      (llr_a_addr[35:27]),
    .llr_din       (llr_a_din[127:96]),
    .llr_bm        (llr_a_bm[127:96]),
    .llr_dout      (llr_a_dout[127:96])
  );

  // ==========================================================================
  // LLR banks and decoder exchange
  // ==========================================================================

  llr_ram u_llr_ram0 (
    .clk    (clk),
    .a_men  (llr_a_men[0]),
    .a_wen  (llr_a_wen[0]),
    .a_ren  (llr_a_ren[0]),
    .a_addr (llr_a_addr[8:0]),
    .a_din  (llr_a_din[31:0]),
    .a_bm   (llr_a_bm[31:0]),
    .a_dout (llr_a_dout[31:0]),
    .b_men  (llr_b_men[0]),
    .b_wen  (llr_b_wen[0]),
    .b_ren  (llr_b_ren[0]),
    .b_addr (llr_b_addr[8:0]),
    .b_din  (llr_b_din[31:0]),
    .b_bm   (llr_b_bm[31:0]),
    .b_dout (llr_b_dout[31:0])
  );

  llr_ram u_llr_ram1 (
    .clk    (clk),
    .a_men  (llr_a_men[1]),
    .a_wen  (llr_a_wen[1]),
    .a_ren  (llr_a_ren[1]),
    .a_addr (llr_a_addr[17:9]),
    .a_din  (llr_a_din[63:32]),
    .a_bm   (llr_a_bm[63:32]),
    .a_dout (llr_a_dout[63:32]),
    .b_men  (llr_b_men[1]),
    .b_wen  (llr_b_wen[1]),
    .b_ren  (llr_b_ren[1]),
    .b_addr (llr_b_addr[17:9]),
    .b_din  (llr_b_din[63:32]),
    .b_bm   (llr_b_bm[63:32]),
    .b_dout (llr_b_dout[63:32])
  );

  llr_ram u_llr_ram2 (
    .clk    (clk),
    .a_men  (llr_a_men[2]),
    .a_wen  (llr_a_wen[2]),
    .a_ren  (llr_a_ren[2]),
    .a_addr (llr_a_addr[26:18]),
    .a_din  (llr_a_din[95:64]),
    .a_bm   (llr_a_bm[95:64]),
    .a_dout (llr_a_dout[95:64]),
    .b_men  (llr_b_men[2]),
    .b_wen  (llr_b_wen[2]),
    .b_ren  (llr_b_ren[2]),
    .b_addr (llr_b_addr[26:18]),
    .b_din  (llr_b_din[95:64]),
    .b_bm   (llr_b_bm[95:64]),
    .b_dout (llr_b_dout[95:64])
  );

  llr_ram u_llr_ram3 (
    .clk    (clk),
    .a_men  (llr_a_men[3]),
    .a_wen  (llr_a_wen[3]),
    .a_ren  (llr_a_ren[3]),
    .a_addr (llr_a_addr[35:27]),
    .a_din  (llr_a_din[127:96]),
    .a_bm   (llr_a_bm[127:96]),
    .a_dout (llr_a_dout[127:96]),
    .b_men  (llr_b_men[3]),
    .b_wen  (llr_b_wen[3]),
    .b_ren  (llr_b_ren[3]),
    .b_addr (llr_b_addr[35:27]),
    .b_din  (llr_b_din[127:96]),
    .b_bm   (llr_b_bm[127:96]),
    .b_dout (llr_b_dout[127:96])
  );

  llr_exchange u_llr_exchange (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .ext_req_valid (ext_req_valid),
    .ext_req_ready (ext_req_ready),
    .ext_req_slot  (ext_req_slot),
    .ext_req_final (ext_req_final),
    .ext_done      (ext_done),
    .apr_await     (apr_await),
    .apr_done      (apr_done),
    .apr_done_slot (apr_done_slot),
    .tag_err_event (tag_err_event),
    .ext_valid     (ext_valid),
    .ext_ready     (ext_ready),
    .ext_llr       (ext_llr),
    .ext_last      (ext_last),
    .ext_tag       (ext_tag),
    .ext_final     (ext_final),
    .apr_valid     (apr_valid),
    .apr_ready     (apr_ready),
    .apr_llr       (apr_llr),
    .apr_last      (apr_last),
    .apr_tag       (apr_tag),
    .llr_men       (llr_b_men),
    .llr_wen       (llr_b_wen),
    .llr_ren       (llr_b_ren),
    .llr_addr      (llr_b_addr),
    .llr_din       (llr_b_din),
    .llr_bm        (llr_b_bm),
    .llr_dout      (llr_b_dout)
  );

endmodule
