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
  output logic [3:0]  luma_count,
  output logic [1:0]  luma_arriving,
  input  logic [1:0]  luma_pop,
  output logic [3:0]  chroma_count,
  output logic        chroma_arriving,
  input  logic [1:0]  chroma_pop,
  input  logic        chroma_420,
  input  logic        luma_issue,
  input  logic        luma_load_a,
  input  logic        luma_a_from_head,
  input  logic        luma_load_b,
  input  logic        luma_b_from_head1,
  input  logic        chroma_issue,
  input  logic        chroma_load_a,
  input  logic        chroma_a_from_head,
  input  logic        chroma_load_b,
  input  logic        chroma_b_from_head1,
  output logic [31:0] luma_a_group,
  output logic [31:0] luma_b_group,
  output logic [63:0] chroma_a_group,
  output logic [63:0] chroma_b_group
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
  logic [63:0] log_select;
  logic [9:0] log_head;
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
  assign {log_head_batch, log_head_chroma, log_head_count} = log_head;

  // one-hot copy of log_read for the head mux, which has 64 inputs
  always_comb begin
    log_head = '0;
    for (int slot = 0; slot < 64; slot++) begin
      log_head = log_head | (log_entries[slot] & {10{log_select[slot]}});
    end
  end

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
  logic [1:0] write_half;
  logic [7:0] write_address;
  logic [95:0] write_data;
  logic write_clk;

  // in 4:2:0 a luma group is 32 bits, so two share a word: the even group in the low
  // macro and the odd one in the low bits of the high macro, each written alone
  logic luma_packed;
  logic fill_packed;
  assign luma_packed = chroma_420;
  assign fill_packed = luma_packed && !log_head_chroma;

  assign fill_pair = fill_batch[0];
  assign fill_last_beat = beats_taken + 8'd1 == log_head_count;
  assign batch_complete = plan_batch != fill_batch && (log_empty || log_head_batch != fill_pair)
                       && (fill_luma != 9'd0 || fill_chroma != 9'd0);

  // the first beat of the next batch is taken in the cycle that closes the batch before it,
  // so that the fill loses no cycle at a change of batch
  logic fill_next;
  logic fill_target;
  logic [8:0] fill_luma_base;
  logic [8:0] fill_chroma_base;
  assign fill_next = batch_complete && !log_empty && !pair_full[!fill_pair];
  assign fill_target = fill_next ? !fill_pair : fill_pair;
  assign fill_luma_base = fill_next ? 9'd0 : fill_luma;
  assign fill_chroma_base = fill_next ? 9'd0 : fill_chroma;

  // the fill and the reader share the single port of the pair being filled. a beat always
  // goes first, because a fill that falls behind stalls every later read. the reader waits
  // at most for the rest of the batch, and the beat never waits on the read decision.
  assign fill_ready = (!log_empty && log_head_batch == fill_pair && !pair_full[fill_pair]) || fill_next;
  assign fill_accept = fill_valid && fill_ready;

  ibc_clock_gate u_write_gate (
    .clk(clk),
    .enable(fill_accept),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pair <= 1'b0;
      write_half <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_pair <= fill_target;
      write_half <= fill_packed ? {fill_luma_base[0], !fill_luma_base[0]} : 2'b11;
      if (log_head_chroma)
        write_address <= 8'(9'd255 - fill_chroma_base);
      else if (fill_packed)
        write_address <= fill_luma_base[8:1];
      else
        write_address <= fill_luma_base[7:0];
      write_data[47:0] <= fill_data[47:0];
      write_data[95:48] <= fill_packed ? {16'b0, fill_data[31:0]} : fill_data[95:48];
    end
  end

  // read side
  logic [1:0] read_batch;
  logic [8:0] read_luma;
  logic [8:0] read_chroma;
  logic luma_left;
  logic chroma_left;
  logic [3:0] luma_flight;
  logic [3:0] chroma_flight;
  logic luma_two;
  logic luma_space;
  logic chroma_space;
  logic prefer_chroma;
  logic batch_read;
  logic read_valid;
  logic [7:0] read_address;
  logic [1:0] read_stream;
  logic read_stream_pair;
  logic read_two;
  logic read_odd;

  // the reader follows the fill within the batch being filled
  // the limits of both pairs are registered, so the reader sees a beat a cycle after it is
  // written. a limit only grows within a batch, so the late copy only holds reads back. a
  // pair that is neither full nor being filled has a limit of 0.
  logic read_live;
  logic [8:0] pair_luma_limit [2];
  logic [8:0] pair_chroma_limit [2];
  logic [8:0] luma_limit_q;
  logic [8:0] chroma_limit_q;
  assign read_pair = read_batch[0];
  assign read_live = pair_full[read_pair] || read_batch == fill_batch;
  assign luma_limit_q = pair_luma_limit[read_pair];
  assign chroma_limit_q = pair_chroma_limit[read_pair];
  assign luma_left = read_luma != luma_limit_q;
  assign chroma_left = read_chroma != chroma_limit_q;
  // a queue entry is free again five cycles after its read is chosen, so each stream may
  // have up to 8 groups queued or in flight to keep one read a cycle going
  assign luma_space = {1'b0, luma_count} + {1'b0, luma_flight} <= 5'd6;
  assign chroma_space = {1'b0, chroma_count} + {1'b0, chroma_flight} < 5'd8;
  assign luma_two = luma_packed && !read_luma[0] && read_luma[8:1] != luma_limit_q[8:1];
  logic luma_pick;
  logic chroma_pick;
  logic read_blocked;
  assign luma_pick = read_live && luma_left && luma_space && !(prefer_chroma && chroma_left && chroma_space);
  assign chroma_pick = read_live && chroma_left && chroma_space && !luma_pick;
  assign read_blocked = fill_accept && read_pair == fill_target;
  assign read_luma_now = luma_pick && !read_blocked;
  assign read_chroma_now = chroma_pick && !read_blocked;

  // the reader moves to the next batch in the cycle of the last read of a full pair, so a
  // change of batch costs no read cycle
  logic [8:0] luma_after;
  logic luma_done;
  logic chroma_done;
  assign luma_after = read_luma + (luma_two ? 9'd2 : 9'd1);
  assign luma_done = read_luma_now ? luma_after == luma_limit_q : !luma_left;
  assign chroma_done = read_chroma_now ? read_chroma + 9'd1 == chroma_limit_q : !chroma_left;
  assign batch_read = pair_full[read_pair] && luma_done && chroma_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_write <= '0;
      log_read <= '0;
      log_select <= 64'd1;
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
      read_two <= 1'b0;
      read_odd <= 1'b0;
      log_room <= 1'b0;
      pair_luma_limit[0] <= '0;
      pair_luma_limit[1] <= '0;
      pair_chroma_limit[0] <= '0;
      pair_chroma_limit[1] <= '0;
    end else begin
      log_write <= log_write + {6'b0, log_push_q && !log_merge};
      log_room <= log_used + {6'b0, log_push_q} + {6'b0, log_push} < 7'd63;
      write_valid <= fill_accept;
      for (int pair = 0; pair < 2; pair++) begin
        if (pair_full[pair]) begin
          pair_luma_limit[pair] <= pair_luma_groups[pair];
          pair_chroma_limit[pair] <= pair_chroma_groups[pair];
        end else if (fill_pair == 1'(pair)) begin
          pair_luma_limit[pair] <= fill_luma;
          pair_chroma_limit[pair] <= fill_chroma;
        end else begin
          pair_luma_limit[pair] <= '0;
          pair_chroma_limit[pair] <= '0;
        end
      end

      if (batch_complete) begin
        pair_full[fill_pair] <= 1'b1;
        pair_luma_groups[fill_pair] <= fill_luma;
        pair_chroma_groups[fill_pair] <= fill_chroma;
        fill_luma <= '0;
        fill_chroma <= '0;
        fill_batch <= fill_batch + 2'd1;
      end
      if (fill_accept) begin
        if (log_head_chroma)
          fill_chroma <= fill_chroma_base + 9'd1;
        else
          fill_luma <= fill_luma_base + 9'd1;
        if (fill_last_beat) begin
          beats_taken <= '0;
          log_read <= log_read + 7'd1;
          log_select <= {log_select[62:0], log_select[63]};
        end else begin
          beats_taken <= beats_taken + 8'd1;
        end
      end

      read_valid <= read_luma_now || read_chroma_now;
      if (read_chroma_now)
        read_address <= 8'(9'd255 - read_chroma);
      else if (luma_packed)
        read_address <= read_luma[8:1];
      else
        read_address <= read_luma[7:0];
      read_stream <= {read_chroma_now, read_luma_now};
      read_stream_pair <= read_pair;
      read_two <= luma_two;
      read_odd <= luma_packed && read_luma[0];
      if (read_luma_now)
        read_luma <= luma_after;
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
  logic p0_read;
  logic p1_read;
  logic p0_write;
  logic p1_write;
  logic [7:0] p0_address;
  logic [7:0] p1_address;

  assign p0_write = write_valid && !write_pair;
  assign p1_write = write_valid && write_pair;
  assign p0_read = read_valid && !read_stream_pair;
  assign p1_read = read_valid && read_stream_pair;
  assign p0_address = p0_write ? write_address : read_address;
  assign p1_address = p1_write ? write_address : read_address;

  ibc_sram_1p u_far_p0_low (
    .clk(clk),
    .en((p0_write && write_half[0]) || p0_read),
    .wr(p0_write),
    .addr(p0_address),
    .wr_data(write_data[47:0]),
    .rd_data(p0_low_data)
  );

  ibc_sram_1p u_far_p0_high (
    .clk(clk),
    .en((p0_write && write_half[1]) || p0_read),
    .wr(p0_write),
    .addr(p0_address),
    .wr_data(write_data[95:48]),
    .rd_data(p0_high_data)
  );

  ibc_sram_1p u_far_p1_low (
    .clk(clk),
    .en((p1_write && write_half[0]) || p1_read),
    .wr(p1_write),
    .addr(p1_address),
    .wr_data(write_data[47:0]),
    .rd_data(p1_low_data)
  );

  ibc_sram_1p u_far_p1_high (
    .clk(clk),
    .en((p1_write && write_half[1]) || p1_read),
    .wr(p1_write),
    .addr(p1_address),
    .wr_data(write_data[95:48]),
    .rd_data(p1_high_data)
  );

  // far read registers: one queue of 8 groups per stream
  // the read pointers are one-hot, because each drives the head and the next-head mux of
  // every bit of its queue
  function automatic logic [7:0] advance(input logic [7:0] pointer, input logic [1:0] count);
    advance = 8'((({pointer, pointer} << count) >> 8));
  endfunction

  logic [1:0] data_stream;
  logic data_pair;
  logic data_two;
  logic data_odd;
  logic [95:0] read_data;
  logic [31:0] luma_entries [8];
  logic [63:0] chroma_entries [8];
  logic [2:0] luma_write;
  logic [7:0] luma_read;
  logic [2:0] chroma_write;
  logic [7:0] chroma_read;
  logic [1:0] luma_groups_in;

  assign read_data = data_pair ? {p1_high_data, p1_low_data} : {p0_high_data, p0_low_data};

  // in 4:4:4 the chroma components of each luma group go to the chroma queue, which then
  // moves in step with the luma queue, so a luma entry holds only its 32 luma bits
  logic chroma_in;
  logic [1:0] chroma_out;
  assign chroma_in = chroma_420 ? data_stream[1] : data_stream[0];
  assign chroma_out = chroma_420 ? chroma_pop : luma_pop;
  assign luma_groups_in = {1'b0, data_stream[0]} + {1'b0, data_stream[0] && data_two};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_stream <= '0;
      data_pair <= 1'b0;
      data_two <= 1'b0;
      data_odd <= 1'b0;
      luma_write <= '0;
      luma_read <= 8'd1;
      chroma_write <= '0;
      chroma_read <= 8'd1;
      luma_count <= '0;
      chroma_count <= '0;
      luma_flight <= '0;
      chroma_flight <= '0;
    end else begin
      data_stream <= read_valid ? read_stream : 2'b00;
      data_pair <= read_stream_pair;
      data_two <= read_two;
      data_odd <= read_odd;
      luma_write <= luma_write + {1'b0, luma_groups_in};
      chroma_write <= chroma_write + {2'b0, chroma_in};
      luma_read <= advance(luma_read, luma_pop);
      chroma_read <= advance(chroma_read, chroma_out);
      luma_count <= luma_count + {2'b0, luma_groups_in} - {2'b0, luma_pop};
      chroma_count <= chroma_count + {3'b0, data_stream[1]} - {2'b0, chroma_pop};
      luma_flight <= luma_flight + {2'b0, read_luma_now && luma_two, read_luma_now && !luma_two} - {2'b0, luma_groups_in};
      chroma_flight <= chroma_flight + {3'b0, read_chroma_now} - {3'b0, data_stream[1]};
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_queue
    logic luma_first;
    logic luma_second;
    logic luma_clk;
    logic chroma_clk;
    logic [31:0] luma_entry;
    logic [63:0] chroma_entry;

    assign luma_first = luma_write == 3'(slot);
    assign luma_second = data_two && luma_write + 3'd1 == 3'(slot);

    ibc_clock_gate u_luma_gate (
      .clk(clk),
      .enable(data_stream[0] && (luma_first || luma_second)),
      .test_enable(scan_en),
      .gated_clk(luma_clk)
    );

    ibc_clock_gate u_chroma_gate (
      .clk(clk),
      .enable(chroma_in && chroma_write == 3'(slot)),
      .test_enable(scan_en),
      .gated_clk(chroma_clk)
    );

    // the odd group of a packed word comes from the high macro
    always_ff @(posedge luma_clk or negedge rst_n) begin
      if (!rst_n) begin
        luma_entry <= '0;
      end else begin
        luma_entry <= luma_second || data_odd ? read_data[79:48] : read_data[31:0];
      end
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

  assign luma_arriving = luma_groups_in;
  assign chroma_arriving = data_stream[1];

  // F1: groups for alignment
  // the group registers are loaded here, beside the read queues, so that the long wire to
  // the spine starts at a flop and not at the queue select
  logic [31:0] luma_head;
  logic [31:0] luma_head_next;
  logic [63:0] far_chroma_head;
  logic [63:0] far_chroma_head_next;

  always_comb begin
    luma_head = '0;
    luma_head_next = '0;
    far_chroma_head = '0;
    far_chroma_head_next = '0;
    for (int slot = 0; slot < 8; slot++) begin
      luma_head = luma_head | (luma_entries[slot] & {32{luma_read[slot]}});
      luma_head_next = luma_head_next | (luma_entries[(slot + 1) % 8] & {32{luma_read[slot]}});
      far_chroma_head = far_chroma_head | (chroma_entries[slot] & {64{chroma_read[slot]}});
      far_chroma_head_next = far_chroma_head_next | (chroma_entries[(slot + 1) % 8] & {64{chroma_read[slot]}});
    end
  end

  logic f1_valid;
  logic f1_load_a;
  logic f1_a_from_head;
  logic f1_load_b;
  logic f1_b_from_head1;
  logic c1_valid;
  logic c1_load_a;
  logic c1_a_from_head;
  logic c1_load_b;
  logic c1_b_from_head1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_load_a <= 1'b0;
      f1_a_from_head <= 1'b0;
      f1_load_b <= 1'b0;
      f1_b_from_head1 <= 1'b0;
      c1_valid <= 1'b0;
      c1_load_a <= 1'b0;
      c1_a_from_head <= 1'b0;
      c1_load_b <= 1'b0;
      c1_b_from_head1 <= 1'b0;
    end else begin
      f1_valid <= luma_issue;
      c1_valid <= chroma_issue;
      if (luma_issue) begin
        f1_load_a <= luma_load_a;
        f1_a_from_head <= luma_a_from_head;
        f1_load_b <= luma_load_b;
        f1_b_from_head1 <= luma_b_from_head1;
      end
      if (chroma_issue) begin
        c1_load_a <= chroma_load_a;
        c1_a_from_head <= chroma_a_from_head;
        c1_load_b <= chroma_load_b;
        c1_b_from_head1 <= chroma_b_from_head1;
      end
    end
  end

  logic luma_a_clk;
  logic luma_b_clk;

  ibc_clock_gate u_luma_a_gate (
    .clk(clk),
    .enable(f1_valid && f1_load_a),
    .test_enable(scan_en),
    .gated_clk(luma_a_clk)
  );

  ibc_clock_gate u_luma_b_gate (
    .clk(clk),
    .enable(f1_valid && f1_load_b),
    .test_enable(scan_en),
    .gated_clk(luma_b_clk)
  );

  always_ff @(posedge luma_a_clk or negedge rst_n) begin
    if (!rst_n)
      luma_a_group <= '0;
    else
      luma_a_group <= f1_a_from_head ? luma_head : luma_b_group;
  end

  always_ff @(posedge luma_b_clk or negedge rst_n) begin
    if (!rst_n)
      luma_b_group <= '0;
    else
      luma_b_group <= f1_b_from_head1 ? luma_head_next : luma_head;
  end

  // in 4:4:4 the chroma groups arrive with the luma group of the step
  logic chroma_load_a_now;
  logic chroma_load_b_now;
  logic chroma_a_head;
  logic chroma_b_head1;
  logic chroma_a_clk;
  logic chroma_b_clk;
  assign chroma_load_a_now = chroma_420 ? c1_valid && c1_load_a : f1_valid && f1_load_a;
  assign chroma_load_b_now = chroma_420 ? c1_valid && c1_load_b : f1_valid && f1_load_b;
  assign chroma_a_head = chroma_420 ? c1_a_from_head : f1_a_from_head;
  assign chroma_b_head1 = chroma_420 ? c1_b_from_head1 : f1_b_from_head1;

  ibc_clock_gate u_chroma_a_gate (
    .clk(clk),
    .enable(chroma_load_a_now),
    .test_enable(scan_en),
    .gated_clk(chroma_a_clk)
  );

  ibc_clock_gate u_chroma_b_gate (
    .clk(clk),
    .enable(chroma_load_b_now),
    .test_enable(scan_en),
    .gated_clk(chroma_b_clk)
  );

  always_ff @(posedge chroma_a_clk or negedge rst_n) begin
    if (!rst_n)
      chroma_a_group <= '0;
    else
      chroma_a_group <= chroma_a_head ? far_chroma_head : chroma_b_group;
  end

  always_ff @(posedge chroma_b_clk or negedge rst_n) begin
    if (!rst_n)
      chroma_b_group <= '0;
    else
      chroma_b_group <= chroma_b_head1 ? far_chroma_head_next : far_chroma_head;
  end

endmodule
