`timescale 1ns/1ps

module review_tb;

  // reduction xor rather than $isunknown, which Icarus gets wrong on concatenations

  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_CTUS = 8;
  localparam int PLANE_GROUPS = MAX_CTUS * 16;
  localparam int CHROMA_GROUPS = MAX_CTUS * 8;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PIC_SIZE = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_CTU_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR_COUNT = 12'h014;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [7:0] scan_out;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [47:0] cmd_data = '0;
  logic res_valid = 1'b0;
  logic res_ready;
  logic [119:0] res_data = '0;
  logic pic_valid;
  logic pic_ready = 1'b0;
  logic [95:0] pic_data;
  logic [9:0] pic_x;
  logic [10:0] pic_y;
  logic ilf_valid;
  logic ilf_ready = 1'b0;
  logic [95:0] ilf_data;
  logic [9:0] ilf_x;
  logic [10:0] ilf_y;
  logic fillreq_valid;
  logic fillreq_ready = 1'b0;
  logic fillreq_chroma;
  logic [9:0] fillreq_x;
  logic [10:0] fillreq_y;
  logic [4:0] fillreq_count;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [95:0] fill_data = '0;
  logic [255:0] pt_in_data = '0;
  logic [15:0] pt_in_ctrl = '0;
  logic [255:0] pt_out_data;
  logic [15:0] pt_out_ctrl;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  lubeck_ibc dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .pic_valid(pic_valid),
    .pic_ready(pic_ready),
    .pic_data(pic_data),
    .pic_x(pic_x),
    .pic_y(pic_y),
    .ilf_valid(ilf_valid),
    .ilf_ready(ilf_ready),
    .ilf_data(ilf_data),
    .ilf_x(ilf_x),
    .ilf_y(ilf_y),
    .fillreq_valid(fillreq_valid),
    .fillreq_ready(fillreq_ready),
    .fillreq_chroma(fillreq_chroma),
    .fillreq_x(fillreq_x),
    .fillreq_y(fillreq_y),
    .fillreq_count(fillreq_count),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .pt_in_data(pt_in_data),
    .pt_in_ctrl(pt_in_ctrl),
    .pt_out_data(pt_out_data),
    .pt_out_ctrl(pt_out_ctrl),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // run state
  string test = "distance";
  int seed = 1;
  real period_ns = 8.47;
  longint cycle = 0;
  longint cycle_limit = 400000;
  int failures = 0;
  bit armed = 1'b0;

  // flow of the neighbours, in percent of cycles
  int cmd_percent = 100;
  int res_percent = 100;
  int pic_percent = 100;
  int ilf_percent = 100;
  int fillreq_percent = 100;
  int fill_percent = 100;
  int stop_percent = 0;
  int stop_longest = 0;
  bit pic_stopped = 1'b0;
  bit ilf_stopped = 1'b0;
  bit stop_at_ctu_end = 1'b0;
  int pic_pause = 0;
  int ilf_pause = 0;

  // case data
  logic [31:0] header [10];
  logic [47:0] command_memory [MAX_COMMANDS];
  logic [119:0] residual_memory [MAX_WORDS];
  logic [119:0] word_memory [MAX_WORDS];
  string case_name = "";
  logic [31:0] pic_size_value = '0;
  int pic_width = 1;
  int pic_height = 1;
  bit chroma_420 = 1'b0;
  int command_count = 0;
  int residual_count = 0;
  int word_count = 0;
  logic [31:0] case_flags = '0;
  int case_ctus = 0;
  int ctu_words [MAX_CTUS * MAX_CTUS];
  int ctu_accepted [MAX_CTUS * MAX_CTUS];

  // stream progress
  bit stream_enable = 1'b0;
  bit checking = 1'b0;
  bit outputs_complete = 1'b0;
  int command_index = 0;
  int residual_index = 0;
  int pic_index = 0;
  int ilf_index = 0;
  longint progress_cycle = 0;
  bit picture_running = 1'b0;

  // memory fabric and reference fetch block
  logic [95:0] plane_memory [PLANE_GROUPS * MAX_CTUS * 64];
  logic [63:0] chroma_memory [CHROMA_GROUPS * MAX_CTUS * 32];
  bit request_chroma [$];
  int request_x [$];
  int request_y [$];
  int request_count [$];
  longint request_due [$];
  int fill_beat = 0;
  int fill_requests = 0;
  bit fillreq_checked = 1'b0;
  int fill_latency_low = 64;
  int fill_latency_high = 256;

  // reset state as seen from the ports
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic reg_sync1 = 1'b0;
  logic reg_sync2 = 1'b0;

  logic [271:0] through_history1 = '0;
  logic [271:0] through_history2 = '0;
  int through_filled = 0;

  function automatic void fail(input string message);
    failures++;
    $display("REVIEW FAIL %s (cycle %0d, case %s)", message, cycle, case_name);
    if (failures >= 20) begin
      $display("REVIEW FAIL stopped after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // clocks
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge reg_clk) begin
    reg_sync1 <= reg_rst_n;
    reg_sync2 <= reg_sync1;
  end

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      $finish;
    end
    if (picture_running && cycle - progress_cycle > 20000) begin
      fail($sformatf("no transfer for 20000 cycles (commands %0d/%0d, residuals %0d/%0d, pic %0d, ilf %0d of %0d)",
                     command_index, command_count, residual_index, residual_count, pic_index, ilf_index,
                     word_count));
      $finish;
    end
  end

  // parser
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        command_index++;
        progress_cycle = cycle;
      end
      if (!cmd_valid || cmd_ready) begin
        if (stream_enable && command_index < command_count && chance(cmd_percent)) begin
          cmd_valid <= 1'b1;
          cmd_data <= command_memory[command_index];
        end else begin
          cmd_valid <= 1'b0;
        end
      end
    end
  end

  // inverse transform
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        residual_index++;
        progress_cycle = cycle;
      end
      if (!res_valid || res_ready) begin
        if (stream_enable && residual_index < residual_count && chance(res_percent)) begin
          res_valid <= 1'b1;
          res_data <= residual_memory[residual_index];
        end else begin
          res_valid <= 1'b0;
        end
      end
    end
  end

  // stream consumers, with optional stops of random length
  always @(posedge clk) begin
    if (pic_pause > 0) begin
      pic_pause--;
    end else if (stop_percent != 0 && chance(stop_percent)) begin
      pic_pause = $urandom_range(stop_longest, 1);
    end
    if (ilf_pause > 0) begin
      ilf_pause--;
    end else if (stop_percent != 0 && chance(stop_percent)) begin
      ilf_pause = $urandom_range(stop_longest, 1);
    end
    if (stop_at_ctu_end && dut.stage_pic_valid && dut.stage_pic_ready && dut.stage_pic_data[117]) begin
      pic_pause = 60;
    end
    pic_ready <= !pic_stopped && pic_pause == 0 && chance(pic_percent);
    ilf_ready <= !ilf_stopped && ilf_pause == 0 && chance(ilf_percent);
    fillreq_ready <= chance(fillreq_percent);
  end

  function automatic void check_fill_request();
    int groups_per_ctu;
    int rows_per_ctu;
    int last_group;
    groups_per_ctu = fillreq_chroma ? 8 : 16;
    rows_per_ctu = fillreq_chroma ? 32 : 64;
    last_group = int'(fillreq_x) + int'(fillreq_count) - 1;
    if (fillreq_count == 0 || fillreq_count > 17) begin
      fail($sformatf("fill request count %0d", fillreq_count));
    end else if (last_group >= pic_width * groups_per_ctu || int'(fillreq_y) >= pic_height * rows_per_ctu) begin
      fail($sformatf("fill request outside the picture: x %0d y %0d count %0d", fillreq_x, fillreq_y,
                     fillreq_count));
    end else begin
      for (int column = int'(fillreq_x) / groups_per_ctu; column <= last_group / groups_per_ctu; column++) begin
        int ctu;
        ctu = int'(fillreq_y) / rows_per_ctu * pic_width + column;
        if (ctu_accepted[ctu] != ctu_words[ctu]) begin
          fail($sformatf("fill request x %0d y %0d count %0d reads CTU %0d with %0d of %0d steps accepted",
                         fillreq_x, fillreq_y, fillreq_count, ctu, ctu_accepted[ctu], ctu_words[ctu]));
        end
      end
    end
  endfunction

  function automatic void check_word(input string port, input int index, input logic [9:0] x, input logic [10:0] y,
                                     input logic [95:0] data);
    logic [119:0] expected;
    if (index >= word_count) begin
      fail($sformatf("%s word %0d beyond the %0d of the picture", port, index, word_count));
      return;
    end
    expected = word_memory[index];
    if (x != expected[105:96] || y != expected[116:106]) begin
      fail($sformatf("%s word %0d at x %0d y %0d, expected x %0d y %0d", port, index, x, y, expected[105:96],
                     expected[116:106]));
    end else if (expected[117] && data !== expected[95:0]) begin
      fail($sformatf("%s word %0d at x %0d y %0d: %024h, expected %024h", port, index, x, y, data,
                     expected[95:0]));
    end
  endfunction

  function automatic void store_word(input logic [9:0] x, input logic [10:0] y, input logic [95:0] data);
    int ctu;
    int chroma_index;
    if (int'(x) >= pic_width * 16 || int'(y) >= pic_height * 64) begin
      return;
    end
    ctu = int'(y) / 64 * pic_width + int'(x) / 16;
    ctu_accepted[ctu]++;
    plane_memory[int'(y) * PLANE_GROUPS + int'(x)] = data;
    if (chroma_420 && !y[0]) begin
      chroma_index = int'(y) / 2 * CHROMA_GROUPS + int'(x) / 2;
      if (x[0]) begin
        chroma_memory[chroma_index][31:16] = data[47:32];
        chroma_memory[chroma_index][63:48] = data[79:64];
      end else begin
        chroma_memory[chroma_index][15:0] = data[47:32];
        chroma_memory[chroma_index][47:32] = data[79:64];
      end
    end
  endfunction

  // output and fill request checks
  int pic_transfers = 0;
  int ilf_transfers = 0;
  int lead_of_ilf = 0;
  int lead_of_pic = 0;

  always @(posedge clk) begin
    if (checking && fillreq_valid && !fillreq_checked) begin
      check_fill_request();
      fillreq_checked = 1'b1;
    end
    if (fillreq_valid && fillreq_ready) begin
      fillreq_checked = 1'b0;
      progress_cycle = cycle;
    end
    if (checking && pic_valid && pic_ready) begin
      check_word("pic", pic_index, pic_x, pic_y, pic_data);
      store_word(pic_x, pic_y, pic_data);
      pic_index++;
      pic_transfers++;
      progress_cycle = cycle;
    end
    if (checking && ilf_valid && ilf_ready) begin
      check_word("ilf", ilf_index, ilf_x, ilf_y, ilf_data);
      ilf_index++;
      ilf_transfers++;
      progress_cycle = cycle;
    end
    if (ilf_transfers - pic_transfers > lead_of_ilf) begin
      lead_of_ilf = ilf_transfers - pic_transfers;
    end
    if (pic_transfers - ilf_transfers > lead_of_pic) begin
      lead_of_pic = pic_transfers - ilf_transfers;
    end
    if (checking && !outputs_complete && pic_index >= word_count && ilf_index >= word_count) begin
      outputs_complete = 1'b1;
    end
  end

  function automatic logic [95:0] fill_word(input bit chroma, input int x, input int y);
    logic [95:0] data;
    data = {$urandom, $urandom, $urandom};
    if (chroma) begin
      data[95:32] = chroma_memory[y * CHROMA_GROUPS + x];
    end else if (chroma_420) begin
      data[31:0] = plane_memory[y * PLANE_GROUPS + x][31:0];
    end else begin
      data = plane_memory[y * PLANE_GROUPS + x];
    end
    return data;
  endfunction

  // reference fetch block, reset with rst_n
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      request_chroma.delete();
      request_x.delete();
      request_y.delete();
      request_count.delete();
      request_due.delete();
      fill_beat = 0;
    end else begin
      if (fill_valid && fill_ready) begin
        fill_beat++;
        progress_cycle = cycle;
        if (fill_beat == request_count[0]) begin
          void'(request_chroma.pop_front());
          void'(request_x.pop_front());
          void'(request_y.pop_front());
          void'(request_count.pop_front());
          void'(request_due.pop_front());
          fill_beat = 0;
        end
      end
      if (checking && fillreq_valid && fillreq_ready) begin
        request_chroma.push_back(fillreq_chroma);
        request_x.push_back(int'(fillreq_x));
        request_y.push_back(int'(fillreq_y));
        request_count.push_back(int'(fillreq_count));
        request_due.push_back(cycle + longint'($urandom_range(fill_latency_high, fill_latency_low)));
        fill_requests++;
      end
      if (!fill_valid || fill_ready) begin
        if (request_count.size() != 0 && cycle >= request_due[0] && chance(fill_percent)) begin
          fill_valid <= 1'b1;
          fill_data <= fill_word(request_chroma[0], request_x[0] + fill_beat, request_y[0]);
        end else begin
          fill_valid <= 1'b0;
        end
      end
    end
  end

  // pass-through bus, driven and checked every cycle
  always @(posedge clk) begin
    if (through_filled >= 2 && {pt_out_ctrl, pt_out_data} !== through_history2) begin
      fail("pass-through output differs from the input two cycles earlier");
    end
    through_history2 = through_history1;
    through_history1 = {pt_in_ctrl, pt_in_data};
    if (through_filled < 2) begin
      through_filled++;
    end
    pt_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    pt_in_ctrl <= 16'($urandom);
  end

  // register manager, reset with reg_rst_n
  bit axi_aborted = 1'b0;

  always @(negedge reg_rst_n) begin
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    axi_aborted = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    @(posedge reg_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_bready <= 1'b1;
    while (1) begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        axi_aborted = 1'b1;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        s_axi_awvalid <= 1'b0;
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        s_axi_wvalid <= 1'b0;
        data_done = 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        if (!address_done || !data_done) begin
          fail("write response before the write was accepted");
        end
        s_axi_bready <= 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_aborted = 1'b0;
    data = 'x;
    @(posedge reg_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    s_axi_rready <= 1'b1;
    while (1) begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        axi_aborted = 1'b1;
        return;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        if (((^(s_axi_rdata)) === 1'bx)) begin
          fail($sformatf("read of %03h returned %h", address, s_axi_rdata));
        end
        s_axi_rready <= 1'b0;
        return;
      end
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (axi_aborted) begin
      fail($sformatf("read of %s aborted", what));
    end else if (data !== expected) begin
      fail($sformatf("%s read %08h, expected %08h", what, data, expected));
    end
  endtask

  // port rules through resets
  bit pic_defined = 1'b0;
  bit ilf_defined = 1'b0;
  bit fillreq_defined = 1'b0;

  always @(posedge clk) begin
    if (armed) begin
      if (((^({cmd_ready, res_ready, fill_ready, pic_valid, ilf_valid, fillreq_valid, scan_out})) === 1'bx)) begin
        fail($sformatf("unknown core handshake output: cmd_ready %b res_ready %b fill_ready %b pic_valid %b ilf_valid %b fillreq_valid %b scan_out %b",
                       cmd_ready, res_ready, fill_ready, pic_valid, ilf_valid, fillreq_valid, scan_out));
      end
      if (!core_sync2 && (cmd_ready || res_ready || fill_ready || pic_valid || ilf_valid || fillreq_valid)) begin
        fail("core port handshake high while the core is in reset");
      end
      if (pic_valid) pic_defined = 1'b1;
      if (ilf_valid) ilf_defined = 1'b1;
      if (fillreq_valid) fillreq_defined = 1'b1;
      if (pic_defined && ((^({pic_x, pic_y})) === 1'bx)) fail("pic_ position unknown");
      if (ilf_defined && ((^({ilf_x, ilf_y})) === 1'bx)) fail("ilf_ position unknown");
      if (fillreq_defined && ((^({fillreq_chroma, fillreq_x, fillreq_y, fillreq_count})) === 1'bx)) begin
        fail("fillreq_ request unknown");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (armed) begin
      if (((^({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp,
                      s_axi_rresp})) === 1'bx)) begin
        fail("unknown register port handshake output");
      end
      if (!reg_sync2 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("register port handshake high while the registers are in reset");
      end
    end
  end

  // issue, window writes and the distance of every dependent read
  // an issued step writes its window words at the end of the seventh cycle after its issue, so
  // a read of one of them is early when it is issued no more than seven cycles after the writer
  localparam int HISTORY = 16;
  longint luma_writer [4][512];
  longint chroma_writer [4][512];
  longint issued_distance [HISTORY + 1];
  longint held_distance [HISTORY + 1];
  longint chroma_issued_distance [HISTORY + 1];
  longint chroma_held_distance [HISTORY + 1];
  longint needless_holds = 0;
  longint chroma_needless_holds = 0;
  longint early_reads = 0;
  longint collisions = 0;
  longint chroma_collisions = 0;

  bit expect_half [$];
  bit [8:0] expect_address [$];
  bit expect_parity [$];
  bit expect_chroma [$];
  bit [8:0] expect_chroma_address [$];
  bit expect_chroma_parity [$];
  longint expect_cycle [$];

  function automatic void clear_writers();
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address++) begin
        luma_writer[bank][address] = -100;
        chroma_writer[bank][address] = -100;
      end
    end
    expect_half.delete();
    expect_address.delete();
    expect_parity.delete();
    expect_chroma.delete();
    expect_chroma_address.delete();
    expect_chroma_parity.delete();
    expect_cycle.delete();
  endfunction

  // needed words of a window read: the first group unless it is far, the second when the shift
  // uses it and it is not far
  function automatic longint luma_needs(input bit half, input bit parity, input bit [1:0] shift, input bit far_a,
                                        input bit far_b, input bit [8:0] even, input bit [8:0] odd);
    longint writer;
    longint latest;
    latest = -100;
    if (!far_a) begin
      writer = luma_writer[{half, parity}][parity ? odd : even];
      if (writer > latest) latest = writer;
    end
    if (shift != 0 && !far_b) begin
      writer = luma_writer[{half, !parity}][parity ? even : odd];
      if (writer > latest) latest = writer;
    end
    return latest;
  endfunction

  function automatic longint chroma_needs(input bit half, input bit parity, input bit need_b, input bit far_a,
                                          input bit far_b, input bit [8:0] even, input bit [8:0] odd);
    longint writer;
    longint latest;
    latest = -100;
    if (!far_a) begin
      writer = chroma_writer[{half, parity}][parity ? odd : even];
      if (writer > latest) latest = writer;
    end
    if (need_b && !far_b) begin
      writer = chroma_writer[{half, !parity}][parity ? even : odd];
      if (writer > latest) latest = writer;
    end
    return latest;
  endfunction

  // banks {lower odd, lower even, upper odd, upper even} that hold the words a read uses
  function automatic bit [3:0] bank_use(input bit half, input bit parity, input bit need_b, input bit far_a,
                                        input bit far_b);
    bit [1:0] pair;
    pair = 2'b00;
    if (!far_a) pair[parity] = 1'b1;
    if (need_b && !far_b) pair[!parity] = 1'b1;
    return half ? {pair, 2'b00} : {2'b00, pair};
  endfunction

  logic [3:0] luma_bank_read;
  logic [3:0] luma_bank_write;
  logic [3:0] cb_bank_read;
  logic [3:0] cr_bank_read;
  logic [3:0] cb_bank_write;
  logic [8:0] luma_write_address [4];
  logic [8:0] cb_write_address [4];
  logic [8:0] luma_read_address [4];
  logic [8:0] cb_read_address [4];
  assign luma_bank_read = {dut.u_window.u_bank_y_odd_lower.rd_en, dut.u_window.u_bank_y_even_lower.rd_en,
                           dut.u_window.u_bank_y_odd_upper.rd_en, dut.u_window.u_bank_y_even_upper.rd_en};
  assign luma_bank_write = {dut.u_window.u_bank_y_odd_lower.wr_en, dut.u_window.u_bank_y_even_lower.wr_en,
                            dut.u_window.u_bank_y_odd_upper.wr_en, dut.u_window.u_bank_y_even_upper.wr_en};
  assign cb_bank_read = {dut.u_window.u_bank_cb_odd_lower.rd_en, dut.u_window.u_bank_cb_even_lower.rd_en,
                         dut.u_window.u_bank_cb_odd_upper.rd_en, dut.u_window.u_bank_cb_even_upper.rd_en};
  assign cr_bank_read = {dut.u_window.u_bank_cr_odd_lower.rd_en, dut.u_window.u_bank_cr_even_lower.rd_en,
                         dut.u_window.u_bank_cr_odd_upper.rd_en, dut.u_window.u_bank_cr_even_upper.rd_en};
  assign cb_bank_write = {dut.u_window.u_bank_cb_odd_lower.wr_en, dut.u_window.u_bank_cb_even_lower.wr_en,
                          dut.u_window.u_bank_cb_odd_upper.wr_en, dut.u_window.u_bank_cb_even_upper.wr_en};
  assign luma_write_address[0] = dut.u_window.u_bank_y_even_upper.wr_addr;
  assign luma_write_address[1] = dut.u_window.u_bank_y_odd_upper.wr_addr;
  assign luma_write_address[2] = dut.u_window.u_bank_y_even_lower.wr_addr;
  assign luma_write_address[3] = dut.u_window.u_bank_y_odd_lower.wr_addr;
  assign cb_write_address[0] = dut.u_window.u_bank_cb_even_upper.wr_addr;
  assign cb_write_address[1] = dut.u_window.u_bank_cb_odd_upper.wr_addr;
  assign cb_write_address[2] = dut.u_window.u_bank_cb_even_lower.wr_addr;
  assign cb_write_address[3] = dut.u_window.u_bank_cb_odd_lower.wr_addr;
  assign luma_read_address[0] = dut.u_window.u_bank_y_even_upper.rd_addr;
  assign luma_read_address[1] = dut.u_window.u_bank_y_odd_upper.rd_addr;
  assign luma_read_address[2] = dut.u_window.u_bank_y_even_lower.rd_addr;
  assign luma_read_address[3] = dut.u_window.u_bank_y_odd_lower.rd_addr;
  assign cb_read_address[0] = dut.u_window.u_bank_cb_even_upper.rd_addr;
  assign cb_read_address[1] = dut.u_window.u_bank_cb_odd_upper.rd_addr;
  assign cb_read_address[2] = dut.u_window.u_bank_cb_even_lower.rd_addr;
  assign cb_read_address[3] = dut.u_window.u_bank_cb_odd_lower.rd_addr;

  // stall causes, taken from the checks formed in the cycle before
  longint luma_reads = 0;
  longint luma_window_issues = 0;
  longint chroma_reads = 0;
  longint chroma_window_issues = 0;
  longint conflict_holds = 0;
  longint resource_holds = 0;
  longint residual_holds = 0;
  longint output_holds = 0;
  longint far_holds = 0;
  longint chroma_result_holds = 0;
  longint chroma_conflict_holds = 0;
  longint stalled_read_cycles = 0;
  bit previous_residual_ok = 1'b1;
  bit previous_output_ok = 1'b1;
  bit previous_far_ok = 1'b1;
  bit previous_chroma_ok = 1'b1;

  always @(posedge clk) begin
    bit issue;
    bit valid;
    bit need;
    bit half;
    bit [5:0] row;
    bit [4:0] group;
    bit [8:0] address;
    bit [8:0] chroma_address;
    longint latest;
    int distance;
    bit [3:0] allowed;
    bit [3:0] used;

    issue = dut.u_cmd.u_walk.issue;
    valid = dut.u_cmd.u_walk.candidate_valid;
    need = dut.u_cmd.u_walk.candidate_need_window;
    half = dut.u_cmd.u_walk.candidate_half;

    if (core_sync2 && armed) begin
      // luma read enables in the cycle of the decision, for exactly the words the step takes
      // from the window, and never for a held step
      allowed = {{2{issue && need && half}}, {2{issue && need && !half}}};
      used = bank_use(half, dut.u_cmd.u_walk.candidate_parity, dut.u_cmd.u_walk.candidate_shift != 0,
                      dut.u_cmd.u_walk.candidate_far_a, dut.u_cmd.u_walk.candidate_far_b) & allowed;
      if (luma_bank_read != used) begin
        fail($sformatf("luma read enables %b with issue %b, window %b, half %b", luma_bank_read, issue, need, half));
      end
      if (!chroma_420 && cb_bank_read != used) begin
        fail($sformatf("4:4:4 chroma read enables %b with issue %b", cb_bank_read, issue));
      end
      if (cb_bank_read !== cr_bank_read) begin
        fail("Cb and Cr read enables differ");
      end
      luma_reads += (luma_bank_read != 0) ? 1 : 0;
      luma_window_issues += (issue && need) ? 1 : 0;
      if (valid && !issue && luma_bank_read != 0) begin
        stalled_read_cycles++;
      end

      // dependent reads against the writes still in flight
      latest = luma_needs(half, dut.u_cmd.u_walk.candidate_parity, dut.u_cmd.u_walk.candidate_shift,
                 dut.u_cmd.u_walk.candidate_far_a, dut.u_cmd.u_walk.candidate_far_b,
                 dut.u_cmd.u_walk.candidate_address_even, dut.u_cmd.u_walk.candidate_address_odd);
      distance = (latest < 0) ? HISTORY + 1 : int'(cycle - latest);
      if (valid && need && issue) begin
        if (distance <= 7) begin
          early_reads++;
          fail($sformatf("luma read issued %0d cycles after the step that writes it", distance));
        end else if (distance <= HISTORY) begin
          issued_distance[distance]++;
        end
      end
      if (valid && !issue) begin
        if (!dut.u_cmd.u_walk.resources_q) begin
          resource_holds++;
          if (!previous_residual_ok) residual_holds++;
          if (!previous_output_ok) output_holds++;
          if (!previous_far_ok) far_holds++;
          if (!previous_chroma_ok) chroma_result_holds++;
        end else begin
          conflict_holds++;
          if (distance <= 7) begin
            held_distance[distance]++;
          end else begin
            needless_holds++;
          end
        end
      end

      // the chroma reader of 4:2:0
      if (chroma_420) begin
        bit chroma_issue;
        bit chroma_need;
        bit chroma_half;
        chroma_issue = dut.u_cmd.u_chroma.issue;
        chroma_need = dut.u_cmd.u_chroma.candidate_need_window;
        chroma_half = dut.u_cmd.u_chroma.candidate_half;
        allowed = {{2{chroma_issue && chroma_need && chroma_half}}, {2{chroma_issue && chroma_need && !chroma_half}}};
        used = bank_use(chroma_half, dut.u_cmd.u_chroma.candidate_parity, dut.u_cmd.u_chroma.candidate_key_b_valid,
                        dut.u_cmd.u_chroma.candidate_far_a, dut.u_cmd.u_chroma.candidate_far_b) & allowed;
        if (cb_bank_read != used) begin
          fail($sformatf("chroma read enables %b with issue %b, window %b", cb_bank_read, chroma_issue, chroma_need));
        end
        chroma_reads += (cb_bank_read != 0) ? 1 : 0;
        chroma_window_issues += (chroma_issue && chroma_need) ? 1 : 0;
        latest = chroma_needs(chroma_half, dut.u_cmd.u_chroma.candidate_parity, dut.u_cmd.u_chroma.candidate_key_b_valid,
                     dut.u_cmd.u_chroma.candidate_far_a, dut.u_cmd.u_chroma.candidate_far_b,
                     dut.u_cmd.u_chroma.candidate_address_even, dut.u_cmd.u_chroma.candidate_address_odd);
        distance = (latest < 0) ? HISTORY + 1 : int'(cycle - latest);
        if (dut.u_cmd.u_chroma.candidate_valid && chroma_need && chroma_issue) begin
          if (distance <= 7) begin
            early_reads++;
            fail($sformatf("chroma read issued %0d cycles after the step that writes it", distance));
          end else if (distance <= HISTORY) begin
            chroma_issued_distance[distance]++;
          end
        end
        if (dut.u_cmd.u_chroma.candidate_valid && !chroma_issue && dut.u_cmd.u_chroma.ready_q && chroma_need) begin
          chroma_conflict_holds++;
          if (distance <= 7) begin
            chroma_held_distance[distance]++;
          end else begin
            chroma_needless_holds++;
          end
        end
      end

      // a read and a write of one word at the same edge, which the macro does not resolve
      for (int bank = 0; bank < 4; bank++) begin
        if (luma_bank_read[bank] && luma_bank_write[bank] && luma_read_address[bank] == luma_write_address[bank]) begin
          collisions++;
          if (collisions <= 3) begin
            $display("same-edge read and write: Y bank %0d address %0d at cycle %0d, shift %0d, first parity %0d",
                     bank, luma_read_address[bank], cycle, dut.u_cmd.u_walk.candidate_shift,
                     dut.u_cmd.u_walk.candidate_parity);
          end
        end
        if (cb_bank_read[bank] && cb_bank_write[bank] && cb_read_address[bank] == cb_write_address[bank]) begin
          chroma_collisions++;
        end
      end

      // every issued step writes its words seven cycles later
      while (expect_cycle.size() != 0 && expect_cycle[0] == cycle) begin
        int bank;
        bank = {expect_half[0], expect_parity[0]};
        if (!luma_bank_write[bank] || luma_write_address[bank] != expect_address[0]) begin
          fail($sformatf("luma write of bank %0d address %0d missing seven cycles after issue", bank,
                         expect_address[0]));
        end
        if (expect_chroma[0]) begin
          bank = {expect_half[0], expect_chroma_parity[0]};
          if (!cb_bank_write[bank] || cb_write_address[bank] != expect_chroma_address[0]) begin
            fail($sformatf("chroma write of bank %0d address %0d missing seven cycles after issue", bank,
                           expect_chroma_address[0]));
          end
        end
        void'(expect_half.pop_front());
        void'(expect_address.pop_front());
        void'(expect_parity.pop_front());
        void'(expect_chroma.pop_front());
        void'(expect_chroma_address.pop_front());
        void'(expect_chroma_parity.pop_front());
        void'(expect_cycle.pop_front());
      end
      if (expect_cycle.size() != 0 && expect_cycle[0] < cycle) begin
        fail("write expectation left behind");
      end

      // the issued step and the words it will write
      if (issue) begin
        row = dut.u_cmd.u_walk.candidate_y[5:0];
        group = dut.u_cmd.u_walk.candidate_x[4:0];
        address = {row[4:0], group[4:1]};
        luma_writer[{row[5], group[0]}][address] = cycle;
        chroma_address = chroma_420 ? {1'b0, row[4:1], 1'b0, group[4], group[3:2]} : address;
        if (!chroma_420) begin
          chroma_writer[{row[5], group[0]}][address] = cycle;
        end else if (!row[0]) begin
          chroma_writer[{row[5], group[1]}][chroma_address] = cycle;
        end
        expect_half.push_back(row[5]);
        expect_address.push_back(address);
        expect_parity.push_back(group[0]);
        expect_chroma.push_back(!chroma_420 || !row[0]);
        expect_chroma_address.push_back(chroma_address);
        expect_chroma_parity.push_back(chroma_420 ? group[1] : group[0]);
        expect_cycle.push_back(cycle + 7);
      end
    end

    previous_residual_ok = issue ? dut.u_cmd.u_walk.residual_ok_issue : dut.u_cmd.u_walk.residual_ok_stay;
    previous_output_ok = issue ? dut.u_cmd.u_walk.output_ok_issue : dut.u_cmd.u_walk.output_ok_stay;
    previous_far_ok = issue ? dut.u_cmd.u_walk.far_ok_issue
                    : valid ? dut.u_cmd.u_walk.far_ok_stay : dut.u_cmd.u_walk.far_ok_fresh;
    previous_chroma_ok = issue ? dut.u_cmd.u_walk.chroma_ok_issue
                       : valid ? dut.u_cmd.u_walk.chroma_ok_stay : dut.u_cmd.u_walk.chroma_ok_fresh;
  end

  // residual words leave the FIFO in F3
  longint residual_pops = 0;
  longint residual_last_word = 0;
  longint residual_underflows = 0;

  always @(posedge clk) begin
    if (core_sync2 && armed && dut.u_recon.stage_valid[2]) begin
      residual_pops++;
      if (!dut.u_res_fifo.out_valid) begin
        residual_underflows++;
        fail("a step reached F3 with no residual word in the FIFO");
      end else if (dut.u_res_fifo.level == 1 && !dut.u_res_fifo.entering) begin
        residual_last_word++;
      end
    end
  end

  // output buffer written in W1, drained by both ports
  int buffer_most = 0;
  longint buffer_full_cycles = 0;
  longint buffer_overflows = 0;

  always @(posedge clk) begin
    int used;
    if (core_sync2 && armed) begin
      used = dut.u_recon.pic_used > dut.u_recon.ilf_used ? dut.u_recon.pic_used : dut.u_recon.ilf_used;
      if (used > buffer_most) buffer_most = used;
      if (used == 8) buffer_full_cycles++;
      if (used > 8) begin
        buffer_overflows++;
        fail($sformatf("output buffer holds %0d entries", used));
      end
    end
  end

  // far group registers loaded in F1 from the read queues
  longint far_pops = 0;
  longint far_last_groups = 0;
  longint far_kept_after_gap = 0;
  longint far_underflows = 0;
  longint last_far_issue = 0;

  always @(posedge clk) begin
    if (core_sync2 && armed) begin
      if (dut.u_far.luma_pop > dut.u_far.luma_count) begin
        far_underflows++;
        fail($sformatf("far luma pop of %0d with %0d groups queued", dut.u_far.luma_pop, dut.u_far.luma_count));
      end
      if (dut.u_far.chroma_pop > dut.u_far.chroma_count) begin
        far_underflows++;
        fail($sformatf("far chroma pop of %0d with %0d groups queued", dut.u_far.chroma_pop,
                       dut.u_far.chroma_count));
      end
      if (dut.u_far.luma_pop != 0) begin
        far_pops++;
        if (dut.u_far.luma_pop == dut.u_far.luma_count) far_last_groups++;
      end
      if (dut.u_far.f1_valid && dut.u_far.f1_load_a) begin
        if (!dut.u_far.f1_a_from_head && cycle - last_far_issue > 1) far_kept_after_gap++;
        last_far_issue = cycle;
      end else if (dut.u_far.f1_valid && dut.u_far.f1_load_b) begin
        last_far_issue = cycle;
      end
    end
  end

  // cases
  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    if (!file_exists({directory, "header.hex"})) begin
      fail({"missing case ", name});
      $finish;
    end
    case_name = name;
    $readmemh({directory, "header.hex"}, header);
    pic_size_value = header[0];
    pic_width = int'(header[1]);
    pic_height = int'(header[2]);
    chroma_420 = header[3][0];
    command_count = int'(header[4]);
    residual_count = int'(header[5]);
    word_count = int'(header[6]);
    case_flags = header[7];
    case_ctus = int'(header[9]);
    if (pic_width > MAX_CTUS || pic_height > MAX_CTUS || command_count > MAX_COMMANDS
        || residual_count > MAX_WORDS || word_count > MAX_WORDS) begin
      fail({"case too large for the bench: ", name});
      $finish;
    end
    $readmemh({directory, "commands.hex"}, command_memory, 0, command_count - 1);
    $readmemh({directory, "residuals.hex"}, residual_memory, 0, residual_count - 1);
    $readmemh({directory, "words.hex"}, word_memory, 0, word_count - 1);
    for (int ctu = 0; ctu < MAX_CTUS * MAX_CTUS; ctu++) begin
      ctu_words[ctu] = 0;
      ctu_accepted[ctu] = 0;
    end
    for (int index = 0; index < word_count; index++) begin
      ctu_words[int'(word_memory[index][116:106]) / 64 * pic_width + int'(word_memory[index][105:96]) / 16]++;
    end
    command_index = 0;
    residual_index = 0;
    pic_index = 0;
    ilf_index = 0;
    outputs_complete = 1'b0;
    fillreq_checked = 1'b0;
    fill_requests = 0;
    clear_writers();
    checking = 1'b1;
    stream_enable = 1'b1;
  endtask

  task automatic begin_picture(input string name);
    load_case(name);
    axi_write(ADDRESS_PIC_SIZE, pic_size_value);
  endtask

  task automatic start_picture();
    axi_write(ADDRESS_CONTROL, START);
    progress_cycle = cycle;
    picture_running = 1'b1;
  endtask

  task automatic finish_picture();
    logic [31:0] status;
    while (!outputs_complete) begin
      @(posedge clk);
    end
    if (command_index != command_count) begin
      fail($sformatf("%0d of %0d commands accepted", command_index, command_count));
    end
    if (residual_index != residual_count) begin
      fail($sformatf("%0d of %0d residual words accepted", residual_index, residual_count));
    end
    for (int poll = 0; poll < 200; poll++) begin
      axi_read(ADDRESS_STATUS, status);
      if ((status & DONE) != 0) break;
    end
    if ((status & (BUSY | DONE)) != DONE) begin
      fail($sformatf("STATUS %08h at the end of the picture", status));
    end
    if ((status & 32'h70) != case_flags) begin
      fail($sformatf("STATUS error flags %02h, expected %02h", status & 32'h70, case_flags));
    end
    expect_register(ADDRESS_CTU_COUNT, case_ctus, "CTU_COUNT");
    picture_running = 1'b0;
    $display("case %s: %0d words, %0d fill requests", case_name, word_count, fill_requests);
  endtask

  task automatic run_picture(input string name);
    begin_picture(name);
    start_picture();
    finish_picture();
  endtask

  task automatic set_flow(input int residuals, input int consumers, input int stops, input int longest);
    res_percent = residuals;
    cmd_percent = residuals;
    pic_percent = consumers;
    ilf_percent = consumers;
    fillreq_percent = consumers;
    fill_percent = consumers;
    stop_percent = stops;
    stop_longest = longest;
  endtask

  function automatic void clear_counts();
    for (int index = 0; index <= HISTORY; index++) begin
      issued_distance[index] = 0;
      held_distance[index] = 0;
      chroma_issued_distance[index] = 0;
      chroma_held_distance[index] = 0;
    end
    needless_holds = 0;
    chroma_needless_holds = 0;
    early_reads = 0;
    collisions = 0;
    chroma_collisions = 0;
    luma_reads = 0;
    luma_window_issues = 0;
    chroma_reads = 0;
    chroma_window_issues = 0;
    conflict_holds = 0;
    resource_holds = 0;
    residual_holds = 0;
    output_holds = 0;
    far_holds = 0;
    chroma_result_holds = 0;
    chroma_conflict_holds = 0;
    stalled_read_cycles = 0;
    residual_pops = 0;
    residual_last_word = 0;
    buffer_most = 0;
    buffer_full_cycles = 0;
    far_pops = 0;
    far_last_groups = 0;
    far_kept_after_gap = 0;
    lead_of_ilf = 0;
    lead_of_pic = 0;
    pic_transfers = 0;
    ilf_transfers = 0;
  endfunction

  function automatic string histogram(input string what, input int which);
    string text;
    longint count;
    text = what;
    for (int index = 1; index <= HISTORY; index++) begin
      case (which)
        0: count = issued_distance[index];
        1: count = held_distance[index];
        2: count = chroma_issued_distance[index];
        default: count = chroma_held_distance[index];
      endcase
      if (count != 0) text = {text, $sformatf(" %0d:%0d", index, count)};
    end
    return text;
  endfunction

  // runs
  task automatic run_distance();
    string names [2];
    names[0] = "review_chain_444";
    names[1] = "review_chain_420";
    foreach (names[index]) begin
      clear_counts();
      run_picture(names[index]);
      $display("%s", histogram("luma reads issued at distance", 0));
      $display("%s", histogram("luma reads held by the scoreboard at distance", 1));
      $display("luma holds with no write in flight: %0d", needless_holds);
      if (chroma_420) begin
        $display("%s", histogram("chroma reads issued at distance", 2));
        $display("%s", histogram("chroma reads held by the scoreboard at distance", 3));
        $display("chroma holds with no write in flight: %0d", chroma_needless_holds);
      end
      $display("same-edge read and write of one word: %0d on Y banks, %0d on Cb banks", collisions,
               chroma_collisions);
      if (!chroma_420 && (held_distance[7] == 0 || issued_distance[8] == 0)) begin
        fail("no luma read held at distance 7 and issued at 8, so the binding case was not reached");
      end
      if (needless_holds != 0) begin
        fail($sformatf("%0d luma holds with no write in flight", needless_holds));
      end
      if (chroma_420 && chroma_held_distance[7] == 0) begin
        fail("no chroma read held at distance 7");
      end
    end
  endtask

  // every read of a bank pair enables both banks, so a word that the step does not use can be
  // read at the edge that writes it
  task automatic run_collision();
    string names [2];
    names[0] = "review_chain_444";
    names[1] = "review_chain_420";
    foreach (names[index]) begin
      clear_counts();
      run_picture(names[index]);
      $display("%s: same-edge read and write of one word: %0d on Y banks, %0d on Cb banks", case_name, collisions,
               chroma_collisions);
      if (collisions != 0 || chroma_collisions != 0) begin
        fail("a window word was read at the edge that writes it");
      end
    end
  endtask

  task automatic run_stall();
    string names [3];
    names[0] = "review_chain_444";
    names[1] = "review_far_444";
    names[2] = "review_far_420";
    set_flow(70, 80, 2, 12);
    foreach (names[index]) begin
      clear_counts();
      run_picture(names[index]);
      $display("%s: holds by the scoreboard %0d, by resources %0d (residuals %0d, output buffer %0d, far groups %0d, chroma results %0d)",
               case_name, conflict_holds, resource_holds, residual_holds, output_holds, far_holds,
               chroma_result_holds);
      $display("%s: luma reads %0d for %0d issued window steps, reads in held cycles %0d", case_name, luma_reads,
               luma_window_issues, stalled_read_cycles);
      if (chroma_420) begin
        $display("%s: chroma reads %0d for %0d issued chroma window reads, chroma holds by the scoreboard %0d",
                 case_name, chroma_reads, chroma_window_issues, chroma_conflict_holds);
      end
      if (luma_reads != luma_window_issues || chroma_reads != chroma_window_issues) begin
        fail("read enables and issued reads differ in number");
      end
      if (stalled_read_cycles != 0) begin
        fail("read enables raised in held cycles");
      end
    end
    if (residual_holds == 0 || output_holds == 0 || far_holds == 0) begin
      fail("a stall cause was not reached");
    end
  endtask

  task automatic run_residual();
    clear_counts();
    set_flow(35, 100, 0, 0);
    run_picture("review_chain_444");
    $display("residual pops %0d, with the last word of the FIFO %0d, underflows %0d, holds for residuals %0d",
             residual_pops, residual_last_word, residual_underflows, residual_holds);
    if (residual_last_word == 0) begin
      fail("no step took the last word of the FIFO, so the residual check never bound");
    end
  endtask

  task automatic run_output();
    // one port stopped for long stretches, then the other
    clear_counts();
    set_flow(100, 100, 0, 0);
    begin_picture("review_chain_444");
    start_picture();
    while (pic_index < 600) @(posedge clk);
    pic_stopped = 1'b1;
    repeat (300) @(posedge clk);
    pic_stopped = 1'b0;
    while (ilf_index < 1400) @(posedge clk);
    ilf_stopped = 1'b1;
    repeat (300) @(posedge clk);
    ilf_stopped = 1'b0;
    finish_picture();
    $display("output buffer: most entries %0d, cycles full %0d, overflows %0d", buffer_most, buffer_full_cycles,
             buffer_overflows);
    $display("FIGURE ilf_lead %0d", lead_of_ilf);
    $display("FIGURE pic_lead %0d", lead_of_pic);
    if (buffer_most != 8) begin
      fail("the output buffer never filled");
    end

    // both ports with random stops
    clear_counts();
    set_flow(100, 90, 3, 20);
    run_picture("review_chain_420");
    $display("output buffer with random stops: most entries %0d, cycles full %0d", buffer_most, buffer_full_cycles);
  endtask

  task automatic run_far();
    string names [2];
    names[0] = "review_far_444";
    names[1] = "review_far_420";
    set_flow(80, 75, 2, 10);
    foreach (names[index]) begin
      clear_counts();
      run_picture(names[index]);
      $display("%s: far pops %0d, taking the last queued group %0d, first group kept across a gap %0d, holds for far groups %0d",
               case_name, far_pops, far_last_groups, far_kept_after_gap, far_holds);
      if (far_kept_after_gap == 0 || far_last_groups == 0) begin
        fail("the far group registers were not exercised across a gap");
      end
    end
  endtask

  // the picture stream stops as the last step of a ctu leaves u_pic_stage, so the fills that
  // read that ctu must wait for it at the port
  task automatic run_pic_stage();
    set_flow(100, 100, 0, 0);
    fill_latency_low = 1;
    fill_latency_high = 8;
    stop_at_ctu_end = 1'b1;
    clear_counts();
    run_picture("review_above_right");
    $display("above-right case: %0d fill requests, pic lead %0d, ilf lead %0d", fill_requests, lead_of_pic,
             lead_of_ilf);
    stop_at_ctu_end = 1'b0;
    set_flow(100, 100, 6, 40);
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      clear_counts();
      run_picture("review_marker");
      $display("marker case: %0d fill requests, pic lead %0d, ilf lead %0d", fill_requests, lead_of_pic, lead_of_ilf);
    end
  endtask

  // a core reset alone in mid-picture, with the register port in use
  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] size;
    for (int offset = 0; offset < 3; offset++) begin
      set_flow(100, 100, 0, 0);
      begin_picture("review_far_444");
      size = pic_size_value;
      start_picture();
      while (request_count.size() == 0 || residual_index < 3100 + 300 * offset) @(posedge clk);
      $display("core reset with %0d fill requests open, pic_valid %b, ilf_valid %b, fillreq_valid %b",
               request_count.size(), pic_valid, ilf_valid, fillreq_valid);
      fork
        begin
          @(posedge clk);
          #(period_ns * 0.3);
          checking = 1'b0;
          stream_enable = 1'b0;
          picture_running = 1'b0;
          rst_n = 1'b0;
          repeat (3) @(posedge clk);

          // the parser and the inverse transform offer the next picture from the first cycle
          load_case("review_chain_420");
          repeat (3) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b1;
        end
        for (int read = 0; read < 8; read++) begin
          axi_read(ADDRESS_PIC_SIZE, value);
          if (value !== size) fail($sformatf("PIC_SIZE read %08h during a core reset", value));
        end
      join
      while (!core_sync2) @(posedge clk);
      repeat (3) begin
        @(posedge clk);
        if (cmd_valid && cmd_ready) fail("a command was taken before START");
        if (res_valid && res_ready) fail("a residual word was taken before START");
      end
      expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a core reset");
      expect_register(ADDRESS_CTU_COUNT, 32'h0, "CTU_COUNT after a core reset");
      expect_register(ADDRESS_ERROR_COUNT, 32'h0, "ERROR_COUNT after a core reset");
      expect_register(ADDRESS_PIC_SIZE, size, "PIC_SIZE after a core reset");
      axi_write(ADDRESS_PIC_SIZE, pic_size_value);
      start_picture();
      finish_picture();
    end

    // a START whose level spans the release of a core reset acts once or not at all
    for (int offset = -1; offset < 3; offset++) begin
      set_flow(100, 100, 0, 0);
      checking = 1'b0;
      stream_enable = 1'b0;
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      load_case("review_marker");
      axi_write(ADDRESS_PIC_SIZE, pic_size_value);
      fork
        axi_write(ADDRESS_CONTROL, START);
        begin
          if (offset < 0) begin
            @(posedge s_axi_awvalid);
          end else begin
            @(posedge dut.u_regs.address_held);
            repeat (offset) @(posedge clk);
          end
          #(period_ns * 0.3);
          rst_n = 1'b1;
        end
      join
      repeat (40) @(posedge clk);
      axi_read(ADDRESS_STATUS, value);
      $display("START with the core reset released %0d clk edges after the write address: %s", offset,
               (value & (BUSY | DONE)) != 0 ? "acted" : "lost");
      if ((value & (BUSY | DONE)) != 0) begin
        progress_cycle = cycle;
        picture_running = 1'b1;
        finish_picture();
        repeat (100) @(posedge clk);
        expect_register(ADDRESS_CTU_COUNT, case_ctus, "CTU_COUNT some time after the picture");
      end
    end

    // a START that acted, then a core reset on the next edges, starts nothing more
    for (int offset = 0; offset < 3; offset++) begin
      checking = 1'b0;
      stream_enable = 1'b0;
      load_case("review_marker");
      fork
        axi_write(ADDRESS_CONTROL, START);
        begin
          @(posedge dut.u_regs.start_pulse);
          repeat (offset) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          repeat (2) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b1;
        end
      join
      checking = 1'b0;
      stream_enable = 1'b0;
      repeat (40) @(posedge clk);
      axi_read(ADDRESS_STATUS, value);
      $display("core reset %0d clk edges after START: STATUS %08h", offset, value);
      if ((value & (BUSY | DONE)) != 0) begin
        fail($sformatf("STATUS %08h: a START acted again after a core reset", value));
      end
    end
  endtask

  // a register reset alone in mid-picture, with a read in flight, and a read in its first cycle
  task automatic run_reg_reset();
    logic [31:0] value;
    set_flow(90, 90, 1, 8);
    begin_picture("review_far_420");
    start_picture();
    while (pic_index < 2000) @(posedge clk);
    fork
      axi_read(ADDRESS_STATUS, value);
      begin
        @(posedge reg_clk);
        #(period_ns * 0.2);
        reg_rst_n = 1'b0;
      end
    join
    if (!axi_aborted) fail("the read in flight was not cut by the register reset");
    repeat (3) @(posedge reg_clk);
    #(period_ns * 0.3);
    reg_rst_n = 1'b1;

    // the manager's first read goes out as the port leaves reset
    while (!reg_sync1) @(posedge reg_clk);
    axi_read(ADDRESS_PIC_SIZE, value);
    if (value !== 32'h0) fail($sformatf("PIC_SIZE read %08h in the first cycle after a register reset", value));
    axi_read(ADDRESS_STATUS, value);
    if ((value & BUSY) == 0) fail($sformatf("STATUS %08h after a register reset in mid-picture", value));
    finish_picture();
    expect_register(ADDRESS_ERROR_COUNT, 32'h0, "ERROR_COUNT after a register reset");
    run_picture("review_chain_444");
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_writers();
    clear_counts();

    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    armed = 1'b1;
    expect_register(ADDRESS_ID, 32'h1BC0_0100, "ID");

    if (test == "distance") run_distance();
    else if (test == "collision") run_collision();
    else if (test == "stall") run_stall();
    else if (test == "residual") run_residual();
    else if (test == "output") run_output();
    else if (test == "far") run_far();
    else if (test == "pic_stage") run_pic_stage();
    else if (test == "core_reset") run_core_reset();
    else if (test == "reg_reset") run_reg_reset();
    else fail({"unknown test ", test});

    repeat (20) @(posedge clk);
    if (failures == 0) begin
      $display("REVIEW PASS %s", test);
    end else begin
      $display("REVIEW FAIL %s, %0d errors", test, failures);
    end
    $finish;
  end

endmodule
