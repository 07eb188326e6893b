// ============================================================================
// gate_rules.sv : idle rules for every clock-gate cell
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Gate table
// ----------------------------------------------------------------------------

package clock_gate_check;

  localparam int RULES      = 8;
  localparam int GATE_LIMIT = 64;

  localparam int RULE_PASS      = 0;
  localparam int RULE_COMMAND   = 1;
  localparam int RULE_BOUNDARY  = 2;
  localparam int RULE_SETTINGS  = 3;
  localparam int RULE_METRIC    = 4;
  localparam int RULE_APRIORI   = 5;
  localparam int RULE_WRITE     = 6;
  localparam int RULE_EXTRINSIC = 7;

  localparam int EXPECTED [RULES] = '{16, 1, 12, 1, 1, 8, 1, 4};

  string name    [GATE_LIMIT];
  int    rule_of [GATE_LIMIT];
  int    gates   = 0;
  int    unruled = 0;
  int    found   [RULES] = '{default: 0};
  bit    ticked  [RULES] = '{default: 0};
  int    last    [RULES] = '{default: 0};

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // rule of a gate, from its instance path
  function automatic int rule_for(input string path);
    if (contains(path, "u_engine") &&
        (contains(path, "u_forward_gate") || contains(path, "u_training_gate") ||
         contains(path, "u_backward_gate") || contains(path, "u_extrinsic_gate")))
      return RULE_PASS;
    if (contains(path, "u_command_gate"))
      return RULE_COMMAND;
    if (contains(path, "g_boundary"))
      return RULE_BOUNDARY;
    if (contains(path, "u_cfg_gate"))
      return RULE_SETTINGS;
    if (contains(path, "u_metric_unit"))
      return RULE_METRIC;
    if (contains(path, "g_apr_buffer"))
      return RULE_APRIORI;
    if (contains(path, "u_port_data_gate"))
      return RULE_WRITE;
    if (contains(path, "g_ext_buffer"))
      return RULE_EXTRINSIC;
    return -1;
  endfunction

  function automatic string rule_text(input int rule);
    case (rule)
      RULE_PASS:      return "no pass running";
      RULE_COMMAND:   return "no pass starting";
      RULE_BOUNDARY:  return "no pass running and no codeword taking a slot";
      RULE_SETTINGS:  return "no control word in the sample path";
      RULE_METRIC:    return "no data sample in the sample path";
      RULE_APRIORI:   return "no a-priori beat taken";
      RULE_WRITE:     return "no a-priori block to write";
      default:        return "no extrinsic stream owed";
    endcase
  endfunction

  function automatic int enter(input string path);
    int rule = rule_for(path);
    if (rule < 0 || gates >= GATE_LIMIT) begin
      $display("error: clock gate %s has no idle rule", path);
      unruled++;
      return -1;
    end
    name[gates] = path;
    rule_of[gates] = rule;
    found[rule]++;
    gates++;
    return gates - 1;
  endfunction

  function automatic void tick(input int index);
    if (index < 0 || index >= gates)
      return;
    ticked[rule_of[index]] = 1'b1;
    last[rule_of[index]] = index;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Watch on one gate cell
// ----------------------------------------------------------------------------

module clock_gate_watch (
  input logic GCLK
);

  int index = -1;

  initial
    index = clock_gate_check::enter($sformatf("%m"));

  always @(posedge GCLK)
    clock_gate_check::tick(index);

endmodule

// ----------------------------------------------------------------------------
// Rules, judged at the detector's ports
// ----------------------------------------------------------------------------

module clock_gate_rules
  import clock_gate_check::*;
(
  input logic clk,
  input logic rst_n,
  input logic sample_clk,
  input logic sample_valid,
  input logic sample_ctrl,
  input logic status_pass,
  input logic apr_valid,
  input logic apr_ready,
  input logic ext_valid,
  input logic ext_ready,
  input logic ext_last,
  input logic ext_final
);

  localparam int RESET_EDGES  = 2;
  localparam int INPUT_CYCLES = 32;
  localparam int TAKE_CYCLES  = 8;
  localparam int BEAT_EDGES   = 1;
  localparam int WRITE_CYCLES = 16;
  localparam int AGE_LIMIT    = 1000;
  localparam int REPORT_LIMIT = 10;

  int     ticks         [RULES] = '{default: 0};
  int     violations    [RULES] = '{default: 0};
  longint cycles_judged = 0;
  bit     reset_fell    = 1'b0;
  int     reset_age     = 0;
  bit     pass_before   = 1'b0;
  int     control_age   = AGE_LIMIT;
  int     data_age      = AGE_LIMIT;
  int     beat_age      = AGE_LIMIT;
  int     final_age     = AGE_LIMIT;
  int     streams_owed  = 0;
  bit     last_taken    = 1'b0;
  bit     final_taken   = 1'b0;
  bit     control_seen  = 1'b0;
  bit     data_seen     = 1'b0;

  function automatic int older(input int age);
    return (age < AGE_LIMIT) ? age + 1 : age;
  endfunction

  function automatic bit may_tick(input int rule);
    case (rule)
      RULE_PASS:      return pass_before;
      RULE_COMMAND:   return !pass_before && status_pass;
      RULE_BOUNDARY:  return pass_before || data_age <= INPUT_CYCLES || final_age <= TAKE_CYCLES;
      RULE_SETTINGS:  return control_age <= INPUT_CYCLES;
      RULE_METRIC:    return data_age <= INPUT_CYCLES;
      RULE_APRIORI:   return beat_age <= BEAT_EDGES;
      RULE_WRITE:     return beat_age <= WRITE_CYCLES;
      default:        return streams_owed > 0;
    endcase
  endfunction

  // sample words
  always @(posedge sample_clk)
    if (sample_valid) begin
      control_seen |= sample_ctrl;
      data_seen    |= !sample_ctrl;
    end

  always @(negedge rst_n)
    reset_fell = 1'b1;

  // A tick is judged at the next falling edge of clk, against the port state
  // seen at the falling edge before it. Gates run in reset and for two edges
  // after it, so that their registers load the reset values.
  always @(negedge clk) begin
    bit in_reset;
    in_reset = reset_fell || !rst_n || reset_age <= RESET_EDGES;
    if (!in_reset)
      cycles_judged++;

    // ticks since the last falling edge
    for (int rule = 0; rule < RULES; rule++) begin
      if (ticked[rule]) begin
        ticks[rule]++;
        if (!in_reset && !may_tick(rule)) begin
          violations[rule]++;
          if (violations[rule] <= REPORT_LIMIT)
            $display("error: clock gate %s ticked with %s (%0.1f ns)", name[last[rule]], rule_text(rule), $realtime);
        end
      end
      ticked[rule] = 1'b0;
    end

    // port state for the next ticks
    if (!rst_n || reset_fell) begin
      reset_age = 0;
      streams_owed = 0;
    end else begin
      reset_age = older(reset_age);
      if (pass_before && !status_pass)
        streams_owed++;
      if (last_taken)
        streams_owed--;
    end
    reset_fell   = 1'b0;
    pass_before  = status_pass;
    control_age  = control_seen ? 0 : older(control_age);
    data_age     = data_seen ? 0 : older(data_age);
    beat_age     = (apr_valid && apr_ready) ? 0 : older(beat_age);
    final_age    = final_taken ? 0 : older(final_age);
    last_taken   = ext_valid && ext_ready && ext_last;
    final_taken  = last_taken && ext_final;
    control_seen = 1'b0;
    data_seen    = 1'b0;
  end

  // verdict
  final begin
    int    broken = 0;
    string counts = "";
    if (gates == 0) begin
      $display("GATES FAIL no clock-gate cell found");
      broken++;
    end
    if (unruled > 0) begin
      $display("GATES FAIL %0d clock gates without a rule", unruled);
      broken++;
    end
    for (int rule = 0; rule < RULES; rule++)
      if (found[rule] != EXPECTED[rule]) begin
        $display("GATES FAIL %0d gates under '%s', expected %0d", found[rule], rule_text(rule), EXPECTED[rule]);
        broken++;
      end
    if (cycles_judged == 0) begin
      $display("GATES FAIL no cycle out of reset was judged");
      broken++;
    end
    for (int rule = 0; rule < RULES; rule++)
      if (ticks[rule] == 0 && found[rule] > 0) begin
        $display("GATES FAIL no gate under '%s' ticked", rule_text(rule));
        broken++;
      end
    for (int rule = 0; rule < RULES; rule++) begin
      counts = $sformatf("%s %0d", counts, ticks[rule]);
      if (violations[rule] > 0) begin
        $display("GATES BROKEN %0d ticks with %s", violations[rule], rule_text(rule));
        broken++;
      end
    end
    $display("GATES %0d gates, %0d cycles judged, ticks by rule:%s", gates, cycles_judged, counts);
    if (broken == 0)
      $display("GATES PASS");
  end

endmodule

bind sg13g2_slgcp_1 clock_gate_watch u_gate_watch (.GCLK(GCLK));

bind dill_det clock_gate_rules u_gate_rules (
  .clk          (clk),
  .rst_n        (rst_n),
  .sample_clk   (sample_clk),
  .sample_valid (sample_valid),
  .sample_ctrl  (sample_ctrl),
  .status_pass  (status_pass),
  .apr_valid    (apr_valid),
  .apr_ready    (apr_ready),
  .ext_valid    (ext_valid),
  .ext_ready    (ext_ready),
  .ext_last     (ext_last),
  .ext_final    (ext_final)
);
