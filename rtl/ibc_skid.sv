module ibc_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  // transfers and loads
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign head_load = (spare_valid && pop) || (push && (!out_valid || pop));
  assign spare_load = push && out_valid && !pop;

  assign head_valid_next = spare_valid || push || (out_valid && !pop);
  assign spare_valid_next = spare_valid ? !pop : spare_load;

  // occupancy
  // in_ready is low in reset and rises in the first cycle after it. in_open is the
  // next-cycle value of a port enable, so that in_ready stays a single flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next && in_open;
    end
  end

  // entry data
  ibc_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  ibc_clock_gate spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
