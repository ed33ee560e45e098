module align_f1_shift_miter (
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic         chroma_fifo_pop
);

  logic [31:0] luma_gold;
  logic [31:0] luma_mutant;
  logic [63:0] chroma_gold;
  logic [63:0] chroma_mutant;

  // scan_en is held low in functional operation, so every clock gate follows its enable
  ibc_align gold (.scan_en(1'b0), .luma_prediction(luma_gold), .chroma_prediction(chroma_gold), .*);
  ibc_align_mutant mutant (.scan_en(1'b0), .luma_prediction(luma_mutant), .chroma_prediction(chroma_mutant), .*);

  // both copies start in reset
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @* if (!started) assume (!rst_n);

  // chroma_420 is the picture's format. It changes only at START, which acts
  // while no picture is in progress, so no chroma read is in C1 or C2 then.
  logic chroma_420_q = 1'b0;
  logic chroma_issue_1;
  logic chroma_issue_2;
  always @(posedge clk) chroma_420_q <= chroma_420;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_issue_1 <= 1'b0;
      chroma_issue_2 <= 1'b0;
    end else begin
      chroma_issue_1 <= chroma_issue;
      chroma_issue_2 <= chroma_issue_1;
    end
  end
  always @* if (chroma_420 != chroma_420_q) assume (!chroma_issue_1 && !chroma_issue_2);

  // Every register outside the mutated ones holds the same value in both
  // copies, and the mutated ones agree whenever a later stage loads from them.
  // This is what makes the output compare inductive.
  wire same_state =
    gold.f1_valid == mutant.f1_valid && gold.f1_half == mutant.f1_half && gold.f1_parity == mutant.f1_parity
    && gold.f1_far_a == mutant.f1_far_a && gold.f1_far_b == mutant.f1_far_b && gold.f1_ibc == mutant.f1_ibc
    && gold.c1_valid == mutant.c1_valid && gold.c1_half == mutant.c1_half && gold.c1_parity == mutant.c1_parity
    && gold.c1_offset == mutant.c1_offset && gold.c1_far_a == mutant.c1_far_a && gold.c1_far_b == mutant.c1_far_b
    && gold.c1_dummy == mutant.c1_dummy && gold.c1_odd_x == mutant.c1_odd_x && gold.c1_odd_y == mutant.c1_odd_y
    && gold.c1_produce == mutant.c1_produce && gold.c1_row_log == mutant.c1_row_log
    && gold.f2_valid == mutant.f2_valid && gold.f2_first == mutant.f2_first && gold.f2_second == mutant.f2_second
    && gold.f2_ibc == mutant.f2_ibc
    && gold.c2_valid == mutant.c2_valid && gold.c2_first == mutant.c2_first && gold.c2_second == mutant.c2_second
    && gold.c2_dummy == mutant.c2_dummy && gold.c2_odd_x == mutant.c2_odd_x && gold.c2_odd_y == mutant.c2_odd_y
    && gold.c2_produce == mutant.c2_produce && gold.c2_row_log == mutant.c2_row_log
    && gold.f3_valid == mutant.f3_valid && gold.f4_valid == mutant.f4_valid
    && gold.luma_f2 == mutant.luma_f2 && gold.luma_f3 == mutant.luma_f3
    && gold.chroma_f2 == mutant.chroma_f2 && gold.chroma_f3 == mutant.chroma_f3
    && gold.ibc_f2 == mutant.ibc_f2 && gold.ibc_f3 == mutant.ibc_f3
    && gold.luma_prediction == mutant.luma_prediction && gold.chroma_prediction == mutant.chroma_prediction
    && gold.c3_valid == mutant.c3_valid && gold.c3_odd_x == mutant.c3_odd_x && gold.c3_odd_y == mutant.c3_odd_y
    && gold.c3_produce == mutant.c3_produce && gold.c3_row_log == mutant.c3_row_log
    && gold.c3_a == mutant.c3_a && gold.c3_b == mutant.c3_b && gold.c3_c == mutant.c3_c && gold.c3_d == mutant.c3_d
    && gold.c4_valid == mutant.c4_valid && gold.c4_odd_y == mutant.c4_odd_y && gold.c4_produce == mutant.c4_produce
    && gold.c4_taps == mutant.c4_taps && gold.c4_current == mutant.c4_current && gold.delay == mutant.delay
    && gold.c5_valid == mutant.c5_valid && gold.c5_odd_y == mutant.c5_odd_y && gold.c5_p == mutant.c5_p
    && gold.c5_q == mutant.c5_q
    && gold.c6_valid == mutant.c6_valid && gold.c6_p == mutant.c6_p && gold.c6_q == mutant.c6_q
    && gold.fifo_write == mutant.fifo_write && gold.fifo_read == mutant.fifo_read
    && gold.fifo_entries == mutant.fifo_entries
    && chroma_issue_1 == gold.c1_valid && chroma_issue_2 == gold.c2_valid
    && (!gold.f1_valid || gold.f1_shift == mutant.f1_shift)
    && (!gold.f2_valid || gold.f2_shift == mutant.f2_shift)
    && (!(gold.f2_valid || chroma_420_q) || gold.c2_offset == mutant.c2_offset);

  always @* if (started) begin
    assert (same_state);
    assert (luma_gold == luma_mutant && chroma_gold == chroma_mutant);
  end

endmodule
