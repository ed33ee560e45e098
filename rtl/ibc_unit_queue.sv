module ibc_unit_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [90:0] push_data,
  output logic        room,
  output logic [4:0]  write_pointer,
  input  logic        plan_next,
  output logic        plan_valid,
  output logic [4:0]  plan_pointer,
  output logic [84:0] plan_entry,
  input  logic        chroma_next,
  output logic        chroma_valid,
  output logic [4:0]  chroma_pointer,
  output logic [79:0] chroma_entry,
  input  logic        walk_next,
  output logic        walk_valid,
  output logic [4:0]  walk_pointer,
  output logic [88:0] walk_entry
);

  logic [90:0] entries [16];
  logic [4:0] plan_used;
  logic [4:0] chroma_used;
  logic [4:0] walk_used;
  logic [4:0] used;

  // the pointers count the units each reader has taken
  assign plan_used = write_pointer - plan_pointer;
  assign chroma_used = write_pointer - chroma_pointer;
  assign walk_used = write_pointer - walk_pointer;

  always_comb begin
    used = walk_used;
    if (plan_used > used)
      used = plan_used;
    if (chroma_used > used)
      used = chroma_used;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      plan_pointer <= '0;
      chroma_pointer <= '0;
      walk_pointer <= '0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {4'b0, push};
      plan_pointer <= plan_pointer + {4'b0, plan_next};
      chroma_pointer <= chroma_pointer + {4'b0, chroma_next};
      walk_pointer <= walk_pointer + {4'b0, walk_next};
      // one entry of margin covers the push that may be in progress
      room <= used < 5'd14;
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_entry
    logic entry_clk;
    ibc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer[3:0] == 4'(slot)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
    logic [90:0] entry;
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        entry <= '0;
      else
        entry <= push_data;
    end
    assign entries[slot] = entry;
  end

  // head registers
  // each reader takes its unit from a head register that is filled a cycle ahead. the
  // entries lie between three readers placed far apart, so the read mux gets a cycle of
  // its own. it is driven by a one-hot fetch select kept in four copies, one for each
  // quarter of the entry, so that a select line has about 23 loads and not 91.
  logic [4:0] plan_fetch;
  logic [4:0] chroma_fetch;
  logic [4:0] walk_fetch;
  logic [15:0] plan_select [4];
  logic [15:0] chroma_select [4];
  logic [15:0] walk_select [4];
  logic plan_refill;
  logic chroma_refill;
  logic walk_refill;
  logic [90:0] plan_word;
  logic [90:0] chroma_word;
  logic [90:0] walk_word;

  // a head is refilled only once empty, so that the selects do not wait on the
  // end-of-unit decision of a reader. a walked unit takes at least two cycles, so the
  // refill is ready in time. a skipped unit then takes two cycles instead of one, which
  // the plan and chroma readers can spare because they run ahead of luma.
  assign plan_refill = write_pointer != plan_fetch && !plan_valid;
  assign chroma_refill = write_pointer != chroma_fetch && !chroma_valid;
  assign walk_refill = write_pointer != walk_fetch && !walk_valid;

  always_comb begin
    plan_word = '0;
    chroma_word = '0;
    walk_word = '0;
    for (int slot = 0; slot < 16; slot++) begin
      for (int position = 0; position < 91; position++) begin
        plan_word[position] = plan_word[position] | (entries[slot][position] & plan_select[position / 23][slot]);
        chroma_word[position] = chroma_word[position] | (entries[slot][position] & chroma_select[position / 23][slot]);
        walk_word[position] = walk_word[position] | (entries[slot][position] & walk_select[position / 23][slot]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_fetch <= '0;
      chroma_fetch <= '0;
      walk_fetch <= '0;
      for (int quarter = 0; quarter < 4; quarter++) begin
        plan_select[quarter] <= 16'd1;
        chroma_select[quarter] <= 16'd1;
        walk_select[quarter] <= 16'd1;
      end
      plan_valid <= 1'b0;
      chroma_valid <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      if (plan_refill)
        plan_fetch <= plan_fetch + 5'd1;
      if (chroma_refill)
        chroma_fetch <= chroma_fetch + 5'd1;
      if (walk_refill)
        walk_fetch <= walk_fetch + 5'd1;
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (plan_refill)
          plan_select[quarter] <= {plan_select[quarter][14:0], plan_select[quarter][15]};
        if (chroma_refill)
          chroma_select[quarter] <= {chroma_select[quarter][14:0], chroma_select[quarter][15]};
        if (walk_refill)
          walk_select[quarter] <= {walk_select[quarter][14:0], walk_select[quarter][15]};
      end
      plan_valid <= plan_refill || (plan_valid && !plan_next);
      chroma_valid <= chroma_refill || (chroma_valid && !chroma_next);
      walk_valid <= walk_refill || (walk_valid && !walk_next);
    end
  end

  // each reader keeps the fields it uses
  logic plan_clk;
  logic chroma_clk;
  logic walk_clk;

  ibc_clock_gate u_plan_gate (.clk(clk), .enable(plan_refill), .test_enable(scan_en), .gated_clk(plan_clk));
  ibc_clock_gate u_chroma_gate (.clk(clk), .enable(chroma_refill), .test_enable(scan_en), .gated_clk(chroma_clk));
  ibc_clock_gate u_walk_gate (.clk(clk), .enable(walk_refill), .test_enable(scan_en), .gated_clk(walk_clk));

  always_ff @(posedge plan_clk or negedge rst_n) begin
    if (!rst_n)
      plan_entry <= '0;
    else
      plan_entry <= {plan_word[88:19], plan_word[14:0]};
  end

  always_ff @(posedge chroma_clk or negedge rst_n) begin
    if (!rst_n)
      chroma_entry <= '0;
    else
      chroma_entry <= {chroma_word[89], chroma_word[87:30], chroma_word[24:19], chroma_word[14:0]};
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n)
      walk_entry <= '0;
    else
      walk_entry <= {walk_word[90], walk_word[87:0]};
  end

endmodule
