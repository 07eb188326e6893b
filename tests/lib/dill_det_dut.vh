// ============================================================================
// dill_det_dut.vh : dill_det instance 'dut' for the own Icarus testbenches
// ============================================================================
// Included inside a testbench module, which declares clk, rst_n,
// sample_clk, sample_rst_n, sample_valid, sample_ctrl, sample_i and
// sample_q. Scan and test inputs are held off, the decoder accepts every
// extrinsic beat and sends no a-priori beat.

  wire [8:0]  scan_out;
  wire        ext_valid;
  wire [47:0] ext_llr;
  wire        ext_last;
  wire        ext_tag;
  wire        ext_final;
  wire        apr_ready;
  wire        status_pass;
  wire        status_drop;
  wire        status_cfg_err;
  wire        status_tag_err;
  wire        status_overflow;

  dill_det dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_clk      (sample_clk),
    .sample_rst_n    (sample_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out),
    .sample_valid    (sample_valid),
    .sample_ctrl     (sample_ctrl),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .ext_valid       (ext_valid),
    .ext_ready       (1'b1),
    .ext_llr         (ext_llr),
    .ext_last        (ext_last),
    .ext_tag         (ext_tag),
    .ext_final       (ext_final),
    .apr_valid       (1'b0),
    .apr_ready       (apr_ready),
    .apr_llr         (48'd0),
    .apr_last        (1'b0),
    .apr_tag         (1'b0),
    .status_pass     (status_pass),
    .status_drop     (status_drop),
    .status_cfg_err  (status_cfg_err),
    .status_tag_err  (status_tag_err),
    .status_overflow (status_overflow)
  );
