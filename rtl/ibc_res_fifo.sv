module ibc_res_fifo #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_open,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [119:0] in_data,
  output logic         out_valid,
  output logic [119:0] out_data,
  input  logic         out_pop,
  output logic [4:0]   level,
  output logic         entering
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [5:0] FULL_LEVEL = 6'(DEPTH);

  if (DEPTH < 8 || DEPTH > 16) begin : depth_check
    $error("ibc_res_fifo DEPTH must lie between 8 and 16");
  end

  // port register
  // a word is captured at the port and enters the entries a cycle later. in_ready
  // counts it against the depth, so the entries always have room for it.
  logic         take;
  logic [119:0] port_data;
  logic         port_clk;

  assign take = in_valid && in_ready;

  ibc_clock_gate port_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0]         read_select;
  logic [119:0]             entry_data [DEPTH];
  logic                     pop;
  logic [4:0]               level_next;

  assign pop = out_pop && out_valid;

  always_comb begin
    level_next = level;
    if (entering && !pop) begin
      level_next = level + 5'd1;
    end else if (pop && !entering) begin
      level_next = level - 5'd1;
    end
  end

  // pointers and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      level <= '0;
      out_valid <= 1'b0;
      entering <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (entering) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      level <= level_next;
      out_valid <= level_next != 5'd0;
      entering <= take;
      in_ready <= in_open && ({1'b0, level_next} + {5'd0, take} < FULL_LEVEL);
    end
  end

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic         word_clk;
    logic [119:0] word;

    ibc_clock_gate gate (
      .clk(clk),
      .enable(entering && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= port_data;
    end

    assign entry_data[entry] = word;
  end

  // one-hot read select, because a binary pointer bit would drive hundreds of mux inputs
  always_comb begin
    out_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      out_data = out_data | (entry_data[entry] & {120{read_select[entry]}});
    end
  end

endmodule
