`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_COMPARED = 128;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [47:0]  cmd_data;
  logic         res_valid;
  logic         res_ready;
  logic [119:0] res_data;
  logic         pic_valid;
  logic         pic_ready;
  logic [95:0]  pic_data;
  logic [9:0]   pic_x;
  logic [10:0]  pic_y;
  logic         ilf_valid;
  logic         ilf_ready;
  logic [95:0]  ilf_data;
  logic [9:0]   ilf_x;
  logic [10:0]  ilf_y;
  logic         fillreq_valid;
  logic         fillreq_ready;
  logic         fillreq_chroma;
  logic [9:0]   fillreq_x;
  logic [10:0]  fillreq_y;
  logic [4:0]   fillreq_count;
  logic         fill_valid;
  logic         fill_ready;
  logic [95:0]  fill_data;
  logic [255:0] pt_in_data;
  logic [15:0]  pt_in_ctrl;
  logic [255:0] pt_out_data;
  logic [15:0]  pt_out_ctrl;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  lubeck_ibc dut (.*);

  // shift clocks
  // Both clocks run at the 40 ns shift period in phase. At clk/2 the reg_clk
  // part of a chain would shift at half the rate of the clk part.
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  end

  bit   sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int   cycles;
  int   flops;
  int   failures;
  int   total_length;
  bit [31:0] lfsr;

  // The search uses while loops without an early return, because vvp 13
  // crashed at the end of a full-length run on the same search written as
  // nested for loops that return from inside.
  function automatic int chain_length(input int chain);
    int length;
    int delay;
    int cycle;
    bit match;
    length = -1;
    delay = 1;
    while (length < 0 && delay <= cycles - MIN_COMPARED) begin
      match = 1'b1;
      cycle = delay;
      while (match && cycle < cycles) begin
        if (seen[chain][cycle] !== logic'(sent[chain][cycle - delay])) begin
          match = 1'b0;
        end
        cycle++;
      end
      if (match) begin
        length = delay;
      end
      delay++;
    end
    return length;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("FAIL scan_shift: +flops not given");
      $fatal(1);
    end

    // chains are stitched to equal lengths, so every chain fits in this window
    cycles = (flops + CHAINS - 1) / CHAINS + 64 + 256;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles exceed the bench limit", cycles);
      $fatal(1);
    end

    // functional inputs idle
    {cmd_valid, cmd_data, res_valid, res_data, fill_valid, fill_data} = '0;
    {pt_in_data, pt_in_ctrl} = '0;
    {s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid} = '0;
    {s_axi_araddr, s_axi_arvalid} = '0;
    {pic_ready, ilf_ready, fillreq_ready, s_axi_bready, s_axi_rready} = '1;

    // reset with the synchronizers bypassed
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // shift
    lfsr = 32'hace1_2024;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[chain][cycle] = lfsr[0];
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // lengths
    failures = 0;
    total_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = chain_length(chain);
      if (length < 0) begin
        failures++;
        $display("FAIL chain %0d: pattern not seen on scan_out[%0d] within %0d cycles", chain, chain, cycles);
      end else begin
        total_length += length;
        $display("PASS chain %0d: %0d flops", chain, length);
      end
    end
    if (failures == 0 && total_length != flops) begin
      failures++;
      $display("FAIL scan_shift: chains hold %0d flops, the netlist has %0d", total_length, flops);
    end

    if (failures == 0) begin
      $display("PASS scan_shift: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
      $finish;
    end
    $display("FAIL scan_shift: %0d chains failed", failures);
    $fatal(1, "scan shift failed");
  end

endmodule
