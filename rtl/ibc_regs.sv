module ibc_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // axi4-lite slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // configuration and actions
  output logic [5:0]  pic_width,
  output logic [4:0]  pic_height,
  output logic        chroma_420,
  output logic        start_pulse,
  output logic        clear_pulse,

  // core-domain status
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        err_outside,
  input  logic        err_not_ready,
  input  logic        err_command,
  input  logic [10:0] ctu_count,
  input  logic [15:0] error_count
);

  localparam logic [9:0]  ID_WORD = 10'h000;
  localparam logic [9:0]  PIC_SIZE_WORD = 10'h001;
  localparam logic [9:0]  CONTROL_WORD = 10'h002;
  localparam logic [9:0]  STATUS_WORD = 10'h003;
  localparam logic [9:0]  CTU_COUNT_WORD = 10'h004;
  localparam logic [9:0]  ERROR_COUNT_WORD = 10'h005;
  localparam logic [31:0] ID_VALUE = 32'h1BC0_0100;

  logic        address_held;
  logic [9:0]  write_word;
  logic        data_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_now;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // write channels
  // address and data are held until both are present. the write is applied in
  // the following cycle, and neither channel is accepted again until its
  // response has been taken.
  assign write_now = address_held && data_held;

  assign address_held_next = (address_held && !write_now) || (s_axi_awvalid && s_axi_awready);
  assign data_held_next = (data_held && !write_now) || (s_axi_wvalid && s_axi_wready);
  assign bvalid_next = write_now || (s_axi_bvalid && !s_axi_bready);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axi_awready <= !address_held_next && !bvalid_next;
      s_axi_wready <= !data_held_next && !bvalid_next;
      s_axi_bvalid <= bvalid_next;
      if (s_axi_awvalid && s_axi_awready) begin
        write_word <= s_axi_awaddr[11:2];
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
    end
  end

  // pic_size and control
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pic_width <= '0;
      pic_height <= '0;
      chroma_420 <= 1'b0;
      start_pulse <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      if (write_now && write_word == PIC_SIZE_WORD) begin
        if (write_strobe[0]) begin
          pic_width <= write_data[5:0];
        end
        if (write_strobe[1]) begin
          pic_height <= write_data[12:8];
        end
        if (write_strobe[2]) begin
          chroma_420 <= write_data[16];
        end
      end
      start_pulse <= write_now && write_word == CONTROL_WORD && write_strobe[0] && write_data[0];
      clear_pulse <= write_now && write_word == CONTROL_WORD && write_strobe[0] && write_data[1];
    end
  end

  // read channel
  // status, counters and error flags are clk flops. reg_clk is clk divided by
  // two with aligned edges, so they are read here without a synchronizer.
  always_comb begin
    read_value = '0;
    case (s_axi_araddr[11:2])
      ID_WORD: read_value = ID_VALUE;
      PIC_SIZE_WORD: read_value = {15'd0, chroma_420, 3'd0, pic_height, 2'd0, pic_width};
      STATUS_WORD: read_value = {25'd0, err_command, err_not_ready, err_outside, 2'd0, status_done, status_busy};
      CTU_COUNT_WORD: read_value = {21'd0, ctu_count};
      ERROR_COUNT_WORD: read_value = {16'd0, error_count};
      default: read_value = '0;
    endcase
  end

  assign rvalid_next = (s_axi_arvalid && s_axi_arready) || (s_axi_rvalid && !s_axi_rready);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      s_axi_arready <= !rvalid_next;
      s_axi_rvalid <= rvalid_next;
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_rdata <= read_value;
      end
    end
  end

endmodule
