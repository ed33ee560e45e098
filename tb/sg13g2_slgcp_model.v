// behavioural clock gate for Verilator runs, which do not read the kit's cell file
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg latched;
  always_latch if (!CLK) latched = GATE | SCE;
  assign GCLK = CLK & latched;
endmodule
