module ibc_res_fifo #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [119:0] in_data,
  output logic         out_valid,
  output logic [119:0] out_data,
  input  logic         out_pop,
  output logic [4:0]   level
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [4:0] FULL_LEVEL = 5'(DEPTH);

  if (DEPTH < 8 || DEPTH > 16) begin : depth_check
    $error("ibc_res_fifo DEPTH must lie between 8 and 16");
  end

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [119:0]             entry_data [DEPTH];
  logic                     push;
  logic                     pop;
  logic [4:0]               level_next;

  assign push = in_valid && in_ready;
  assign pop = out_pop && out_valid;

  always_comb begin
    level_next = level;
    if (push && !pop) begin
      level_next = level + 5'd1;
    end else if (pop && !push) begin
      level_next = level - 5'd1;
    end
  end

  // pointers and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      level <= level_next;
      out_valid <= level_next != 5'd0;
      in_ready <= level_next != FULL_LEVEL;
    end
  end

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic         word_clk;
    logic [119:0] word;

    ibc_clock_gate gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= in_data;
    end

    assign entry_data[entry] = word;
  end

  assign out_data = entry_data[read_pointer];

endmodule
