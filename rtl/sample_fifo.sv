// ============================================================================
// sample_fifo.sv : sample input registers and clock-crossing FIFO
// ============================================================================

module sample_fifo (
  // sample side
  input  logic        sample_clk,
  input  logic        in_clear,
  input  logic        wr_clear,
  input  logic        sample_valid,
  input  logic        sample_ctrl,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,

  // core side
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        rd_valid,
  output logic [21:0] rd_data,
  input  logic        rd_en
);

  logic        in_valid;
  logic        in_ctrl;
  logic [9:0]  in_i;
  logic [9:0]  in_q;
  logic        lost_pending;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_gray_sync;
  logic        full;
  logic        wr_take;
  logic [7:0][21:0] entry;

  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_gray_sync;
  logic        not_empty;
  logic        rd_load;
  logic        out_valid;
  logic [21:0] out_data;

  // ==========================================================================
  // Sample side
  // ==========================================================================

  // Input registers. They feed the write enable and the words of the
  // pointers and entries, which have no reset, so their clear is
  // synchronous to sample_clk like every other change of the write side.
  always_ff @(posedge sample_clk) begin
    if (in_clear) begin
      in_valid <= 1'b0;
      in_ctrl  <= 1'b0;
      in_i     <= '0;
      in_q     <= '0;
    end else begin
      in_valid <= sample_valid & ~wr_clear;
      in_ctrl  <= sample_ctrl;
      in_i     <= sample_i;
      in_q     <= sample_q;
    end
  end

  // read pointer into the sample domain
  sync_bus #(
    .WIDTH (4)
  ) u_rd_gray_sync (
    .clk   (sample_clk),
    .rst_n (1'b1),
    .clear (wr_clear),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign full        = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign wr_take     = in_valid & ~full;
  assign wr_bin_next = wr_bin + 4'd1;

  // Write pointer has no asynchronous reset: a sample reset must never move
  // it, and the core reset reaches it only as the synchronous wr_clear.
  always_ff @(posedge sample_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // lost mark for the next stored word
  always_ff @(posedge sample_clk) begin
    if (in_clear || wr_clear) begin
      lost_pending <= 1'b0;
    end else if (in_valid && full) begin
      lost_pending <= 1'b1;
    end else if (wr_take) begin
      lost_pending <= 1'b0;
    end
  end

  // storage
  always_ff @(posedge sample_clk) begin
    if (wr_take) begin
      entry[wr_bin[2:0]] <= {lost_pending, in_ctrl, in_i, in_q};
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // write pointer into the core domain
  sync_bus #(
    .WIDTH (4)
  ) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .clear (1'b0),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign not_empty   = (rd_gray != wr_gray_sync);
  assign rd_load     = not_empty & (~out_valid | rd_en);
  assign rd_bin_next = rd_bin + 4'd1;

  // read pointer
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_load) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else if (rd_load) begin
      out_valid <= 1'b1;
    end else if (rd_en) begin
      out_valid <= 1'b0;
    end
  end

  // The entry is stable here: its write preceded the synchronized pointer.
  always_ff @(posedge clk) begin
    if (rd_load) begin
      out_data <= entry[rd_bin[2:0]];
    end
  end

  assign rd_valid = out_valid;
  assign rd_data  = out_data;

endmodule
