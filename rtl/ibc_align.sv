module ibc_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         chroma_420,
  input  logic         luma_issue,
  input  logic         luma_ibc,
  input  logic         luma_half,
  input  logic         luma_parity,
  input  logic [1:0]   luma_shift,
  input  logic         luma_far_a,
  input  logic         luma_far_b,
  input  logic         chroma_issue,
  input  logic         chroma_half,
  input  logic         chroma_parity,
  input  logic [1:0]   chroma_offset,
  input  logic         chroma_far_a,
  input  logic         chroma_far_b,
  input  logic         chroma_dummy,
  input  logic         chroma_odd_x,
  input  logic         chroma_odd_y,
  input  logic         chroma_produce,
  input  logic [1:0]   chroma_row_log,
  input  logic [127:0] luma_capture,
  input  logic [127:0] cb_capture,
  input  logic [127:0] cr_capture,
  input  logic [31:0]  far_a_group,
  input  logic [31:0]  far_b_group,
  input  logic [63:0]  chroma_a_group,
  input  logic [63:0]  chroma_b_group,
  output logic [31:0]  luma_prediction,
  output logic [63:0]  chroma_prediction,
  input  logic         chroma_fifo_pop
);

  // the selects of F2 and C2 are decoded a stage early into one-hot lines, so that no
  // single flop fans out to every sample bit of the select.

  // source of a group: bit 4 the far group, bits 3 to 0 the capture word {half, odd}
  function automatic logic [4:0] group_source(input logic half, input logic odd, input logic far);
    group_source = far ? 5'b10000 : 5'(4'b0001 << {half, odd});
  endfunction

  function automatic logic [31:0] group_word(input logic [127:0] capture, input logic [4:0] source,
                                             input logic [31:0] far_word);
    group_word = far_word & {32{source[4]}};
    for (int word = 0; word < 4; word++)
      group_word = group_word | (capture[32*word +: 32] & {32{source[word]}});
  endfunction

  // eight samples of two adjacent groups, then the window starting at the one-hot offset
  function automatic logic [39:0] pick(input logic [31:0] first, input logic [31:0] second, input logic [3:0] offset);
    logic [63:0] samples;
    samples = {second, first};
    pick = '0;
    for (int start = 0; start < 4; start++)
      pick = pick | (40'(samples >> (8*start)) & {40{offset[start]}});
  endfunction

  // F1: luma step control
  logic f1_valid;
  logic f1_half;
  logic f1_parity;
  logic [1:0] f1_shift;
  logic f1_far_a;
  logic f1_far_b;
  logic f1_ibc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_half <= 1'b0;
      f1_parity <= 1'b0;
      f1_shift <= '0;
      f1_far_a <= 1'b0;
      f1_far_b <= 1'b0;
      f1_ibc <= 1'b0;
    end else begin
      f1_valid <= luma_issue;
      if (luma_issue) begin
        f1_half <= luma_half;
        f1_parity <= luma_parity;
        f1_shift <= luma_shift;
        f1_far_a <= luma_far_a;
        f1_far_b <= luma_far_b;
        f1_ibc <= luma_ibc;
      end
    end
  end

  // C1: chroma read control (4:2:0)
  logic c1_valid;
  logic c1_half;
  logic c1_parity;
  logic [1:0] c1_offset;
  logic c1_far_a;
  logic c1_far_b;
  logic c1_dummy;
  logic c1_odd_x;
  logic c1_odd_y;
  logic c1_produce;
  logic [1:0] c1_row_log;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_half <= 1'b0;
      c1_parity <= 1'b0;
      c1_offset <= '0;
      c1_far_a <= 1'b0;
      c1_far_b <= 1'b0;
      c1_dummy <= 1'b0;
      c1_odd_x <= 1'b0;
      c1_odd_y <= 1'b0;
      c1_produce <= 1'b0;
      c1_row_log <= '0;
    end else begin
      c1_valid <= chroma_issue;
      if (chroma_issue) begin
        c1_half <= chroma_half;
        c1_parity <= chroma_parity;
        c1_offset <= chroma_offset;
        c1_far_a <= chroma_far_a;
        c1_far_b <= chroma_far_b;
        c1_dummy <= chroma_dummy;
        c1_odd_x <= chroma_odd_x;
        c1_odd_y <= chroma_odd_y;
        c1_produce <= chroma_produce;
        c1_row_log <= chroma_row_log;
      end
    end
  end

  // F2 and C2 control
  logic f2_valid;
  logic [4:0] f2_first;
  logic [4:0] f2_second;
  logic [3:0] f2_shift;
  logic f2_ibc;
  logic c2_valid;
  logic [4:0] c2_first;
  logic [4:0] c2_second;
  logic [3:0] c2_offset;
  logic c2_dummy;
  logic c2_odd_x;
  logic c2_odd_y;
  logic c2_produce;
  logic [1:0] c2_row_log;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_first <= '0;
      f2_second <= '0;
      f2_shift <= '0;
      f2_ibc <= 1'b0;
      c2_valid <= 1'b0;
      c2_first <= '0;
      c2_second <= '0;
      c2_offset <= '0;
      c2_dummy <= 1'b0;
      c2_odd_x <= 1'b0;
      c2_odd_y <= 1'b0;
      c2_produce <= 1'b0;
      c2_row_log <= '0;
    end else begin
      f2_valid <= f1_valid;
      f2_ibc <= f1_ibc;
      f2_first <= group_source(f1_half, f1_parity, f1_far_a);
      f2_second <= group_source(f1_half, !f1_parity, f1_far_b);
      f2_shift <= 4'b0001 << f1_shift;
      c2_valid <= c1_valid;
      if (chroma_420) begin
        c2_first <= group_source(c1_half, c1_parity, c1_far_a);
        c2_second <= group_source(c1_half, !c1_parity, c1_far_b);
        c2_offset <= 4'b0001 << c1_offset;
      end else begin
        c2_first <= group_source(f1_half, f1_parity, f1_far_a);
        c2_second <= group_source(f1_half, !f1_parity, f1_far_b);
        c2_offset <= 4'b0001 << f1_shift;
      end
      c2_dummy <= c1_dummy;
      c2_odd_x <= c1_odd_x;
      c2_odd_y <= c1_odd_y;
      c2_produce <= c1_produce;
      c2_row_log <= c1_row_log;
    end
  end

  // F2: luma select
  logic [31:0] luma_first;
  logic [31:0] luma_second;
  logic [31:0] luma_window;
  assign luma_first = group_word(luma_capture, f2_first, far_a_group);
  assign luma_second = group_word(luma_capture, f2_second, far_b_group);
  assign luma_window = 32'(pick(luma_first, luma_second, f2_shift));

  // C2: chroma select, shared by the 4:4:4 step and the 4:2:0 chroma read
  logic [39:0] cb_window;
  logic [39:0] cr_window;
  assign cb_window = pick(group_word(cb_capture, c2_first, chroma_a_group[31:0]),
                          group_word(cb_capture, c2_second, chroma_b_group[31:0]),
                          c2_offset);
  assign cr_window = pick(group_word(cr_capture, c2_first, chroma_a_group[63:32]),
                          group_word(cr_capture, c2_second, chroma_b_group[63:32]),
                          c2_offset);

  // chroma results waiting for their luma step
  logic [31:0] fifo_entries [8];
  logic [31:0] chroma_fifo_head;

  // F2 to F4: luma and 4:4:4 chroma are delayed to F5
  // the prediction of a step without a vector is cleared here, on its way into the F5
  // register, because the adder that follows leaves no time for it
  logic [31:0] luma_f2;
  logic [31:0] luma_f3;
  logic ibc_f2;
  logic ibc_f3;
  logic [63:0] chroma_f2;
  logic [63:0] chroma_f3;
  logic luma_f2_clk;
  logic luma_f3_clk;
  logic luma_f4_clk;

  logic f3_valid;
  logic f4_valid;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
      f4_valid <= f3_valid;
    end
  end

  ibc_clock_gate u_luma_f2_gate (.clk(clk), .enable(f2_valid), .test_enable(scan_en), .gated_clk(luma_f2_clk));
  ibc_clock_gate u_luma_f3_gate (.clk(clk), .enable(f3_valid), .test_enable(scan_en), .gated_clk(luma_f3_clk));
  ibc_clock_gate u_luma_f4_gate (.clk(clk), .enable(f4_valid), .test_enable(scan_en), .gated_clk(luma_f4_clk));

  always_ff @(posedge luma_f2_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_f2 <= '0;
      chroma_f2 <= '0;
      ibc_f2 <= 1'b0;
    end else begin
      luma_f2 <= luma_window;
      chroma_f2 <= {cr_window[31:0], cb_window[31:0]};
      ibc_f2 <= f2_ibc;
    end
  end

  always_ff @(posedge luma_f3_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_f3 <= '0;
      chroma_f3 <= '0;
      ibc_f3 <= 1'b0;
    end else begin
      luma_f3 <= luma_f2;
      chroma_f3 <= chroma_f2;
      ibc_f3 <= ibc_f2;
    end
  end

  always_ff @(posedge luma_f4_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_prediction <= '0;
      chroma_prediction <= '0;
    end else begin
      luma_prediction <= ibc_f3 ? luma_f3 : 32'd0;
      if (!ibc_f3)
        chroma_prediction <= 64'd0;
      else if (chroma_420)
        chroma_prediction <= {16'd0, chroma_fifo_head[31:16], 16'd0, chroma_fifo_head[15:0]};
      else
        chroma_prediction <= chroma_f3;
    end
  end

  // C2 to C6: 4:2:0 chroma filter
  // pair sums per component: a and b feed output 0, c and d output 1
  logic [9:0] sum_a [2];
  logic [9:0] sum_b [2];
  logic [9:0] sum_c [2];
  logic [9:0] sum_d [2];
  logic [39:0] chroma_window [2];
  assign chroma_window[0] = c2_dummy ? 40'd0 : cb_window;
  assign chroma_window[1] = c2_dummy ? 40'd0 : cr_window;

  logic c3_valid;
  logic c3_odd_x;
  logic c3_odd_y;
  logic c3_produce;
  logic [1:0] c3_row_log;
  logic [9:0] c3_a [2];
  logic [9:0] c3_b [2];
  logic [9:0] c3_c [2];
  logic [9:0] c3_d [2];
  logic c3_clk;

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      if (c2_odd_x) begin
        sum_a[component] = {2'b0, chroma_window[component][15:8]} + {2'b0, chroma_window[component][23:16]};
        sum_b[component] = {2'b0, chroma_window[component][7:0]} + {2'b0, chroma_window[component][31:24]};
        sum_c[component] = {2'b0, chroma_window[component][23:16]} + {2'b0, chroma_window[component][31:24]};
        sum_d[component] = {2'b0, chroma_window[component][15:8]} + {2'b0, chroma_window[component][39:32]};
      end else begin
        sum_a[component] = {2'b0, chroma_window[component][7:0]};
        sum_b[component] = 10'd0;
        sum_c[component] = {2'b0, chroma_window[component][15:8]};
        sum_d[component] = 10'd0;
      end
    end
  end

  ibc_clock_gate u_c3_gate (.clk(clk), .enable(c2_valid && chroma_420), .test_enable(scan_en), .gated_clk(c3_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      c3_valid <= 1'b0;
    else
      c3_valid <= c2_valid && chroma_420;
  end

  always_ff @(posedge c3_clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_odd_x <= 1'b0;
      c3_odd_y <= 1'b0;
      c3_produce <= 1'b0;
      c3_row_log <= '0;
      for (int component = 0; component < 2; component++) begin
        c3_a[component] <= '0;
        c3_b[component] <= '0;
        c3_c[component] <= '0;
        c3_d[component] <= '0;
      end
    end else begin
      c3_odd_x <= c2_odd_x;
      c3_odd_y <= c2_odd_y;
      c3_produce <= c2_produce;
      c3_row_log <= c2_row_log;
      for (int component = 0; component < 2; component++) begin
        c3_a[component] <= sum_a[component];
        c3_b[component] <= sum_b[component];
        c3_c[component] <= sum_c[component];
        c3_d[component] <= sum_d[component];
      end
    end
  end

  // horizontal filter, a quarter of the HEVC sum: 9 (s1 + s2) - (s0 + s3), or 16 s
  logic [55:0] horizontal;
  always_comb begin
    for (int component = 0; component < 2; component++) begin
      if (c3_odd_x) begin
        horizontal[28*component +: 14] = {1'b0, c3_a[component], 3'b0} + {4'b0, c3_a[component]} - {4'b0, c3_b[component]};
        horizontal[28*component + 14 +: 14] = {1'b0, c3_c[component], 3'b0} + {4'b0, c3_c[component]} - {4'b0, c3_d[component]};
      end else begin
        horizontal[28*component +: 14] = {c3_a[component], 4'b0};
        horizontal[28*component + 14 +: 14] = {c3_c[component], 4'b0};
      end
    end
  end

  logic c4_valid;
  logic c4_odd_y;
  logic c4_produce;
  logic [3:0] c4_taps;
  logic [55:0] c4_current;
  logic c4_clk;

  ibc_clock_gate u_c4_gate (.clk(clk), .enable(c3_valid), .test_enable(scan_en), .gated_clk(c4_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      c4_valid <= 1'b0;
    else
      c4_valid <= c3_valid;
  end

  always_ff @(posedge c4_clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_odd_y <= 1'b0;
      c4_produce <= 1'b0;
      c4_taps <= '0;
      c4_current <= '0;
    end else begin
      c4_odd_y <= c3_odd_y;
      c4_produce <= c3_produce;
      c4_taps <= 4'b0001 << c3_row_log;
      c4_current <= horizontal;
    end
  end

  // earlier source rows: a read n places back is the same columns one row up
  logic [55:0] delay [24];
  logic delay_clk;
  logic [55:0] row_above;
  logic [55:0] two_above;
  logic [55:0] three_above;

  ibc_clock_gate u_delay_gate (.clk(clk), .enable(c4_valid), .test_enable(scan_en), .gated_clk(delay_clk));

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 24; slot++)
        delay[slot] <= '0;
    end else begin
      delay[0] <= c4_current;
      for (int slot = 1; slot < 24; slot++)
        delay[slot] <= delay[slot-1];
    end
  end

  // the taps sit 1, 2, 4 or 8 reads apart, one-hot in c4_taps
  always_comb begin
    row_above = '0;
    two_above = '0;
    three_above = '0;
    for (int spacing = 0; spacing < 4; spacing++) begin
      row_above = row_above | (delay[(1 << spacing) - 1] & {56{c4_taps[spacing]}});
      two_above = two_above | (delay[(2 << spacing) - 1] & {56{c4_taps[spacing]}});
      three_above = three_above | (delay[(3 << spacing) - 1] & {56{c4_taps[spacing]}});
    end
  end

  // vertical taps: p = rows -1 and 0 (weight 9), q = rows -2 and +1 (weight -1)
  logic c5_valid;
  logic c5_odd_y;
  logic [59:0] c5_p;
  logic [59:0] c5_q;
  logic [59:0] tap_p;
  logic [59:0] tap_q;
  logic c5_clk;

  always_comb begin
    for (int value = 0; value < 4; value++) begin
      if (c4_odd_y) begin
        tap_p[15*value +: 15] = 15'($signed(row_above[14*value +: 14])) + 15'($signed(two_above[14*value +: 14]));
        tap_q[15*value +: 15] = 15'($signed(three_above[14*value +: 14])) + 15'($signed(c4_current[14*value +: 14]));
      end else begin
        tap_p[15*value +: 15] = 15'($signed(two_above[14*value +: 14]));
        tap_q[15*value +: 15] = 15'd0;
      end
    end
  end

  ibc_clock_gate u_c5_gate (.clk(clk), .enable(c4_valid && c4_produce), .test_enable(scan_en), .gated_clk(c5_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      c5_valid <= 1'b0;
    else
      c5_valid <= c4_valid && c4_produce;
  end

  always_ff @(posedge c5_clk or negedge rst_n) begin
    if (!rst_n) begin
      c5_odd_y <= 1'b0;
      c5_p <= '0;
      c5_q <= '0;
    end else begin
      c5_odd_y <= c4_odd_y;
      c5_p <= tap_p;
      c5_q <= tap_q;
    end
  end

  logic c6_valid;
  logic [75:0] c6_p;
  logic [59:0] c6_q;
  logic [75:0] scaled_p;
  logic c6_clk;

  always_comb begin
    for (int value = 0; value < 4; value++) begin
      if (c5_odd_y)
        scaled_p[19*value +: 19] = {c5_p[15*value + 14], c5_p[15*value +: 15], 3'b0} + 19'($signed(c5_p[15*value +: 15]));
      else
        scaled_p[19*value +: 19] = {c5_p[15*value +: 15], 4'b0};
    end
  end

  ibc_clock_gate u_c6_gate (.clk(clk), .enable(c5_valid), .test_enable(scan_en), .gated_clk(c6_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      c6_valid <= 1'b0;
    else
      c6_valid <= c5_valid;
  end

  always_ff @(posedge c6_clk or negedge rst_n) begin
    if (!rst_n) begin
      c6_p <= '0;
      c6_q <= '0;
    end else begin
      c6_p <= scaled_p;
      c6_q <= c5_q;
    end
  end

  // round and clip: (r + 128) >> 8 with r a sixteenth of the HEVC sum
  logic [31:0] filtered;
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      logic signed [19:0] total;
      logic signed [11:0] rounded;
      total = 20'($signed(c6_p[19*value +: 19])) - 20'($signed(c6_q[15*value +: 15])) + 20'sd128;
      rounded = 12'(total >>> 8);
      if (rounded < 0)
        filtered[8*value +: 8] = 8'd0;
      else if (rounded > 12'sd255)
        filtered[8*value +: 8] = 8'd255;
      else
        filtered[8*value +: 8] = rounded[7:0];
    end
  end

  logic [2:0] fifo_write;
  logic [2:0] fifo_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      fifo_write <= fifo_write + {2'b0, c6_valid};
      fifo_read <= fifo_read + {2'b0, chroma_fifo_pop};
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_fifo
    logic entry_clk;
    ibc_clock_gate u_gate (
      .clk(clk),
      .enable(c6_valid && fifo_write == 3'(slot)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
    logic [31:0] entry;
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        entry <= '0;
      else
        entry <= filtered;
    end
    assign fifo_entries[slot] = entry;
  end

  assign chroma_fifo_head = fifo_entries[fifo_read];

endmodule
