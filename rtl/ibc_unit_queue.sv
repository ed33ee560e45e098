module ibc_unit_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [90:0] push_data,
  output logic        room,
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
  logic [4:0] write_pointer;
  logic [4:0] plan_used;
  logic [4:0] chroma_used;
  logic [4:0] walk_used;
  logic [4:0] used;

  assign plan_used = write_pointer - plan_pointer;
  assign chroma_used = write_pointer - chroma_pointer;
  assign walk_used = write_pointer - walk_pointer;
  assign plan_valid = plan_used != 5'd0;
  assign chroma_valid = chroma_used != 5'd0;
  assign walk_valid = walk_used != 5'd0;
  // each reader gets the fields it uses
  assign plan_entry = {entries[plan_pointer[3:0]][88:19], entries[plan_pointer[3:0]][14:0]};
  assign chroma_entry = {entries[chroma_pointer[3:0]][89], entries[chroma_pointer[3:0]][87:30],
                         entries[chroma_pointer[3:0]][24:19], entries[chroma_pointer[3:0]][14:0]};
  assign walk_entry = {entries[walk_pointer[3:0]][90], entries[walk_pointer[3:0]][87:0]};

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

endmodule
