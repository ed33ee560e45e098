module ibc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // assertion is synchronized as well as release, so rst_n_out only changes
  // just after a clock edge. the stages take no reset because the clock keeps
  // running while rst_n_in is held low.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
