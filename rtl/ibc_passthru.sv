module ibc_passthru (
  input  logic         clk,
  input  logic [271:0] in_data,
  output logic [271:0] out_data
);

  logic [271:0] south_stage;
  logic [271:0] north_stage;

  // no reset, because the bus must keep flowing through a core reset
  always_ff @(posedge clk) begin
    south_stage <= in_data;
    north_stage <= south_stage;
  end

  assign out_data = north_stage;

endmodule
