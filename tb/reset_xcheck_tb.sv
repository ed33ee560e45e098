`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real HALF_PERIOD = 4.235;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 6;
  localparam int CHECK_CYCLES = 400;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic [7:0]   scan_out;
  logic         cmd_ready;
  logic         res_ready;
  logic         pic_valid;
  logic [95:0]  pic_data;
  logic [9:0]   pic_x;
  logic [10:0]  pic_y;
  logic         ilf_valid;
  logic [95:0]  ilf_data;
  logic [9:0]   ilf_x;
  logic [10:0]  ilf_y;
  logic         fillreq_valid;
  logic         fillreq_chroma;
  logic [9:0]   fillreq_x;
  logic [10:0]  fillreq_y;
  logic [4:0]   fillreq_count;
  logic         fill_ready;
  logic [255:0] pt_out_data;
  logic [15:0]  pt_out_ctrl;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;

  lubeck_ibc dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(48'd0),
    .res_valid(1'b0),
    .res_ready(res_ready),
    .res_data(120'd0),
    .pic_valid(pic_valid),
    .pic_ready(1'b1),
    .pic_data(pic_data),
    .pic_x(pic_x),
    .pic_y(pic_y),
    .ilf_valid(ilf_valid),
    .ilf_ready(1'b1),
    .ilf_data(ilf_data),
    .ilf_x(ilf_x),
    .ilf_y(ilf_y),
    .fillreq_valid(fillreq_valid),
    .fillreq_ready(1'b1),
    .fillreq_chroma(fillreq_chroma),
    .fillreq_x(fillreq_x),
    .fillreq_y(fillreq_y),
    .fillreq_count(fillreq_count),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data(96'd0),
    .pt_in_data(256'd0),
    .pt_in_ctrl(16'd0),
    .pt_out_data(pt_out_data),
    .pt_out_ctrl(pt_out_ctrl),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1)
  );

  // clocks
  // both clocks change in the same process, so that a reg_clk edge and the clk
  // edge it is aligned to fall in the same time step without a delta between them.
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // control outputs
  localparam int OUTPUTS = 15;

  int unsigned failures;
  int unsigned outputs_failed;
  bit reported [OUTPUTS];

  task automatic check_known(input int index, input string name, input logic [15:0] value, input int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        outputs_failed++;
        $display("FAIL %s is unknown at cycle %0d after reset release", name, cycle);
      end
    end
  endtask

  task automatic check_outputs(input int cycle);
    check_known(0, "scan_out", 16'(scan_out), cycle);
    check_known(1, "cmd_ready", 16'(cmd_ready), cycle);
    check_known(2, "res_ready", 16'(res_ready), cycle);
    check_known(3, "pic_valid", 16'(pic_valid), cycle);
    check_known(4, "ilf_valid", 16'(ilf_valid), cycle);
    check_known(5, "fillreq_valid", 16'(fillreq_valid), cycle);
    check_known(6, "fill_ready", 16'(fill_ready), cycle);
    check_known(7, "pt_out_ctrl", pt_out_ctrl, cycle);
    check_known(8, "s_axi_awready", 16'(s_axi_awready), cycle);
    check_known(9, "s_axi_wready", 16'(s_axi_wready), cycle);
    check_known(10, "s_axi_bvalid", 16'(s_axi_bvalid), cycle);
    check_known(11, "s_axi_bresp", 16'(s_axi_bresp), cycle);
    check_known(12, "s_axi_arready", 16'(s_axi_arready), cycle);
    check_known(13, "s_axi_rvalid", 16'(s_axi_rvalid), cycle);
    check_known(14, "s_axi_rresp", 16'(s_axi_rresp), cycle);
  endtask

  // reset and check
  initial begin
    failures = 0;
    outputs_failed = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);

    // release away from a clock edge, as an asynchronous source would
    #(HALF_PERIOD / 2);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    for (int cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    if (failures == 0) begin
      $display("PASS reset_xcheck: control outputs known for %0d cycles from cycle %0d after reset release", CHECK_CYCLES, SETTLE_CYCLES);
      $finish;
    end
    $display("FAIL reset_xcheck: %0d unknown samples on %0d outputs", failures, outputs_failed);
    $fatal(1, "control outputs unknown after reset");
  end

endmodule
