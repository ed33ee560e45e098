module ibc_sram_1p (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  output logic [47:0] rd_data
);

  RM_IHPSG13_1P_256x48_c2_bm_bist sram (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(wr),
    .A_REN(!wr),
    .A_ADDR(addr),
    .A_DIN(wr_data),
    .A_BM({48{1'b1}}),
    .A_DOUT(rd_data),
    .A_DLY(1'b1),

    // bist off
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(48'd0),
    .A_BIST_BM(48'd0)
  );

endmodule
