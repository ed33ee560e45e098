module ibc_sram_2p (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask
);

  // the macro has no collision handling. a read of the word being written in
  // the same cycle returns undefined data, and the caller must stall it.
  RM_IHPSG13_2P_512x32_c2_bm_bist sram (
    // port a reads
    .A_CLK(clk),
    .A_MEN(rd_en),
    .A_WEN(1'b0),
    .A_REN(rd_en),
    .A_ADDR(rd_addr),
    .A_DIN(32'd0),
    .A_BM(32'd0),
    .A_DOUT(rd_data),
    .A_DLY(1'b1),

    // port b writes
    .B_CLK(clk),
    .B_MEN(wr_en),
    .B_WEN(wr_en),
    .B_REN(1'b0),
    .B_ADDR(wr_addr),
    .B_DIN(wr_data),
    .B_BM(wr_mask),
    /* verilator lint_off PINCONNECTEMPTY */
    .B_DOUT(),
    /* verilator lint_on PINCONNECTEMPTY */
    .B_DLY(1'b1),

    // bist off
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
