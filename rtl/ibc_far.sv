module ibc_far (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [95:0] fill_data,
  input  logic        log_push,
  input  logic        log_batch,
  input  logic        log_chroma,
  input  logic [4:0]  log_count,
  output logic        log_room,
  input  logic [1:0]  plan_batch,
  output logic [1:0]  fill_batch,
  output logic [2:0]  luma_count,
  output logic        luma_arriving,
  output logic [95:0] luma_head,
  output logic [95:0] luma_head_next,
  input  logic [1:0]  luma_pop,
  output logic [2:0]  chroma_count,
  output logic        chroma_arriving,
  output logic [63:0] chroma_head,
  output logic [63:0] chroma_head_next,
  input  logic [1:0]  chroma_pop
);

  // the request reaches the log a cycle after it was sent, long before its first beat
  logic log_push_q;
  logic log_batch_q;
  logic log_chroma_q;
  logic [4:0] log_count_q;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_push_q <= 1'b0;
      log_batch_q <= 1'b0;
      log_chroma_q <= 1'b0;
      log_count_q <= '0;
    end else begin
      log_push_q <= log_push;
      log_batch_q <= log_batch;
      log_chroma_q <= log_chroma;
      log_count_q <= log_count;
    end
  end

  // requests sent and not yet answered, in order; a request of the same batch and plane as the
  // newest entry joins it, unless that entry is already being answered
  logic [9:0] log_entries [64];
  logic [6:0] log_write;
  logic [6:0] log_read;
  logic [6:0] log_used;
  logic log_empty;
  logic log_head_batch;
  logic log_head_chroma;
  logic [7:0] log_head_count;
  logic [7:0] beats_taken;
  logic tail_batch;
  logic tail_chroma;
  logic [7:0] tail_count;
  logic log_merge;
  logic [5:0] tail_index;

  assign log_used = log_write - log_read;
  assign log_empty = log_used == 7'd0;
  assign {log_head_batch, log_head_chroma, log_head_count} = log_entries[log_read[5:0]];
  assign tail_index = log_write[5:0] - 6'd1;
  assign log_merge = log_used >= 7'd2 && tail_batch == log_batch_q && tail_chroma == log_chroma_q
                  && {1'b0, tail_count} + {4'b0, log_count_q} <= 9'd255;

  for (genvar slot = 0; slot < 64; slot++) begin : g_log
    logic entry_clk;
    logic [9:0] entry;
    ibc_clock_gate u_gate (
      .clk(clk),
      .enable(log_push_q && (log_merge ? tail_index == 6'(slot) : log_write[5:0] == 6'(slot))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        entry <= '0;
      else
        entry <= {log_batch_q, log_chroma_q, log_merge ? tail_count + {3'b0, log_count_q} : {3'b0, log_count_q}};
    end
    assign log_entries[slot] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_batch <= 1'b0;
      tail_chroma <= 1'b0;
      tail_count <= '0;
    end else if (log_push_q) begin
      tail_batch <= log_batch_q;
      tail_chroma <= log_chroma_q;
      tail_count <= log_merge ? tail_count + {3'b0, log_count_q} : {3'b0, log_count_q};
    end
  end

  // fill side
  logic read_pair;
  logic read_luma_now;
  logic read_chroma_now;
  logic [1:0] pair_full;
  logic [8:0] pair_luma_groups [2];
  logic [8:0] pair_chroma_groups [2];
  logic [8:0] fill_luma;
  logic [8:0] fill_chroma;
  logic fill_pair;
  logic fill_accept;
  logic fill_last_beat;
  logic batch_complete;
  logic write_valid;
  logic write_pair;
  logic [7:0] write_address;
  logic [95:0] write_data;
  logic write_clk;

  assign fill_pair = fill_batch[0];
  // a read of the pair being filled takes the cycle, and the beat waits in the skid
  assign fill_ready = !log_empty && log_head_batch == fill_pair && !pair_full[fill_pair]
                   && !((read_luma_now || read_chroma_now) && read_pair == fill_pair);
  assign fill_accept = fill_valid && fill_ready;
  assign fill_last_beat = beats_taken + 8'd1 == log_head_count;
  assign batch_complete = plan_batch != fill_batch && (log_empty || log_head_batch != fill_pair)
                       && (fill_luma != 9'd0 || fill_chroma != 9'd0);

  ibc_clock_gate u_write_gate (
    .clk(clk),
    .enable(fill_accept),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pair <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_pair <= fill_pair;
      write_address <= log_head_chroma ? 8'(9'd255 - fill_chroma) : fill_luma[7:0];
      write_data <= fill_data;
    end
  end

  // read side
  logic [1:0] read_batch;
  logic [8:0] read_luma;
  logic [8:0] read_chroma;
  logic luma_left;
  logic chroma_left;
  logic [2:0] luma_flight;
  logic [2:0] chroma_flight;
  logic luma_space;
  logic chroma_space;
  logic prefer_chroma;
  logic batch_read;
  logic read_valid;
  logic [7:0] read_address;
  logic [1:0] read_stream;
  logic read_stream_pair;

  // the reader follows the fill within the batch being filled
  logic read_live;
  logic [8:0] luma_limit;
  logic [8:0] chroma_limit;
  assign read_pair = read_batch[0];
  assign read_live = pair_full[read_pair] || read_batch == fill_batch;
  assign luma_limit = pair_full[read_pair] ? pair_luma_groups[read_pair] : fill_luma;
  assign chroma_limit = pair_full[read_pair] ? pair_chroma_groups[read_pair] : fill_chroma;
  assign luma_left = read_luma != luma_limit;
  assign chroma_left = read_chroma != chroma_limit;
  assign luma_space = {1'b0, luma_count} + luma_flight < 4'd4;
  assign chroma_space = {1'b0, chroma_count} + chroma_flight < 4'd4;
  assign read_luma_now = read_live && luma_left && luma_space && !(prefer_chroma && chroma_left && chroma_space);
  assign read_chroma_now = read_live && chroma_left && chroma_space && !read_luma_now;
  assign batch_read = pair_full[read_pair] && !luma_left && !chroma_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_write <= '0;
      log_read <= '0;
      beats_taken <= '0;
      fill_batch <= '0;
      fill_luma <= '0;
      fill_chroma <= '0;
      pair_full <= '0;
      pair_luma_groups[0] <= '0;
      pair_luma_groups[1] <= '0;
      pair_chroma_groups[0] <= '0;
      pair_chroma_groups[1] <= '0;
      write_valid <= 1'b0;
      read_batch <= '0;
      read_luma <= '0;
      read_chroma <= '0;
      prefer_chroma <= 1'b0;
      read_valid <= 1'b0;
      read_address <= '0;
      read_stream <= '0;
      read_stream_pair <= 1'b0;
      log_room <= 1'b0;
    end else begin
      log_write <= log_write + {6'b0, log_push_q && !log_merge};
      log_room <= log_used + {6'b0, log_push_q} + {6'b0, log_push} < 7'd63;
      write_valid <= fill_accept;

      if (fill_accept) begin
        if (log_head_chroma)
          fill_chroma <= fill_chroma + 9'd1;
        else
          fill_luma <= fill_luma + 9'd1;
        if (fill_last_beat) begin
          beats_taken <= '0;
          log_read <= log_read + 7'd1;
        end else begin
          beats_taken <= beats_taken + 8'd1;
        end
      end else if (batch_complete) begin
        pair_full[fill_pair] <= 1'b1;
        pair_luma_groups[fill_pair] <= fill_luma;
        pair_chroma_groups[fill_pair] <= fill_chroma;
        fill_luma <= '0;
        fill_chroma <= '0;
        fill_batch <= fill_batch + 2'd1;
      end

      read_valid <= read_luma_now || read_chroma_now;
      read_address <= read_chroma_now ? 8'(9'd255 - read_chroma) : read_luma[7:0];
      read_stream <= {read_chroma_now, read_luma_now};
      read_stream_pair <= read_pair;
      if (read_luma_now)
        read_luma <= read_luma + 9'd1;
      if (read_chroma_now)
        read_chroma <= read_chroma + 9'd1;
      if (read_luma_now || read_chroma_now)
        prefer_chroma <= read_luma_now;
      if (batch_read) begin
        pair_full[read_pair] <= 1'b0;
        read_batch <= read_batch + 2'd1;
        read_luma <= '0;
        read_chroma <= '0;
      end
    end
  end

  // the two pairs, a 96-bit group split over the low and high macros
  logic [47:0] p0_low_data;
  logic [47:0] p0_high_data;
  logic [47:0] p1_low_data;
  logic [47:0] p1_high_data;
  logic p0_enable;
  logic p1_enable;
  logic p0_write;
  logic p1_write;
  logic [7:0] p0_address;
  logic [7:0] p1_address;

  assign p0_write = write_valid && !write_pair;
  assign p1_write = write_valid && write_pair;
  assign p0_enable = p0_write || (read_valid && !read_stream_pair);
  assign p1_enable = p1_write || (read_valid && read_stream_pair);
  assign p0_address = p0_write ? write_address : read_address;
  assign p1_address = p1_write ? write_address : read_address;

  ibc_sram_1p u_far_p0_low (
    .clk(clk),
    .en(p0_enable),
    .wr(p0_write),
    .addr(p0_address),
    .wr_data(write_data[47:0]),
    .rd_data(p0_low_data)
  );

  ibc_sram_1p u_far_p0_high (
    .clk(clk),
    .en(p0_enable),
    .wr(p0_write),
    .addr(p0_address),
    .wr_data(write_data[95:48]),
    .rd_data(p0_high_data)
  );

  ibc_sram_1p u_far_p1_low (
    .clk(clk),
    .en(p1_enable),
    .wr(p1_write),
    .addr(p1_address),
    .wr_data(write_data[47:0]),
    .rd_data(p1_low_data)
  );

  ibc_sram_1p u_far_p1_high (
    .clk(clk),
    .en(p1_enable),
    .wr(p1_write),
    .addr(p1_address),
    .wr_data(write_data[95:48]),
    .rd_data(p1_high_data)
  );

  // far read registers: one small queue per stream
  logic [1:0] data_stream;
  logic data_pair;
  logic [95:0] read_data;
  logic [95:0] luma_entries [4];
  logic [63:0] chroma_entries [4];
  logic [1:0] luma_write;
  logic [1:0] luma_read;
  logic [1:0] chroma_write;
  logic [1:0] chroma_read;

  assign read_data = data_pair ? {p1_high_data, p1_low_data} : {p0_high_data, p0_low_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_stream <= '0;
      data_pair <= 1'b0;
      luma_write <= '0;
      luma_read <= '0;
      chroma_write <= '0;
      chroma_read <= '0;
      luma_count <= '0;
      chroma_count <= '0;
      luma_flight <= '0;
      chroma_flight <= '0;
    end else begin
      data_stream <= read_valid ? read_stream : 2'b00;
      data_pair <= read_stream_pair;
      luma_write <= luma_write + {1'b0, data_stream[0]};
      chroma_write <= chroma_write + {1'b0, data_stream[1]};
      luma_read <= luma_read + luma_pop;
      chroma_read <= chroma_read + chroma_pop;
      luma_count <= luma_count + {2'b0, data_stream[0]} - {1'b0, luma_pop};
      chroma_count <= chroma_count + {2'b0, data_stream[1]} - {1'b0, chroma_pop};
      luma_flight <= luma_flight + {2'b0, read_luma_now} - {2'b0, data_stream[0]};
      chroma_flight <= chroma_flight + {2'b0, read_chroma_now} - {2'b0, data_stream[1]};
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_queue
    logic luma_clk;
    logic chroma_clk;
    logic [95:0] luma_entry;
    logic [63:0] chroma_entry;

    ibc_clock_gate u_luma_gate (
      .clk(clk),
      .enable(data_stream[0] && luma_write == 2'(slot)),
      .test_enable(scan_en),
      .gated_clk(luma_clk)
    );

    ibc_clock_gate u_chroma_gate (
      .clk(clk),
      .enable(data_stream[1] && chroma_write == 2'(slot)),
      .test_enable(scan_en),
      .gated_clk(chroma_clk)
    );

    always_ff @(posedge luma_clk or negedge rst_n) begin
      if (!rst_n)
        luma_entry <= '0;
      else
        luma_entry <= read_data;
    end

    always_ff @(posedge chroma_clk or negedge rst_n) begin
      if (!rst_n)
        chroma_entry <= '0;
      else
        chroma_entry <= read_data[95:32];
    end

    assign luma_entries[slot] = luma_entry;
    assign chroma_entries[slot] = chroma_entry;
  end

  assign luma_arriving = data_stream[0];
  assign chroma_arriving = data_stream[1];
  assign luma_head = luma_entries[luma_read];
  assign luma_head_next = luma_entries[luma_read + 2'd1];
  assign chroma_head = chroma_entries[chroma_read];
  assign chroma_head_next = chroma_entries[chroma_read + 2'd1];

endmodule
