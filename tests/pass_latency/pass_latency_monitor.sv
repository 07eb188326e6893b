// ============================================================================
// pass_latency_monitor.sv : port latencies of a pass start, bound into dill_det
// ============================================================================
// For each rising edge of status_pass, prints the clk edges from the last
// edge that transferred a beat with apr_last high, from the last edge that
// transferred the last beat of a final extrinsic stream, and from the last
// fall of status_pass, and the cycles in which an extrinsic stream read the
// LLR memories (ext_read) between the a-priori beat and the pass start.
// Edges are counted as the interface counts them: the edge of the transfer
// is edge 0.

module pass_latency_monitor (
  input logic clk,
  input logic rst_n,
  input logic apr_valid,
  input logic apr_ready,
  input logic apr_last,
  input logic apr_tag,
  input logic ext_valid,
  input logic ext_ready,
  input logic ext_last,
  input logic ext_final,
  input logic status_pass,
  input logic ext_read,
  input logic first_pass
);

  longint edge_count = 0;
  longint apr_edge   = -1;
  longint free_edge  = -1;
  longint fall_edge  = -1;
  longint reads      = 0;
  logic   pass_seen  = 1'b0;

  // Values sampled at an edge are those before it, so status_pass seen high
  // at edge n first rose at edge n - 1.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      apr_edge  <= -1;
      free_edge <= -1;
      pass_seen <= 1'b0;
    end else begin
      pass_seen <= status_pass;
      if (!status_pass && pass_seen)
        fall_edge <= edge_count - 1;
      if (apr_valid && apr_ready && apr_last) begin
        apr_edge <= edge_count;
        reads    <= 0;
      end else if (ext_read) begin
        reads <= reads + 1;
      end
      if (ext_valid && ext_ready && ext_last && ext_final)
        free_edge <= edge_count;
      if (status_pass && !pass_seen)
        $display("LATENCY first %0d apr_last %0d reads %0d final_stream_end %0d pass_end %0d",
                 first_pass, apr_edge < 0 ? -1 : edge_count - 1 - apr_edge, reads,
                 free_edge < 0 ? -1 : edge_count - 1 - free_edge,
                 fall_edge < 0 ? -1 : edge_count - 1 - fall_edge);
    end
  end

endmodule

bind dill_det pass_latency_monitor u_pass_latency (
  .clk         (clk),
  .rst_n       (rst_n),
  .apr_valid   (apr_valid),
  .apr_ready   (apr_ready),
  .apr_last    (apr_last),
  .apr_tag     (apr_tag),
  .ext_valid   (ext_valid),
  .ext_ready   (ext_ready),
  .ext_last    (ext_last),
  .ext_final   (ext_final),
  .status_pass (status_pass),
  .ext_read    (u_llr_exchange.ext_read),
  .first_pass  (u_pass_sequencer.pass_first)
);
