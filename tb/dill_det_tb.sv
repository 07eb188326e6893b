// ============================================================================
// dill_det_tb.sv : self-checking top-level testbench of the detector
// ============================================================================

`timescale 1ns/1ps

module dill_det_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int FILE_WORDS  = 1 << 17;
  localparam int FILE_BEATS  = 1 << 17;
  localparam int SEGMENTS    = 64;
  localparam int INSTANCES   = 256;
  localparam int SAMPLES     = 4096;
  localparam int BEATS       = 256;
  localparam int LATENCY     = 16;
  localparam int FLAG_DELAY  = 40;
  localparam int ERROR_LIMIT = 40;
  localparam int TWIN_PASSES = 4;

  localparam int OPCODE_FRAME       = 0;
  localparam int OPCODE_PASSES      = 1;
  localparam int OPCODE_WINDOW      = 2;
  localparam int OPCODE_COEFFICIENT = 3;
  localparam int OPCODE_SEED        = 4;
  localparam int OPCODE_CLEAR       = 5;

  localparam int FRAME    = 0;
  localparam int CLEAR    = 1;
  localparam int ACCEPTED = 2;
  localparam int REJECTED = 3;

  localparam int RECEIVING = 0;
  localparam int QUEUED    = 1;
  localparam int RUNNING   = 2;
  localparam int DONE      = 3;
  localparam int DROPPED   = 4;

  localparam int DROP     = 0;
  localparam int CFG_ERR  = 1;
  localparam int TAG_ERR  = 2;
  localparam int OVERFLOW = 3;

  localparam int BENCH_WORD = -1;
  localparam int NOISE_WORD = -2;

  typedef struct packed {
    logic [3:0]  passes;
    logic [6:0]  window;
    logic [63:0] coefficients;
    logic [12:0] seed;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{passes: 4'd8, window: 7'd64, coefficients: 64'd0, seed: 13'd0};

  typedef struct packed {
    settings_t   settings;
    logic [1:0]  outcome;
  } control_t;

  typedef struct packed {
    logic [20:0] word;
    int          source;
  } entry_t;

  // ==========================================================================
  // Ports and instances
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        sample_clk;
  logic        sample_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic        sample_valid;
  logic        sample_ctrl;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        ext_valid;
  logic        ext_ready;
  logic [47:0] ext_llr;
  logic        ext_last;
  logic        ext_tag;
  logic        ext_final;
  logic        apr_valid;
  logic        apr_ready;
  logic [47:0] apr_llr;
  logic        apr_last;
  logic        apr_tag;
  logic        status_pass;
  logic        status_drop;
  logic        status_cfg_err;
  logic        status_tag_err;
  logic        status_overflow;

  longint      cycle;

  dill_det dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_clk      (sample_clk),
    .sample_rst_n    (sample_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sample_valid    (sample_valid),
    .sample_ctrl     (sample_ctrl),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .ext_valid       (ext_valid),
    .ext_ready       (ext_ready),
    .ext_llr         (ext_llr),
    .ext_last        (ext_last),
    .ext_tag         (ext_tag),
    .ext_final       (ext_final),
    .apr_valid       (apr_valid),
    .apr_ready       (apr_ready),
    .apr_llr         (apr_llr),
    .apr_last        (apr_last),
    .apr_tag         (apr_tag),
    .status_pass     (status_pass),
    .status_drop     (status_drop),
    .status_cfg_err  (status_cfg_err),
    .status_tag_err  (status_tag_err),
    .status_overflow (status_overflow)
  );

  decoder_model decoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .ext_valid (ext_valid),
    .ext_ready (ext_ready),
    .ext_llr   (ext_llr),
    .ext_last  (ext_last),
    .ext_tag   (ext_tag),
    .ext_final (ext_final),
    .apr_valid (apr_valid),
    .apr_ready (apr_ready),
    .apr_llr   (apr_llr),
    .apr_last  (apr_last),
    .apr_tag   (apr_tag)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name;
  string  case_name;
  real    clk_period;
  real    sample_period;
  real    clk_half;
  real    sample_half;
  bit     clk_run;
  int     seed;
  int     errors;
  int     time_limit_us;
  bit     finishing;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [20:0] file_word [FILE_WORDS];
  logic [47:0] file_beat [FILE_BEATS];
  logic [31:0] meta      [1 + 4 * SEGMENTS];
  int          file_words;
  int          segment_count;
  int          seg_first    [SEGMENTS];
  int          seg_words    [SEGMENTS];
  int          seg_passes   [SEGMENTS];
  int          seg_window   [SEGMENTS];
  int          seg_base     [SEGMENTS];
  int          seg_frame    [SEGMENTS];
  settings_t   seg_entry    [SEGMENTS];
  settings_t   seg_settings [SEGMENTS];
  int          word_segment [FILE_WORDS];
  int          word_ordinal [FILE_WORDS];

  // ==========================================================================
  // Receive model and codeword instances
  // ==========================================================================

  settings_t   settings;
  settings_t   planned;
  int          receiving;
  int          instance_count;
  int          cw_segment   [INSTANCES];
  int          cw_passes    [INSTANCES];
  int          cw_window    [INSTANCES];
  int          cw_checked   [INSTANCES];
  int          cw_fate      [INSTANCES];
  int          cw_samples   [INSTANCES];
  int          cw_streams   [INSTANCES];
  longint      cw_start     [INSTANCES][16];
  bit          cw_twin      [INSTANCES];
  logic [47:0] twin_beat    [TWIN_PASSES * BEATS];
  bit          twin_seen    [TWIN_PASSES * BEATS];
  int          twin_compared;
  int          expected [$];
  int          busy_drops;
  int          words_taken;
  int          words_lost;
  int          words_unsure;
  int          sample_edges_after_core;
  int          sample_edges_after_sample;

  // ==========================================================================
  // Checker state
  // ==========================================================================

  int          tag_cw [2];
  bit          stream_open;
  bit          stream_tag;
  bit          stream_final;
  int          stream_cw;
  int          stream_pass;
  int          stream_beat;
  int          stream_errors;
  int          streams_seen;
  int          codewords_done;
  bit          hold_seen;
  logic [50:0] hold_value;
  int          stream_window [$];
  int          stream_owner  [$];
  int          stream_index  [$];
  int          pass_length   [$];
  longint      pass_begin    [$];
  bit          pass_running;
  int          pass_cycles;
  longint      pass_started;
  int          pass_longest;
  int          passes_checked;
  longint      activity;
  int          core_reset_edges;
  int          stall_limit;

  bit          flag_expect   [4];
  longint      flag_deadline [4];
  bit          flag_check    [4];
  bit          flag_reported [4];
  bit          clear_seen;
  bit          flag_previous [4];
  longint      flag_change   [4];
  longint      clear_cycle;
  longint      complete_cycle;
  bit          release_armed;
  int          release_offset;
  longint      rise_cycle  [$];
  int          rise_window [$];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    clk_run = 1'b1;
    clk_period = 8.695;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half = clk_period / 2.0;
    #(1.0 + real'($urandom_range(8000)) / 1000.0);
    forever begin
      #(clk_half);
      if (clk_run || clk)
        clk = ~clk;
      else
        wait (clk_run);
    end
  end

  initial begin
    sample_clk = 1'b0;
    sample_period = 12.5;
    sample_half = sample_period / 2.0;
    #(1.0 + real'($urandom_range(12000)) / 1000.0);
    forever begin
      #(sample_half);
      sample_clk = ~sample_clk;
    end
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string text);
    if (finishing)
      return;
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("error: %s (cycle %0d, %0t)", text, cycle, $realtime);
    if (errors == ERROR_LIMIT)
      finish_fail("error limit reached");
  endfunction

  function automatic void note(input string text);
    $display("note: %s (cycle %0d)", text, cycle);
  endfunction

  function automatic void finish_fail(input string reason);
    if (finishing)
      return;
    finishing = 1'b1;
    $display("BENCH FAIL %s: %s", test_name, reason);
    $finish;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic control_t apply_control(input settings_t current, input logic [19:0] payload);
    control_t   result;
    logic [3:0]  opcode;
    logic [15:0] value;
    opcode = payload[19:16];
    value  = payload[15:0];
    result.settings = current;
    result.outcome  = REJECTED;
    case (opcode)
      OPCODE_FRAME: result.outcome = FRAME;
      OPCODE_CLEAR: result.outcome = CLEAR;
      OPCODE_PASSES:
        if (value[15:4] == 0 && value[3:0] != 0) begin
          result.settings.passes = value[3:0];
          result.outcome = ACCEPTED;
        end
      OPCODE_WINDOW:
        if (value[15:7] == 0 && value >= 16 && value <= 96) begin
          result.settings.window = value[6:0];
          result.outcome = ACCEPTED;
        end
      OPCODE_COEFFICIENT:
        if (value[15:11] == 0) begin
          result.settings.coefficients[8 * value[10:8] +: 8] = value[7:0];
          result.outcome = ACCEPTED;
        end
      OPCODE_SEED:
        if (value[15:13] == 0) begin
          result.settings.seed = value[12:0];
          result.outcome = ACCEPTED;
        end
      default: ;
    endcase
    return result;
  endfunction

  function automatic logic [20:0] control_word(input int opcode, input int value);
    return {1'b1, opcode[3:0], value[15:0]};
  endfunction

  task automatic load_case();
    string    folder;
    settings_t walk;
    int       beats;
    int       frames;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 1 + 4 * SEGMENTS; i++)
      meta[i] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "samples.hex"}, file_word);
    $readmemh({folder, "ext.hex"}, file_beat);
    segment_count = int'(meta[0]);
    if (segment_count < 1 || segment_count > SEGMENTS)
      finish_fail($sformatf("case %s: cannot read %smeta.hex", case_name, folder));
    beats = 0;
    for (int c = 0; c < segment_count; c++) begin
      seg_first[c]  = int'(meta[1 + 4 * c]);
      seg_words[c]  = int'(meta[2 + 4 * c]);
      seg_passes[c] = int'(meta[3 + 4 * c]);
      seg_window[c] = int'(meta[4 + 4 * c]);
      seg_base[c]   = beats;
      seg_frame[c]  = -1;
      beats += BEATS * seg_passes[c];
    end
    file_words = seg_first[segment_count - 1] + seg_words[segment_count - 1];
    if (file_words > FILE_WORDS || beats > FILE_BEATS)
      finish_fail($sformatf("case %s is larger than the testbench holds", case_name));
    if ($isunknown(file_word[file_words - 1]) || $isunknown(file_beat[beats > 0 ? beats - 1 : 0]))
      finish_fail($sformatf("case %s: sample or beat file is short", case_name));

    // walk the words with the control-word rules of the interface
    walk = RESET_SETTINGS;
    for (int c = 0; c < segment_count; c++) begin
      int ordinal = -1;
      frames = 0;
      seg_entry[c] = walk;
      for (int i = seg_first[c]; i < seg_first[c] + seg_words[c]; i++) begin
        word_segment[i] = c;
        word_ordinal[i] = -1;
        if (file_word[i][20]) begin
          control_t step = apply_control(walk, file_word[i][19:0]);
          walk = step.settings;
          if (step.outcome == FRAME) begin
            frames++;
            seg_frame[c] = i;
            seg_settings[c] = walk;
            ordinal = 0;
          end
        end else if (ordinal >= 0 && ordinal < SAMPLES) begin
          word_ordinal[i] = ordinal;
          ordinal++;
        end
      end
      if (seg_passes[c] > 0) begin
        if (frames != 1 || ordinal != SAMPLES)
          finish_fail($sformatf("case %s segment %0d: %0d frame starts, %0d samples", case_name, c, frames, ordinal));
        if (int'(seg_settings[c].passes) != seg_passes[c] || int'(seg_settings[c].window) != seg_window[c])
          finish_fail($sformatf("case %s segment %0d: meta P %0d W %0d, control words give P %0d W %0d",
                                case_name, c, seg_passes[c], seg_window[c],
                                seg_settings[c].passes, seg_settings[c].window));
      end
    end
    $display("case %s: %0d segments, %0d words, %0d beats", case_name, segment_count, file_words, beats);
  endtask

  function automatic int data_segments();
    int count = 0;
    for (int c = 0; c < segment_count; c++)
      if (seg_passes[c] > 0)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  entry_t word_queue [$];
  entry_t on_bus;
  int     gap_percent;

  // Inputs change 1 ns after the edge, so flops on gated clocks never race them.

  always @(posedge sample_clk) begin
    if (sample_valid)
      take_word(on_bus);
    if (!rst_n)
      sample_edges_after_core = 0;
    else
      sample_edges_after_core++;
    if (!sample_rst_n)
      sample_edges_after_sample = 0;
    else
      sample_edges_after_sample++;

    if (word_queue.size() > 0 && !(gap_percent > 0 && int'($urandom_range(99)) < gap_percent)) begin
      on_bus = word_queue.pop_front();
      sample_valid <= #1 1'b1;
      sample_ctrl  <= #1 on_bus.word[20];
      sample_i     <= #1 on_bus.word[19:10];
      sample_q     <= #1 on_bus.word[9:0];
    end else begin
      sample_valid <= #1 1'b0;
    end
  end

  function automatic void push_word(input logic [20:0] word, input int source);
    entry_t entry;
    entry.word = word;
    entry.source = source;
    word_queue.push_back(entry);
    if (word[20] && source != NOISE_WORD) begin
      control_t step = apply_control(planned, word[19:0]);
      planned = step.settings;
    end
  endfunction

  function automatic void push_control(input int opcode, input int value);
    push_word(control_word(opcode, value), BENCH_WORD);
  endfunction

  // control words that move the planned settings to target
  function automatic void push_settings(input settings_t target);
    if (planned.passes != target.passes)
      push_control(OPCODE_PASSES, int'(target.passes));
    if (planned.window != target.window)
      push_control(OPCODE_WINDOW, int'(target.window));
    for (int k = 0; k < 8; k++)
      if (planned.coefficients[8 * k +: 8] != target.coefficients[8 * k +: 8])
        push_control(OPCODE_COEFFICIENT, k << 8 | int'(target.coefficients[8 * k +: 8]));
    if (planned.seed != target.seed)
      push_control(OPCODE_SEED, int'(target.seed));
  endfunction

  // a whole segment, after the settings it expects
  function automatic void push_segment(input int c);
    push_settings(seg_entry[c]);
    for (int i = seg_first[c]; i < seg_first[c] + seg_words[c]; i++)
      push_word(file_word[i], i);
  endfunction

  // the segment up to and including its frame start and count data samples
  function automatic void push_segment_part(input int c, input int count);
    int index = seg_first[c];
    push_settings(seg_entry[c]);
    while (index < seg_first[c] + seg_words[c] && word_ordinal[index] < count) begin
      push_word(file_word[index], index);
      index++;
    end
  endfunction

  task automatic wait_words();
    while (word_queue.size() > 0)
      @(posedge sample_clk);
    repeat (2) @(posedge sample_clk);
  endtask

  // until the codeword of the last frame start queued has taken count samples
  task automatic wait_samples(input int count);
    int     frames = 0;
    int     target;
    longint limit = cycle + 200000;
    foreach (word_queue[i])
      if (word_queue[i].word[20] && word_queue[i].word[19:16] == 4'(OPCODE_FRAME))
        frames++;
    target = instance_count + frames - 1;
    while (!(instance_count > target && (cw_samples[target] >= count || cw_fate[target] != RECEIVING))) begin
      if (cycle > limit)
        finish_fail("codeword never reached the sample awaited");
      @(posedge sample_clk);
    end
  endtask

  // ==========================================================================
  // Receive model, applied when a word is taken
  // ==========================================================================

  task automatic take_word(input entry_t entry);
    if (entry.source == NOISE_WORD)
      return;
    if (!rst_n || !sample_rst_n) begin
      words_lost++;
      return;
    end
    // words just after a reset release may be ignored, so the model leaves them out
    if (sample_edges_after_core <= 2 || sample_edges_after_sample <= 1) begin
      words_unsure++;
      return;
    end
    words_taken++;

    if (entry.word[20]) begin
      control_t step = apply_control(settings, entry.word[19:0]);
      settings = step.settings;
      case (step.outcome)
        FRAME:    frame_start(entry.source);
        CLEAR: begin
          clear_flags();
          clear_seen  = 1'b1;
          clear_cycle = cycle;
        end
        REJECTED: expect_flag(CFG_ERR, 1'b1);
        default:  ;
      endcase
    end else if (receiving >= 0) begin
      int id = receiving;
      if (cw_segment[id] >= 0 &&
          (entry.source < 0 || word_segment[entry.source] != cw_segment[id] ||
           word_ordinal[entry.source] != cw_samples[id])) begin
        if (cw_checked[id] > 0)
          note($sformatf("codeword %0d carries foreign samples, its data is not compared", id));
        cw_checked[id] = 0;
      end
      cw_samples[id]++;
      if (cw_samples[id] == SAMPLES) begin
        complete_cycle = cycle;
        if (release_armed)
          decoder.hold_until = cycle + release_offset;
        release_armed = 1'b0;
        cw_fate[id] = QUEUED;
        expected.push_back(id);
        receiving = -1;
      end
    end
  endtask

  task automatic frame_start(input int source);
    int id;
    if (receiving >= 0) begin
      cw_fate[receiving] = DROPPED;
      expect_flag(DROP, 1'b1);
      receiving = -1;
    end
    if (instance_count >= INSTANCES)
      finish_fail("too many codewords for the testbench tables");
    id = instance_count++;
    cw_segment[id] = -1;
    cw_checked[id] = 0;
    cw_passes[id]  = int'(settings.passes);
    cw_window[id]  = int'(settings.window);
    cw_samples[id] = 0;
    cw_streams[id] = 0;
    cw_twin[id]    = 1'b0;
    cw_fate[id]    = RECEIVING;
    if (source >= 0 && word_segment[source] >= 0 && seg_frame[word_segment[source]] == source) begin
      int c = word_segment[source];
      settings_t expected_settings = seg_settings[c];
      cw_segment[id] = c;
      if (settings.window == expected_settings.window &&
          settings.coefficients == expected_settings.coefficients &&
          settings.seed == expected_settings.seed)
        cw_checked[id] = cw_passes[id] < seg_passes[c] ? cw_passes[id] : seg_passes[c];
    end
    if (busy_drops > 0) begin
      busy_drops--;
      cw_fate[id] = DROPPED;
      expect_flag(DROP, 1'b1);
    end else begin
      receiving = id;
    end
  endtask

  // a sample reset or a lost word drops the codeword being received
  function automatic void drop_receiving();
    if (receiving >= 0)
      cw_fate[receiving] = DROPPED;
    receiving = -1;
  endfunction

  // a core reset drops everything received or in flight
  function automatic void core_reset_model();
    drop_receiving();
    foreach (expected[i])
      cw_fate[expected[i]] = DROPPED;
    expected.delete();
    for (int t = 0; t < 2; t++) begin
      if (tag_cw[t] >= 0)
        cw_fate[tag_cw[t]] = DROPPED;
      tag_cw[t] = -1;
    end
    settings = RESET_SETTINGS;
    stream_open = 1'b0;
    stream_window.delete();
    stream_owner.delete();
    stream_index.delete();
    pass_length.delete();
    pass_begin.delete();
    pass_running = 1'b0;
    hold_seen = 1'b0;
    for (int f = 0; f < 4; f++) begin
      flag_expect[f] = 1'b0;
      flag_deadline[f] = cycle + 4;
      flag_reported[f] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Status flags
  // ==========================================================================

  function automatic bit flag_value(input int f);
    case (f)
      DROP:     return status_drop;
      CFG_ERR:  return status_cfg_err;
      TAG_ERR:  return status_tag_err;
      default:  return status_overflow;
    endcase
  endfunction

  function automatic string flag_name(input int f);
    case (f)
      DROP:     return "status_drop";
      CFG_ERR:  return "status_cfg_err";
      TAG_ERR:  return "status_tag_err";
      default:  return "status_overflow";
    endcase
  endfunction

  function automatic void expect_flag(input int f, input bit value);
    flag_expect[f] = value;
    flag_deadline[f] = cycle + FLAG_DELAY;
    flag_reported[f] = 1'b0;
  endfunction

  function automatic void clear_flags();
    for (int f = 0; f < 4; f++)
      expect_flag(f, 1'b0);
  endfunction

  task automatic settle_flags();
    longint limit = cycle + FLAG_DELAY + 2;
    while (cycle < limit)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Extrinsic stream checker
  // ==========================================================================

  // The reset synchronizer may start in any state, so outputs are judged from the third edge in reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > 2 &&
          (ext_valid || apr_ready || status_pass || status_drop || status_cfg_err || status_tag_err || status_overflow))
        fail($sformatf("outputs not cleared in core reset: ext_valid %b apr_ready %b status %b%b%b%b%b",
                       ext_valid, apr_ready, status_pass, status_drop, status_cfg_err, status_tag_err, status_overflow));
      hold_seen = 1'b0;
      pass_running = 1'b0;
    end else begin
      core_reset_edges = 0;

      // held beat stays unchanged
      if (hold_seen && (!ext_valid || {ext_llr, ext_last, ext_tag, ext_final} != hold_value))
        fail("extrinsic beat changed or withdrawn before it was taken");
      hold_seen  = ext_valid && !ext_ready;
      hold_value = {ext_llr, ext_last, ext_tag, ext_final};

      if (ext_valid && ext_ready)
        check_beat();
      if (apr_valid && apr_ready)
        activity = cycle;

      // pass length
      if (status_pass) begin
        if (!pass_running) begin
          pass_running = 1'b1;
          pass_cycles = 0;
          pass_started = cycle;
          rise_cycle.push_back(cycle);
        end
        pass_cycles++;
        activity = cycle;
      end else if (pass_running) begin
        pass_running = 1'b0;
        pass_length.push_back(pass_cycles);
        rise_window.push_back(pass_cycles - 512 - LATENCY);
        pass_begin.push_back(pass_started);
        if (pass_cycles > pass_longest)
          pass_longest = pass_cycles;
        match_passes();
      end

      // sticky flags
      for (int f = 0; f < 4; f++)
        if (flag_value(f) != flag_previous[f]) begin
          flag_previous[f] = flag_value(f);
          flag_change[f] = cycle;
        end
      for (int f = 0; f < 4; f++)
        if (flag_check[f] && cycle >= flag_deadline[f] && flag_value(f) != flag_expect[f] && !flag_reported[f]) begin
          flag_reported[f] = 1'b1;
          fail($sformatf("%s is %b, expected %b", flag_name(f), flag_value(f), flag_expect[f]));
        end

      // progress
      if ((expected.size() > 0 || tag_cw[0] >= 0 || tag_cw[1] >= 0) && cycle - activity > stall_limit) begin
        fail($sformatf("no pass, beat or a-priori transfer for %0d cycles with codewords pending", stall_limit));
        finish_fail("detector stopped");
      end
    end
  end

  task automatic check_beat();
    int id;
    logic [47:0] want;
    activity = cycle;
    if (!stream_open) begin
      stream_open  = 1'b1;
      stream_tag   = ext_tag;
      stream_final = ext_final;
      stream_beat  = 0;
      stream_errors = 0;
      streams_seen++;
      if (tag_cw[ext_tag] < 0) begin
        if (expected.size() == 0) begin
          fail($sformatf("extrinsic stream on tag %0d but no codeword is expected", ext_tag));
          tag_cw[ext_tag] = -1;
        end else begin
          tag_cw[ext_tag] = expected.pop_front();
          cw_fate[tag_cw[ext_tag]] = RUNNING;
        end
      end
      stream_cw = tag_cw[ext_tag];
      if (stream_cw >= 0) begin
        stream_pass = cw_streams[stream_cw];
        if (stream_pass >= cw_passes[stream_cw])
          fail($sformatf("codeword %0d: stream %0d beyond its P = %0d", stream_cw, stream_pass + 1, cw_passes[stream_cw]));
        if (ext_final != (stream_pass == cw_passes[stream_cw] - 1))
          fail($sformatf("codeword %0d stream %0d of P = %0d: ext_final %b", stream_cw, stream_pass + 1,
                         cw_passes[stream_cw], ext_final));
        stream_window.push_back(cw_window[stream_cw]);
        stream_owner.push_back(stream_cw);
        stream_index.push_back(stream_pass);
        match_passes();
      end
    end else if (ext_tag != stream_tag || ext_final != stream_final) begin
      fail($sformatf("ext_tag or ext_final changed inside a stream at beat %0d", stream_beat));
    end

    if (ext_last != (stream_beat == BEATS - 1))
      fail($sformatf("ext_last %b on beat %0d", ext_last, stream_beat));

    id = stream_cw;
    if (id >= 0 && stream_pass < cw_checked[id]) begin
      want = file_beat[seg_base[cw_segment[id]] + BEATS * stream_pass + stream_beat];
      if (ext_llr !== want) begin
        stream_errors++;
        if (stream_errors <= 2)
          fail($sformatf("codeword %0d (segment %0d) pass %0d beat %0d: ext_llr %012h, expected %012h",
                         id, cw_segment[id], stream_pass + 1, stream_beat, ext_llr, want));
      end
    end

    // twins of one codeword give the same beats as the first of them to leave
    if (id >= 0 && cw_twin[id] && stream_pass < TWIN_PASSES) begin
      int position = BEATS * stream_pass + stream_beat;
      if (!twin_seen[position]) begin
        twin_seen[position] = 1'b1;
        twin_beat[position] = ext_llr;
      end else begin
        twin_compared++;
        if (ext_llr !== twin_beat[position]) begin
          stream_errors++;
          if (stream_errors <= 2)
            fail($sformatf("codeword %0d pass %0d beat %0d: ext_llr %012h, its twin gave %012h",
                           id, stream_pass + 1, stream_beat, ext_llr, twin_beat[position]));
        end
      end
    end

    stream_beat++;
    if (stream_beat == BEATS) begin
      stream_open = 1'b0;
      if (stream_errors > 2)
        fail($sformatf("codeword %0d pass %0d: %0d beats differ", id, stream_pass + 1, stream_errors));
      if (id >= 0) begin
        cw_streams[id]++;
        if (stream_final) begin
          tag_cw[stream_tag] = -1;
          cw_fate[id] = DONE;
          codewords_done++;
        end
      end
    end
  endtask

  // pass lengths against the streams that followed them, in order
  function automatic void match_passes();
    while (pass_length.size() > 0 && stream_window.size() > 0) begin
      int     length = pass_length.pop_front();
      longint start  = pass_begin.pop_front();
      int     window = stream_window.pop_front();
      int     id     = stream_owner.pop_front();
      int     index  = stream_index.pop_front();
      passes_checked++;
      if (index < 16)
        cw_start[id][index] = start;
      if (length != 512 + window + LATENCY)
        fail($sformatf("codeword %0d pass %0d: status_pass high %0d cycles, expected %0d (W = %0d)",
                       id, index + 1, length, 512 + window + LATENCY, window));
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(input real length);
    rst_n = 1'b0;
    core_reset_model();
    word_queue.delete();
    planned = RESET_SETTINGS;
    #0.5;
    if (ext_valid || apr_ready)
      fail("ext_valid or apr_ready still high just after rst_n fell");
    #(length - 0.5);
    rst_n = 1'b1;
  endtask

  task automatic sample_reset_pulse(input real length);
    sample_rst_n = 1'b0;
    drop_receiving();
    #(length);
    sample_rst_n = 1'b1;
  endtask

  // offset: sample reset after the core reset when positive, before it when negative
  task automatic both_reset_pulse(input real length, input real offset);
    fork
      begin
        if (offset < 0.0)
          #(-offset);
        core_reset_pulse(length);
      end
      begin
        if (offset > 0.0)
          #(offset);
        sample_reset_pulse(length);
      end
    join
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  function automatic bit work_pending();
    return receiving >= 0 || expected.size() > 0 || tag_cw[0] >= 0 || tag_cw[1] >= 0 ||
           stream_open || !decoder.idle() || word_queue.size() > 0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done();
    while (work_pending())
      @(posedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    real    interval;
    real    mbps;
    longint gap;
    load_case();
    time_limit_us = 800;
    start_run();
    for (int c = 0; c < segment_count; c++)
      push_segment(c);
    wait_done();

    // Passes of two codewords alternate unevenly, so the capacity is half a codeword's loop.
    // Loops that a new codeword's first pass enters wait for arrivals and are left out.
    interval = 0.0;
    gap = 0;
    for (int id = 0; id < instance_count; id++) begin
      if (cw_fate[id] != DONE)
        continue;
      for (int k = 0; k + 1 < cw_passes[id]; k++) begin
        bit     entering = 1'b0;
        longint first    = cw_start[id][k];
        longint next     = cw_start[id][k + 1];
        for (int other = 0; other < instance_count; other++)
          if (cw_fate[other] == DONE && cw_start[other][0] > first && cw_start[other][0] < next)
            entering = 1'b1;
        if (!entering && real'(next - first) / 2.0 > interval)
          interval = real'(next - first) / 2.0;
        for (int other = 0; other < instance_count; other++)
          for (int j = 0; j < cw_passes[other]; j++)
            if (other != id && cw_start[other][j] > first && cw_start[other][j] < next && !entering) begin
              if (cw_start[other][j] - first > gap)
                gap = cw_start[other][j] - first;
              if (next - cw_start[other][j] > gap)
                gap = next - cw_start[other][j];
            end
      end
    end
    if (interval == 0.0)
      fail("no steady-state loop was measured");
    mbps = interval > 0.0 ? 2048.0 * 115.0 / (8.0 * interval) : 0.0;
    if (decoder.delay_min != 300 || decoder.delay_max != 300)
      fail($sformatf("decoder turnaround ranged from %0d to %0d cycles, not exactly 300",
                     decoder.delay_min, decoder.delay_max));
    $display("note: mean pass interval over a codeword's loop %0.1f cycles, longest single gap %0d cycles",
             interval, gap);
    $display("FIGURE pass_cycles %0d", pass_longest);
    $display("FIGURE throughput_mbps %0.2f", mbps);
  endtask

  // ==========================================================================
  // Test: window lengths and rejected windows
  // ==========================================================================

  // a segment run with its own settings but window W, set just before its frame start
  function automatic void push_segment_window(input int c, input int window);
    push_settings(seg_entry[c]);
    for (int i = seg_first[c]; i < seg_first[c] + seg_words[c]; i++) begin
      if (i == seg_frame[c])
        push_control(OPCODE_WINDOW, window);
      push_word(file_word[i], i);
    end
  endfunction

  task automatic test_windows();
    load_case();
    time_limit_us = 700;
    start_run();
    push_control(OPCODE_WINDOW, 15);
    push_control(OPCODE_WINDOW, 97);
    for (int c = 0; c < segment_count; c++)
      push_segment(c);
    wait_done();
    twin_slots(22);
  endtask

  // One codeword is sent three times while the decoder holds ext_ready low. None of them can
  // finish its P = 2 passes, so they hold all three metric slots and must give equal beats.
  // At W = 22 one of the slots has a backward metric word used in the cycle it arrives.
  task automatic twin_slots(input int window);
    int first;
    int segment = -1;
    for (int c = 0; c < segment_count; c++)
      if (segment < 0 && seg_passes[c] == 2)
        segment = c;
    if (segment < 0)
      finish_fail($sformatf("case %s has no codeword of P = 2", case_name));
    for (int k = 0; k < TWIN_PASSES * BEATS; k++)
      twin_seen[k] = 1'b0;
    twin_compared = 0;

    decoder.ready_hold = 1'b1;
    first = instance_count;
    for (int n = 0; n < 3; n++)
      push_segment_window(segment, window);
    wait_words();
    if (instance_count != first + 3)
      fail($sformatf("%0d frame starts taken for three twins", instance_count - first));
    for (int id = first; id < instance_count; id++)
      cw_twin[id] = 1'b1;
    wait_cycles(200);
    decoder.ready_hold = 1'b0;
    wait_done();

    for (int id = first; id < first + 3; id++)
      if (cw_fate[id] != DONE || cw_window[id] != window || cw_passes[id] != 2)
        fail($sformatf("twin codeword %0d: fate %0d, W %0d, P %0d", id, cw_fate[id], cw_window[id], cw_passes[id]));
    if (twin_compared != 2 * 2 * BEATS)
      fail($sformatf("%0d twin beats compared, expected %0d", twin_compared, 2 * 2 * BEATS));
    note($sformatf("three twins at W = %0d, %0d beats compared", window, twin_compared));
  endtask

  // ==========================================================================
  // Test: two codewords of different settings, passes interleaved
  // ==========================================================================

  // hold the decoder until both codewords are received, so their passes alternate
  task automatic interleave_pair(input int first, input int second);
    wait_done();
    decoder.ready_hold = 1'b1;
    push_segment(first);
    push_segment(second);
    wait_words();
    wait_cycles(200);
    decoder.ready_hold = 1'b0;
  endtask

  task automatic test_channels();
    load_case();
    time_limit_us = 600;
    start_run();
    interleave_pair(0, 1);
    interleave_pair(1, 0);
    wait_done();
  endtask

  // ==========================================================================
  // Test: sample FIFO near full, slow core clock, overflow
  // ==========================================================================

  task automatic stop_core_clock(input int edges);
    @(posedge clk);
    #1 clk_run = 1'b0;
    repeat (edges) @(posedge sample_clk);
    #(real'($urandom_range(12000)) / 1000.0);
    clk_run = 1'b1;
  endtask

  task automatic test_fifo();
    int stop;
    int limit;
    int stops;
    load_case();
    time_limit_us = 600;
    start_run();

    // stops of one more word each time, until a word is lost
    flag_check[OVERFLOW] = 1'b0;
    push_segment(0);
    stop = 1;
    limit = 0;
    while (limit == 0 && word_queue.size() > 0) begin
      repeat (40 + $urandom_range(80)) @(posedge sample_clk);
      stop_core_clock(stop);
      wait_cycles(40);
      if (status_overflow) begin
        limit = stop;
        drop_receiving();
        expect_flag(OVERFLOW, 1'b1);
        cut_words();
      end else begin
        stop++;
      end
    end
    if (limit == 0)
      fail("no core clock stop filled the sample FIFO");
    note($sformatf("a core clock stop of %0d sample words overflows the FIFO", limit));
    push_control(OPCODE_CLEAR, 0);
    wait_words();
    wait_cycles(40);
    flag_check[OVERFLOW] = 1'b1;

    // back-to-back reads near full; the limit moves by a word with the clock phase
    push_segment(0);
    stops = 0;
    while (word_queue.size() > 0) begin
      repeat (40 + $urandom_range(80)) @(posedge sample_clk);
      stop_core_clock(limit - 2);
      stops++;
    end
    wait_words();
    note($sformatf("%0d core clock stops of %0d sample words", stops, limit - 2));

    // core clock just faster than the sample clock
    clk_half = 12.4 / 2.0;
    push_segment(1);
    wait_words();
    clk_half = clk_period / 2.0;

    // overflow in the middle of a codeword
    push_segment(2);
    wait_samples(2000);
    drop_receiving();
    stop_core_clock(24);
    expect_flag(OVERFLOW, 1'b1);
    wait_words();
    push_segment(2);
    wait_words();
    push_control(OPCODE_CLEAR, 0);
    wait_done();
  endtask

  // ==========================================================================
  // Test: sample reset across metric-word writes, two codewords in flight
  // ==========================================================================

  task automatic cut_words();
    word_queue.delete();
    planned = settings;
  endtask

  task automatic test_sample_reset();
    real step;
    load_case();
    time_limit_us = 700;
    start_run();
    push_segment(0);
    push_segment(1);
    while (tag_cw[0] < 0 || tag_cw[1] < 0)
      @(posedge clk);

    // third sample pair of a step triple, swept in steps of 0.9 core cycles
    step = 0.9 * clk_period;
    for (int trial = 0; trial < 24; trial++) begin
      int first = 6 * (1 + trial % 4) + 4;
      push_segment_part(2, first + 40);
      wait_samples(first);
      #(1.5 + step * real'(trial));
      cut_words();
      sample_reset_pulse(16.0 * sample_period);
      repeat (3) @(posedge sample_clk);
    end
    if (tag_cw[0] < 0 || tag_cw[1] < 0)
      fail("a codeword finished before the last cut, so two were not in flight throughout");
    push_segment(2);
    wait_done();
  endtask

  // ==========================================================================
  // Test: core reset inside each exchange stream
  // ==========================================================================

  // release rst_n just after a sample edge that carries a rejected word and a stale beat
  task automatic core_reset_first_access();
    rst_n = 1'b0;
    core_reset_model();
    word_queue.delete();
    planned = RESET_SETTINGS;
    #0.5;
    if (ext_valid || apr_ready)
      fail("ext_valid or apr_ready still high just after rst_n fell");
    decoder.stale_cycles = 40;
    #(16.0 * sample_period);
    @(negedge sample_clk);
    push_control(9, 16'h1234);
    planned = RESET_SETTINGS;
    @(posedge sample_clk);
    #2;
    rst_n = 1'b1;
    @(posedge sample_clk);
    #1;
    wait_cycles(60);
    if (decoder.stale_taken > 0)
      fail("a-priori beat taken in the first cycles after rst_n was released");
    if (status_cfg_err)
      fail("sample word at the first sample_clk edge after rst_n release was taken");
  endtask

  task automatic test_core_reset();
    load_case();
    time_limit_us = 600;
    start_run();

    // extrinsic stream cut at beat 100
    push_segment(0);
    push_segment(1);
    while (!(stream_open && stream_beat == 100))
      @(posedge clk);
    #(real'($urandom_range(8000)) / 1000.0);
    core_reset_first_access();

    // a-priori stream cut at beat 100
    push_segment(2);
    push_segment(3);
    while (!(decoder.sending_tag() >= 0 && decoder.send_beat == 100))
      @(posedge clk);
    #(real'($urandom_range(8000)) / 1000.0);
    core_reset_first_access();

    push_segment(3);
    wait_done();
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================

  task automatic random_inside(input int c);
    int count = 1 + $urandom_range(3);
    int at    = $urandom_range(4000);
    push_segment_part(c, at);
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(5))
        0: push_control(6 + $urandom_range(9), $urandom_range(16'hffff));
        1: push_control(OPCODE_PASSES, $urandom_range(1) ? 0 : 16 + $urandom_range(100));
        2: push_control(OPCODE_WINDOW, $urandom_range(1) ? $urandom_range(15) : 97 + $urandom_range(30));
        3: push_control(OPCODE_PASSES, 1 + $urandom_range(14));
        4: push_control(OPCODE_COEFFICIENT, $urandom_range(11'h7ff));
        default: push_control(OPCODE_CLEAR, $urandom_range(16'hffff));
      endcase
    end
    for (int i = seg_first[c]; i < seg_first[c] + seg_words[c]; i++)
      if (word_ordinal[i] >= at)
        push_word(file_word[i], i);
  endtask

  task automatic test_random();
    load_case();
    time_limit_us = 800;
    start_run();
    decoder.ready_percent  = 70 + $urandom_range(30);
    decoder.turnaround_min = $urandom_range(300);
    decoder.turnaround_max = 300;
    decoder.gap_percent    = $urandom_range(20);
    decoder.gap_max        = 1 + $urandom_range(7);
    gap_percent            = $urandom_range(4);
    for (int n = 0; n < 5; n++) begin
      int c = $urandom_range(data_segments() - 1);
      case ($urandom_range(5))
        0: begin
          push_segment_part(c, 200 + $urandom_range(2000));
          push_segment(c);
        end
        1: begin
          push_segment_part(c, 100 + $urandom_range(500));
          wait_words();
          cut_words();
          sample_reset_pulse(16.0 * sample_period + real'($urandom_range(100)));
          repeat (3) @(posedge sample_clk);
          push_segment(c);
        end
        2: random_inside(c);
        default: push_segment(c);
      endcase
      wait_words();
      repeat ($urandom_range(3000)) @(posedge sample_clk);
    end
    wait_done();
  endtask

  // ==========================================================================
  // Test: resets alone, together, at minimum length, swept over transfers
  // ==========================================================================

  task automatic test_resets();
    real length;
    real step;
    load_case();
    time_limit_us = 700;
    length = 16.0 * sample_period;
    start_run();

    // random state, then both resets at minimum length
    for (int f = 0; f < 4; f++)
      flag_check[f] = 1'b0;
    decoder.noise = 1'b1;
    for (int n = 0; n < 400; n++)
      push_word({$urandom_range(9) == 0, 20'($urandom)}, NOISE_WORD);
    wait_words();
    decoder.noise = 1'b0;
    both_reset_pulse(length, real'($urandom_range(60)));
    wait_cycles(8);
    for (int f = 0; f < 4; f++) begin
      flag_check[f] = 1'b1;
      expect_flag(f, 1'b0);
    end

    // sample reset alone, swept over a word's crossing, one codeword in flight
    push_segment(0);
    wait_words();
    wait_cycles(100);
    step = 0.21 * sample_period;
    for (int trial = 0; trial < 16; trial++) begin
      push_segment_part(1, 30);
      wait_samples(10);
      #(1.2 + step * real'(trial));
      cut_words();
      sample_reset_pulse(length);
      repeat (3) @(posedge sample_clk);
    end

    // the word at the third sample_clk edge after release must be taken
    @(posedge sample_clk);
    #2;
    sample_reset_pulse(length);
    @(posedge sample_clk);
    #2;

    // core reset alone in mid-traffic
    push_segment(1);
    push_segment_part(2, 300);
    wait_samples(300);
    #(real'($urandom_range(8000)) / 1000.0);
    core_reset_pulse(length);
    repeat (4) @(posedge sample_clk);

    // core reset alone, swept over a word's crossing
    for (int trial = 0; trial < 16; trial++) begin
      push_segment_part(2, 30);
      wait_samples(10);
      #(1.2 + step * real'(trial));
      core_reset_pulse(length);
      repeat (4) @(posedge sample_clk);
    end

    // both in mid-traffic, sample reset released first
    push_segment(2);
    push_segment_part(3, 300);
    wait_samples(300);
    both_reset_pulse(length, -real'(1 + $urandom_range(60)));
    repeat (4) @(posedge sample_clk);

    push_segment(3);
    wait_done();
  endtask

  // ==========================================================================
  // Test: decoder backpressure, late and faulty a-priori beats
  // ==========================================================================

  task automatic clear_and_settle();
    settle_flags();
    push_control(OPCODE_CLEAR, 0);
    wait_words();
    settle_flags();
  endtask

  task automatic test_backpressure();
    load_case();
    time_limit_us = 600;
    start_run();
    decoder.ready_percent  = 75;
    decoder.pause_period   = 97;
    decoder.pause_length   = 20;
    decoder.turnaround_min = 240;
    decoder.turnaround_max = 300;
    decoder.gap_percent    = 20;
    decoder.gap_max        = 6;
    for (int c = 0; c < segment_count; c++)
      push_segment(c);

    // wrong tag inside an open stream
    while (!(decoder.sending_tag() >= 0 && decoder.send_beat >= 20))
      @(posedge clk);
    decoder.inject_tag     = (decoder.sending_tag() == 0);
    decoder.inject_last    = 1'b0;
    decoder.inject_after   = decoder.send_beat + 3;
    decoder.inject_done    = 1'b0;
    decoder.inject_request = 1'b1;
    while (!decoder.inject_done)
      @(posedge clk);
    expect_flag(TAG_ERR, 1'b1);
    clear_and_settle();

    // tag of no awaiting slot during a turnaround
    while (decoder.lone_waiting_tag() < 0)
      @(posedge clk);
    decoder.inject_tag     = (decoder.lone_waiting_tag() == 0);
    decoder.inject_last    = 1'b1;
    decoder.inject_after   = -1;
    decoder.inject_done    = 1'b0;
    decoder.inject_request = 1'b1;
    while (!decoder.inject_done)
      @(posedge clk);
    expect_flag(TAG_ERR, 1'b1);
    clear_and_settle();

    // apr_last early, then missing
    decoder.last_error_done = 1'b0;
    decoder.last_error_beat = 100;
    while (!decoder.last_error_done)
      @(posedge clk);
    expect_flag(TAG_ERR, 1'b1);
    clear_and_settle();
    decoder.last_error_done = 1'b0;
    decoder.last_error_beat = 255;
    while (!decoder.last_error_done)
      @(posedge clk);
    expect_flag(TAG_ERR, 1'b1);
    wait_done();
  endtask

  // ==========================================================================
  // Test: dropped codewords and clear-status
  // ==========================================================================

  task automatic test_drop();
    load_case();
    time_limit_us = 700;
    start_run();

    // three metric slots held while the decoder stalls, so a fourth frame is dropped
    decoder.ready_hold = 1'b1;
    push_segment(0);
    push_segment(1);
    push_segment(2);
    wait_words();
    busy_drops = 1;
    push_segment_part(3, 50);
    wait_words();
    settle_flags();
    decoder.ready_hold = 1'b0;

    // a metric slot is free once a final stream has begun
    while (codewords_done == 0 && !(stream_open && stream_final))
      @(posedge clk);
    push_control(OPCODE_CLEAR, 16'hffff);
    wait_words();
    settle_flags();

    // frame start inside a codeword
    push_segment_part(3, 1000);
    push_segment(3);
    wait_words();
    settle_flags();
    collide_clear();
    wait_done();
  endtask

  // clear-status against a tag error in the same cycle: the flag stays set
  task automatic collide_clear();
    int     delay;
    int     clear_delay;
    int     hits;
    longint taken;
    longint fall;
    longint clear_at;

    // pause an open a-priori stream
    while (!(decoder.sending_tag() >= 0 && decoder.send_beat >= 8))
      @(posedge clk);
    decoder.apr_hold = 1'b1;
    flag_check[TAG_ERR] = 1'b0;
    flag_check[CFG_ERR] = 1'b0;
    wait_cycles(20);

    // latency of a tag error, from the beat's transfer to the flag
    inject_at(cycle + 2, taken);
    wait_cycles(20);
    delay = int'(flag_change[TAG_ERR] - taken);
    if (!status_tag_err || delay <= 0)
      fail("wrong-tag beat inside an open stream did not set status_tag_err");

    // latency of a clear word, from its sample edge to status_cfg_err falling
    push_control(9, 0);
    wait_words();
    wait_cycles(20);
    send_clear(clear_at);
    wait_cycles(30);
    clear_delay = int'(flag_change[CFG_ERR] - clear_at);
    if (status_cfg_err || status_tag_err)
      fail("clear-status word did not clear the flags");

    hits = 0;
    for (int trial = 0; trial < 25; trial++) begin
      push_control(9, 0);
      wait_words();
      wait_cycles(20);
      if (!status_cfg_err || status_tag_err)
        fail("collision trial did not start with status_cfg_err set and status_tag_err clear");
      send_clear(clear_at);
      inject_at(clear_at + clear_delay - delay + trial % 5 - 2, taken);
      wait_cycles(30);
      fall = flag_change[CFG_ERR];
      if (status_cfg_err || fall <= clear_at)
        fail("clear-status word did not clear status_cfg_err");
      if (taken + delay == fall)
        hits++;
      if (status_tag_err != (taken + delay >= fall))
        fail($sformatf("tag error taken at cycle %0d (flag due at %0d), clear seen at %0d: status_tag_err %b",
                       taken, taken + delay, fall, status_tag_err));
      push_control(OPCODE_CLEAR, 0);
      wait_words();
      wait_cycles(20);
    end
    note($sformatf("clear against tag error: latencies %0d and %0d cycles, %0d trials in the same cycle",
                   clear_delay, delay, hits));
    if (hits == 0)
      fail("no collision trial met the clear in the same cycle");
    decoder.apr_hold = 1'b0;
    expect_flag(TAG_ERR, 1'b0);
    expect_flag(CFG_ERR, 1'b0);
    flag_check[TAG_ERR] = 1'b1;
    flag_check[CFG_ERR] = 1'b1;
  endtask

  // a wrong-tag beat shown from cycle target on; taken is the cycle of its transfer
  task automatic inject_at(input longint target, output longint taken);
    while (cycle + 1 < target)
      @(posedge clk);
    decoder.inject_tag     = (decoder.sending_tag() == 0);
    decoder.inject_last    = 1'b0;
    decoder.inject_after   = decoder.send_beat;
    decoder.inject_done    = 1'b0;
    decoder.inject_request = 1'b1;
    while (!decoder.inject_done)
      @(posedge clk);
    taken = decoder.inject_cycle;
  endtask

  task automatic send_clear(output longint taken);
    clear_seen = 1'b0;
    push_control(OPCODE_CLEAR, 0);
    while (!clear_seen)
      @(posedge sample_clk);
    taken = clear_cycle;
  endtask

  // ==========================================================================
  // Test: control words, range boundaries and changes inside codewords
  // ==========================================================================

  task automatic probe_word(input int opcode, input int value);
    push_control(OPCODE_CLEAR, 0);
    push_control(opcode, value);
    wait_words();
    settle_flags();
  endtask

  task automatic test_config();
    load_case();
    time_limit_us = 800;
    start_run();

    // every range boundary, each word after a clear
    probe_word(OPCODE_PASSES, 0);
    probe_word(OPCODE_PASSES, 1);
    probe_word(OPCODE_PASSES, 15);
    probe_word(OPCODE_PASSES, 16);
    probe_word(OPCODE_PASSES, 16'h0018);
    probe_word(OPCODE_PASSES, 16'h8001);
    probe_word(OPCODE_WINDOW, 15);
    probe_word(OPCODE_WINDOW, 16);
    probe_word(OPCODE_WINDOW, 96);
    probe_word(OPCODE_WINDOW, 97);
    probe_word(OPCODE_WINDOW, 0);
    probe_word(OPCODE_WINDOW, 16'h00c0);
    probe_word(OPCODE_WINDOW, 16'h0140);
    probe_word(OPCODE_COEFFICIENT, 16'h0810);
    probe_word(OPCODE_COEFFICIENT, 16'h8000);
    probe_word(OPCODE_COEFFICIENT, 16'h07ff);
    probe_word(OPCODE_SEED, 16'h1fff);
    probe_word(OPCODE_SEED, 16'h2000);
    probe_word(OPCODE_SEED, 16'he000);
    for (int opcode = 6; opcode < 16; opcode++)
      probe_word(opcode, opcode == 6 ? 0 : opcode == 7 ? 16'hffff : $urandom_range(16'hffff));
    push_control(9, 0);
    push_control(OPCODE_CLEAR, 16'hffff);
    wait_words();
    settle_flags();

    // the case, with rejected words inside the third codeword
    for (int c = 0; c < segment_count; c++) begin
      if (c == 2) begin
        int at = 3000;
        push_segment_part(c, at);
        for (int opcode = 6; opcode < 16; opcode++)
          push_control(opcode, $urandom_range(16'hffff));
        push_control(OPCODE_PASSES, 0);
        push_control(OPCODE_WINDOW, 97);
        push_control(OPCODE_SEED, 16'h2000);
        push_control(OPCODE_COEFFICIENT, 16'hf800);
        for (int i = seg_first[c]; i < seg_first[c] + seg_words[c]; i++)
          if (word_ordinal[i] >= at)
            push_word(file_word[i], i);
      end else begin
        push_segment(c);
      end
    end

    // a frame start with a nonzero value
    for (int c = 0; c < segment_count; c++)
      if (seg_passes[c] == 1 && seg_window[c] != seg_window[0]) begin
        push_settings(seg_entry[c]);
        for (int i = seg_first[c]; i < seg_first[c] + seg_words[c]; i++)
          push_word(i == seg_frame[c] ? control_word(OPCODE_FRAME, 16'hffff) : file_word[i], i);
        break;
      end
    wait_done();
  endtask

  // ==========================================================================
  // Test: received codewords take in-flight slots in order of arrival
  // ==========================================================================

  // a segment run with its own settings but passes P, set just before its frame start
  function automatic void push_segment_passes(input int c, input int passes);
    push_settings(seg_entry[c]);
    for (int i = seg_first[c]; i < seg_first[c] + seg_words[c]; i++) begin
      if (i == seg_frame[c])
        push_control(OPCODE_PASSES, passes);
      push_word(file_word[i], i);
    end
  endfunction

  // single-pass codewords free their metric slots at once, but keep their tags while the decoder stalls
  task automatic test_order();
    int data [$];
    load_case();
    time_limit_us = 2500;
    start_run();
    for (int c = 0; c < segment_count; c++)
      if (seg_passes[c] > 0)
        data.push_back(c);
    if (data.size() < 3)
      finish_fail($sformatf("case %s has fewer than three codewords", case_name));

    // the three that wait for a tag are different codewords
    decoder.ready_hold = 1'b1;
    for (int n = 0; n < 5; n++)
      push_segment_passes(data[(n + 1) % data.size()], 1);
    wait_words();
    busy_drops = 1;
    push_segment_part(data[1], 50);
    wait_words();
    settle_flags();
    if (tag_cw[0] >= 0 || tag_cw[1] >= 0 || streams_seen > 0)
      fail("a stream left while the decoder held ext_ready low");
    decoder.ready_hold = 1'b0;
    wait_done();

    // ties between a codeword run for 15 passes and single-pass newcomers, twice
    begin
      int hits = 0;
      int after_newcomer = 0;
      for (int session = 0; session < 2; session++) begin
        int steady = data[(session + 1) % data.size()];
        int others [$];
        foreach (data[i])
          if (seg_window[data[i]] != seg_window[steady])
            others.push_back(data[i]);
        if (others.size() == 0)
          finish_fail($sformatf("case %s has no two codewords of different windows", case_name));
        tie_trials(steady, others, hits, after_newcomer);
        wait_done();
      end
      if (hits == 0)
        fail("no trial made both slots ready in the same cycle just after the steady codeword ran");
      if (after_newcomer == 0)
        fail("no trial followed a pass in the newcomer's slot");
    end
  endtask

  // With both slots ready in one cycle, the slot that did not run last goes first. The steady
  // codeword, held at its last a-priori beat, has a fixed start latency, so a newcomer whose pass
  // starts in exactly that cycle was ready in the same cycle and won the tie.
  task automatic tie_trials(input int steady, input int newcomers [$], inout int hits, inout int after_newcomer);
    localparam int LATE    = 0;
    localparam int EARLY   = 1;
    localparam int ATTEMPT = 2;
    int     delay;
    int     aim;
    int     index;
    int     newcomer;
    int     kind;
    bit     steady_last;
    bit     retry;
    longint start;
    longint due;

    // start latency of the steady codeword from its last a-priori beat
    decoder.hold_beat  = 255;
    decoder.hold_until = 0;
    push_segment_passes(steady, 15);
    while (!(decoder.sending_tag() >= 0 && decoder.send_beat > 128))
      @(posedge clk);
    index = rise_cycle.size();
    while (rise_cycle.size() == index)
      @(posedge clk);
    delay = int'(rise_cycle[index] - decoder.held_taken);

    aim = -1;
    retry = 1'b0;
    for (int trial = 0; trial < 13; trial++) begin
      newcomer = newcomers[trial % newcomers.size()];
      while (expected.size() > 0 || stream_open || (tag_cw[0] >= 0 && tag_cw[1] >= 0))
        @(posedge clk);

      // newcomer short of its last sample, steady codeword short of its last a-priori beat
      decoder.hold_until = 64'h7fff_ffff_ffff_ffff;
      push_segment_passes(newcomer, 1);
      void'(word_queue.pop_back());
      wait_words();
      while (!(decoder.sending_tag() >= 0 && decoder.send_beat == 255))
        @(posedge clk);
      wait_cycles(8);
      if (status_pass)
        fail("a pass ran while both slots waited");
      steady_last = rise_window[rise_window.size() - 1] == seg_window[steady];

      // late calibrates the aim, early makes the newcomer's slot run last, and an attempt aims at the tie
      if (aim < 0 || retry)
        kind = LATE;
      else if (trial == 7)
        kind = EARLY;
      else
        kind = ATTEMPT;
      retry = kind == ATTEMPT && !steady_last;

      // the last sample, then the held beat, counted from the sample's arrival
      index = rise_cycle.size();
      if (kind == EARLY) begin
        decoder.hold_until = 0;
      end else begin
        release_offset = kind == LATE ? 400 : aim - delay - 1;
        if (release_offset < 0)
          release_offset = 0;
        release_armed = 1'b1;
      end
      push_word(file_word[seg_first[newcomer] + seg_words[newcomer] - 1], seg_first[newcomer] + seg_words[newcomer] - 1);
      while (rise_cycle.size() < index + 2)
        @(posedge clk);
      decoder.hold_until = 64'h7fff_ffff_ffff_ffff;
      while (rise_window.size() < index + 2)
        @(posedge clk);
      start = rise_cycle[index];
      due = decoder.held_taken + delay;

      // the steady codeword starts exactly when due, the newcomer no later; the aim follows the crossing's jitter
      if (rise_window[index] == seg_window[steady]) begin
        if (start != due)
          fail($sformatf("steady codeword started at cycle %0d, expected %0d", start, due));
        if (kind == ATTEMPT)
          aim++;
      end else if (start > due) begin
        fail($sformatf("newcomer started at cycle %0d although the steady codeword was ready for %0d", start, due));
      end else if (kind == LATE) begin
        if (aim < 0)
          aim = int'(start - complete_cycle);
      end else if (start < due) begin
        aim--;
      end else if (steady_last) begin
        hits++;
      end else begin
        fail($sformatf("both slots ready for cycle %0d, and the slot that ran last went first", due));
      end
      if (kind == ATTEMPT && !steady_last)
        after_newcomer++;
    end
    decoder.hold_beat = -1;
    note($sformatf("pass order with segment %0d steady: start latencies %0d and %0d, %0d ties won after it ran, %0d attempts after the newcomer's slot ran",
                   steady, delay, aim, hits, after_newcomer));
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  task automatic run_test();
    string default_case;
    case (test_name)
      "workload":     default_case = "workload";
      "windows":      default_case = "windows";
      "channels":     default_case = "channels";
      "fifo":         default_case = "short";
      "sample_reset": default_case = "workload";
      "core_reset":   default_case = "short";
      "random":       default_case = "short";
      "resets":       default_case = "short";
      "backpressure": default_case = "channels";
      "drop":         default_case = "short";
      "config":       default_case = "config";
      "order":        default_case = "config";
      default:        finish_fail($sformatf("unknown test %s", test_name));
    endcase
    if (!$value$plusargs("case=%s", case_name))
      case_name = default_case;
    $display("test %s, case %s, seed %0d, clk %0.3f ns, sample_clk %0.3f ns",
             test_name, case_name, seed, clk_period, sample_period);
    case (test_name)
      "workload":     test_workload();
      "windows":      test_windows();
      "channels":     test_channels();
      "fifo":         test_fifo();
      "sample_reset": test_sample_reset();
      "core_reset":   test_core_reset();
      "random":       test_random();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "drop":         test_drop();
      "order":        test_order();
      default:        test_config();
    endcase
    end_run();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic start_run();
    real core_low;
    real sample_low;
    rst_n = 1'b0;
    sample_rst_n = 1'b0;
    core_low   = 16.0 * sample_period + real'($urandom_range(8000)) / 100.0;
    sample_low = 16.0 * sample_period + real'($urandom_range(8000)) / 100.0;
    fork
      begin
        #(core_low);
        rst_n = 1'b1;
      end
      begin
        #(sample_low);
        sample_rst_n = 1'b1;
      end
    join
    wait_cycles(8);
    for (int f = 0; f < 4; f++) begin
      flag_check[f] = 1'b1;
      expect_flag(f, 1'b0);
    end
  endtask

  task automatic end_run();
    wait_done();
    wait_cycles(400);
    if (stream_open || expected.size() > 0)
      fail("codewords still pending at the end");
    settle_flags();
    for (int i = 0; i < instance_count; i++)
      if (cw_fate[i] == QUEUED || cw_fate[i] == RUNNING || cw_fate[i] == RECEIVING)
        fail($sformatf("codeword %0d was never completed", i));
    if (pass_length.size() != 0 || stream_window.size() != 0)
      fail($sformatf("%0d passes and %0d streams left unmatched", pass_length.size(), stream_window.size()));
    if (decoder.errors > 0)
      fail($sformatf("decoder model saw %0d protocol errors", decoder.errors));
    $display("summary: %0d codewords sent, %0d decoded, %0d streams, %0d passes timed, longest pass %0d cycles",
             instance_count, codewords_done, streams_seen, passes_checked, pass_longest);
    $display("summary: words taken %0d, lost in reset %0d, unsure after reset %0d, simulated %0.1f us",
             words_taken, words_lost, words_unsure, $realtime / 1000.0);
    if (errors > 0) begin
      finish_fail($sformatf("%0d errors", errors));
    end else if (!finishing) begin
      finishing = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    rst_n        = 1'b0;
    sample_rst_n = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    sample_valid = 1'b0;
    sample_ctrl  = 1'b0;
    sample_i     = '0;
    sample_q     = '0;
    errors       = 0;
    finishing    = 1'b0;
    settings     = RESET_SETTINGS;
    planned      = RESET_SETTINGS;
    receiving    = -1;
    instance_count = 0;
    busy_drops   = 0;
    words_taken  = 0;
    words_lost   = 0;
    words_unsure = 0;
    sample_edges_after_core = 0;
    sample_edges_after_sample = 0;
    gap_percent  = 0;
    tag_cw[0]    = -1;
    tag_cw[1]    = -1;
    stream_open  = 1'b0;
    streams_seen = 0;
    codewords_done = 0;
    hold_seen    = 1'b0;
    pass_running = 1'b0;
    pass_longest = 0;
    passes_checked = 0;
    activity     = 0;
    core_reset_edges = 0;
    release_armed = 1'b0;
    stall_limit  = 40000;
    time_limit_us = 1500;
    for (int f = 0; f < 4; f++) begin
      flag_expect[f] = 1'b0;
      flag_deadline[f] = 0;
      flag_check[f] = 1'b0;
      flag_reported[f] = 1'b0;
      flag_previous[f] = 1'b0;
      flag_change[f] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    run_test();
  end

  initial begin
    forever begin
      #1000;
      if ($realtime > real'(time_limit_us) * 1000.0)
        finish_fail($sformatf("watchdog: run still going after %0d us", time_limit_us));
    end
  end

endmodule
