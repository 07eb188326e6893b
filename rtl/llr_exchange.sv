// ============================================================================
// llr_exchange.sv : decoder exchange streams and LLR bank port B
// ============================================================================

module llr_exchange (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stream control
  input  logic         ext_req_valid,
  output logic         ext_req_ready,
  input  logic         ext_req_slot,
  input  logic         ext_req_final,
  output logic         ext_done,
  input  logic [1:0]   apr_await,
  output logic         apr_done,
  output logic         apr_done_slot,
  output logic         tag_err_event,

  // extrinsic stream to the decoder
  output logic         ext_valid,
  input  logic         ext_ready,
  output logic [47:0]  ext_llr,
  output logic         ext_last,
  output logic         ext_tag,
  output logic         ext_final,

  // a-priori stream from the decoder
  input  logic         apr_valid,
  output logic         apr_ready,
  input  logic [47:0]  apr_llr,
  input  logic         apr_last,
  input  logic         apr_tag,

  // llr_ram port B, bank e in slice e
  output logic [3:0]   llr_men,
  output logic [3:0]   llr_wen,
  output logic [3:0]   llr_ren,
  output logic [35:0]  llr_addr,
  output logic [127:0] llr_din,
  output logic [127:0] llr_bm,
  input  logic [127:0] llr_dout
);

  // extrinsic side
  logic         ext_active;
  logic [6:0]   read_block;
  logic         read_half;
  logic         read_done;
  logic [1:0]   reserved;
  logic         reserve_ok;
  logic         ext_read;
  logic         ext_want;
  logic [2:0]   read_stage_valid;
  logic [2:0]   read_stage_buffer;
  logic [2:0]   read_stage_half;
  logic [1:0]   ext_full;
  logic [7:0]   out_count;
  logic         out_buffer;
  logic [1:0]   out_lane;
  logic         out_load;
  logic         out_take;
  logic         out_free;
  logic         out_free_possible;
  logic [47:0]  out_beat;
  logic [1:0][1:0][3:0][23:0] ext_buffer;

  // a-priori side
  logic         in_valid;
  logic         in_ready;
  logic [47:0]  in_llr;
  logic         in_last;
  logic         in_tag;
  logic         in_taken;
  logic         in_match;
  logic         in_keep;
  logic [7:0]   in_position;
  logic         in_slot;
  logic         open;
  logic         open_slot;
  logic [7:0]   position;
  logic         open_next;
  logic         open_slot_next;
  logic [7:0]   position_next;
  logic [1:0]   complete;
  logic [1:0]   complete_next;
  logic [1:0]   awaiting;
  logic [1:0]   awaiting_next;
  logic [1:0]   may_end;
  logic [1:0]   apr_full;
  logic [5:0]   apr_block      [2];
  logic [1:0]   apr_slot;
  logic [47:0]  apr_buffer     [2][4];
  logic         write_buffer;
  logic         write_half;
  logic         write_pending;
  logic         apr_write;
  logic         write_last;
  logic         write_free_sure;
  logic [3:0]   occupied;
  logic [3:0]   space;
  logic [1:0]   needed;
  logic         apr_ready_next;
  logic         done_pending;
  logic         done_pending_slot;

  // port B request registers, shared by the four banks
  logic         port_men;
  logic         port_wen;
  logic         port_ren;
  logic [8:0]   port_addr;
  logic [23:0]  port_data [4];
  logic         port_data_clk;

  // ==========================================================================
  // Extrinsic stream: block reads
  // ==========================================================================

  // Each block of four beats takes two reads on every bank: word 2b in the
  // first cycle and word 2b+1 in the second. A block is started only when a
  // buffer is free or is handing out its last beat in this cycle.
  assign ext_req_ready = ~ext_active;
  assign read_done = read_block[6];
  assign reserve_ok = (reserved != 2'd2) | out_free;
  assign ext_read = ext_active & ~read_done & (read_half | reserve_ok);

  // same decision with the decoder assumed ready, which is the worst case
  // for the a-priori writes
  assign ext_want = ext_active & ~read_done & (read_half | (reserved != 2'd2) | out_free_possible);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_active        <= 1'b0;
      ext_tag           <= 1'b0;
      ext_final         <= 1'b0;
      read_block        <= '0;
      read_half         <= 1'b0;
      reserved          <= '0;
      read_stage_valid  <= '0;
      read_stage_buffer <= '0;
      read_stage_half   <= '0;
      ext_full          <= '0;
      ext_done          <= 1'b0;
    end else begin
      ext_done <= out_take & ext_last;

      // stream start and end
      if (ext_req_valid && !ext_active) begin
        ext_active <= 1'b1;
        ext_tag    <= ext_req_slot;
        ext_final  <= ext_req_final;
        read_block <= '0;
        read_half  <= 1'b0;
      end else if (out_take && ext_last) begin
        ext_active <= 1'b0;
      end

      // read issue
      if (ext_read) begin
        read_half <= ~read_half;
        if (read_half) begin
          read_block <= read_block + 7'd1;
        end
      end
      reserved <= reserved + {1'b0, ext_read & ~read_half} - {1'b0, out_free};

      // read data arrives two cycles after the request register
      read_stage_valid  <= {read_stage_valid[1:0], ext_read};
      read_stage_buffer <= {read_stage_buffer[1:0], read_block[0]};
      read_stage_half   <= {read_stage_half[1:0], read_half};

      for (int b = 0; b < 2; b++) begin
        if (read_stage_valid[2] && read_stage_half[2] && read_stage_buffer[2] == 1'(b)) begin
          ext_full[b] <= 1'b1;
        end else if (out_free && out_buffer == 1'(b)) begin
          ext_full[b] <= 1'b0;
        end
      end
    end
  end

  // block buffers, lane k of word 2b+h of bank e at ext_buffer[b][h][e]
  for (genvar b = 0; b < 2; b++) begin : g_ext_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic             gclk;
      logic [3:0][23:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read_stage_valid[2] && read_stage_buffer[2] == 1'(b) && read_stage_half[2] == 1'(h)),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        for (int e = 0; e < 4; e++) begin
          for (int k = 0; k < 4; k++) begin
            word[e][6 * k +: 6] <= llr_dout[32 * e + 8 * k +: 6];
          end
        end
      end

      assign ext_buffer[b][h] = word;
    end
  end

  // ==========================================================================
  // Extrinsic stream: beats
  // ==========================================================================

  assign out_buffer = out_count[2];
  assign out_lane = out_count[1:0];
  assign out_load = ~ext_valid | ext_ready;
  assign out_take = ext_valid & ext_ready;
  assign out_free = out_load & ext_full[out_buffer] & (out_lane == 2'd3);
  assign out_free_possible = ext_full[out_buffer] & (out_lane == 2'd3);

  // LLR j of a beat comes from bank j div 2, word 2b + (j mod 2)
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      out_beat[6 * j +: 6] = ext_buffer[out_buffer][j % 2][j / 2][6 * out_lane +: 6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_valid <= 1'b0;
      ext_last  <= 1'b0;
      ext_llr   <= '0;
      out_count <= '0;
    end else if (out_load) begin
      ext_valid <= ext_full[out_buffer];
      ext_last  <= ext_full[out_buffer] & (out_count == 8'd255);
      if (ext_full[out_buffer]) begin
        ext_llr   <= out_beat;
        out_count <= out_count + 8'd1;
      end
    end
  end

  // ==========================================================================
  // A-priori stream: input register and tag checks
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
      in_last  <= 1'b0;
      in_tag   <= 1'b0;
      in_llr   <= '0;
    end else begin
      in_valid <= apr_valid;
      in_ready <= apr_ready;
      in_last  <= apr_last;
      in_tag   <= apr_tag;
      in_llr   <= apr_llr;
    end
  end

  // A transferred beat opens a stream when its slot awaits beats. While a
  // stream is open, only beats of its slot are taken, by position.
  assign awaiting = apr_await & ~complete;
  assign in_taken = in_valid & in_ready;
  assign in_match = open ? (in_tag == open_slot) : awaiting[in_tag];
  assign in_keep = in_taken & in_match;
  assign in_position = open ? position : 8'd0;
  assign in_slot = open ? open_slot : in_tag;

  always_comb begin
    open_next      = open;
    open_slot_next = open_slot;
    position_next  = position;
    complete_next  = complete;
    if (in_keep) begin
      open_next      = (in_position != 8'd255);
      open_slot_next = in_slot;
      position_next  = in_position + 8'd1;
      if (in_position == 8'd255) begin
        complete_next[in_slot] = 1'b1;
      end
    end
    if (apr_done) begin
      complete_next[apr_done_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open          <= 1'b0;
      open_slot     <= 1'b0;
      position      <= '0;
      complete      <= '0;
      tag_err_event <= 1'b0;
      apr_full      <= '0;
      apr_slot      <= '0;
      apr_block[0]  <= '0;
      apr_block[1]  <= '0;
    end else begin
      open          <= open_next;
      open_slot     <= open_slot_next;
      position      <= position_next;
      complete      <= complete_next;
      tag_err_event <= (in_taken & ~in_match) | (in_keep & (in_last != (in_position == 8'd255)));

      // block complete: hand the buffer to the writer
      for (int b = 0; b < 2; b++) begin
        if (in_keep && in_position[2] == 1'(b) && in_position[1:0] == 2'd3) begin
          apr_full[b]  <= 1'b1;
          apr_slot[b]  <= in_slot;
          apr_block[b] <= in_position[7:2];
        end else if (apr_write && write_half && write_buffer == 1'(b)) begin
          apr_full[b] <= 1'b0;
        end
      end
    end
  end

  // beat k of block b at apr_buffer[b mod 2][k]
  for (genvar b = 0; b < 2; b++) begin : g_apr_buffer
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic        gclk;
      logic [47:0] beat;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (in_keep && in_position[2] == 1'(b) && in_position[1:0] == 2'(k)),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        beat <= in_llr;
      end

      assign apr_buffer[b][k] = beat;
    end
  end

  // ==========================================================================
  // A-priori stream: ready
  // ==========================================================================

  // apr_ready is decided a cycle ahead and without apr_valid, so it must
  // leave room for the beat in the input register and for one more beat in
  // flight. A slot whose stream may already have received its last beat no
  // longer counts as awaiting.
  assign occupied = {apr_full[0] & apr_full[1], apr_full[0] ^ apr_full[1], 2'b00}
                  + {2'b00, open ? position[1:0] : 2'b00};
  assign write_free_sure = write_pending & write_half & ~ext_want;
  assign space = 4'd8 - occupied + (write_free_sure ? 4'd4 : 4'd0);
  assign needed = 2'(in_keep) + 2'(apr_ready);

  // A slot whose writes end in this cycle stops awaiting in the next.
  always_comb begin
    awaiting_next = apr_await & ~complete_next;
    if (apr_done) begin
      awaiting_next[apr_done_slot] = 1'b0;
    end
    may_end = '0;
    if (open_next && position_next == 8'd255 && apr_ready) begin
      may_end[open_slot_next] = 1'b1;
    end
  end

  assign apr_ready_next = (|(awaiting_next & ~may_end)) & (space > 4'(needed));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apr_ready <= 1'b0;
    end else begin
      apr_ready <= apr_ready_next;
    end
  end

  // ==========================================================================
  // A-priori stream: block writes
  // ==========================================================================

  // Extrinsic reads have the port first. A full buffer is written as word 2b
  // of every bank, then word 2b+1.
  assign write_pending = apr_full[write_buffer];
  assign apr_write = write_pending & ~ext_read;
  assign write_last = (apr_block[write_buffer] == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer      <= 1'b0;
      write_half        <= 1'b0;
      done_pending      <= 1'b0;
      done_pending_slot <= 1'b0;
      apr_done          <= 1'b0;
      apr_done_slot     <= 1'b0;
    end else begin
      if (apr_write) begin
        write_half <= ~write_half;
        if (write_half) begin
          write_buffer <= ~write_buffer;
        end
      end
      done_pending      <= apr_write & write_half & write_last;
      done_pending_slot <= apr_slot[write_buffer];
      apr_done          <= done_pending;
      apr_done_slot     <= done_pending_slot;
    end
  end

  // ==========================================================================
  // Port B requests
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men  <= 1'b0;
      port_wen  <= 1'b0;
      port_ren  <= 1'b0;
      port_addr <= '0;
    end else begin
      port_men <= ext_read | apr_write;
      port_wen <= apr_write;
      port_ren <= ext_read;
      if (ext_read) begin
        port_addr <= {ext_tag, 1'b1, read_block[5:0], read_half};
      end else if (apr_write) begin
        port_addr <= {apr_slot[write_buffer], 1'b0, apr_block[write_buffer], write_half};
      end
    end
  end

  // The write data follows the pending half whether or not the port is
  // granted, so it does not wait on the extrinsic decision.
  clock_gate u_port_data_gate (
    .clk         (clk),
    .enable      (write_pending),
    .test_enable (scan_en),
    .gclk        (port_data_clk)
  );

  always_ff @(posedge port_data_clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 4; k++) begin
        port_data[e][6 * k +: 6] <= apr_buffer[write_buffer][k][6 * (2 * e + 32'(write_half)) +: 6];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      llr_men[e]             = port_men;
      llr_wen[e]             = port_wen;
      llr_ren[e]             = port_ren;
      llr_addr[9 * e +: 9]   = port_addr;
      llr_bm[32 * e +: 32]   = '1;
      for (int k = 0; k < 4; k++) begin
        llr_din[32 * e + 8 * k +: 8] = {2'b00, port_data[e][6 * k +: 6]};
      end
    end
  end

endmodule
