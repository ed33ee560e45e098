`timescale 1ns/1ps

// Replace the kit models of the scan flops in the scan shift simulation. Q
// changes 100 ps after the clock, so that a flop whose clock arrives through
// buffers or a clock gate, a few delta cycles late, still samples the old value
// of its neighbour in a zero-delay simulation.
module sg13g2_sdfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 SCE ? SCD : D;
    end
  end

endmodule

module sg13g2_sdfrbpq_2 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 SCE ? SCD : D;
    end
  end

endmodule
