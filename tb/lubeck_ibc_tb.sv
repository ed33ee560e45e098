`timescale 1ns/1ps

module lubeck_ibc_tb;

  localparam int MAX_COMMANDS = 32768;
  localparam int MAX_WORDS = 81920;
  localparam int MAX_CTUS = 16;
  localparam int PLANE_GROUPS = MAX_CTUS * 16;
  localparam int CHROMA_GROUPS = MAX_CTUS * 8;
  localparam int CTU_CYCLE_LIMIT = 1400;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PIC_SIZE = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_CTU_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR_COUNT = 12'h014;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] CLEAR_ERRORS = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] ERROR_FLAGS = 32'h70;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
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
  string test = "workload";
  int seed = 1;
  real period_ns = 8.47;
  longint cycle = 0;
  longint cycle_limit = 200000;
  int failures = 0;
  bit armed = 1'b0;
  bit random_flow = 1'b0;
  bit residual_bursts = 1'b0;
  int burst_words = 0;
  int burst_idle = 0;
  int ready_percent = 100;
  int valid_percent = 100;
  bit hold_outputs = 1'b0;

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
  int case_errors = 0;
  int case_ctus = 0;
  logic [31:0] span_memory [1];
  longint model_span = 0;
  logic [31:0] hold_memory [MAX_COMMANDS];
  bit command_holds = 1'b0;
  int ctu_words [MAX_CTUS * MAX_CTUS];
  int ctu_accepted [MAX_CTUS * MAX_CTUS];
  int ctu_filtered [MAX_CTUS * MAX_CTUS];
  longint ctu_end [MAX_CTUS * MAX_CTUS];
  logic [31:0] rate_memory [6];
  bit rate_case = 1'b0;
  int rate_first = 0;
  int rate_last = 0;
  int rate_width = 0;
  int rate_allowance = 0;

  // stream progress
  bit stream_enable = 1'b0;
  bit checking = 1'b0;
  bit start_written = 1'b0;
  bit picture_running = 1'b0;
  bit outputs_complete = 1'b0;
  int command_index = 0;
  int parser_words = 0;
  int residual_index = 0;
  int pic_index = 0;
  int ilf_index = 0;
  longint start_cycle = 0;
  longint end_cycle = 0;
  longint first_step_cycle = 0;
  longint step_span = 0;
  longint progress_cycle = 0;
  logic [31:0] expected_flags = '0;
  int expected_errors = 0;

  // memory fabric
  typedef struct {
    bit chroma;
    int x;
    int y;
    int count;
    longint due;
  } fill_request_t;

  logic [95:0] plane_memory [PLANE_GROUPS * MAX_CTUS * 64];
  logic [63:0] chroma_memory [CHROMA_GROUPS * MAX_CTUS * 32];
  fill_request_t fill_queue [$];
  int fill_beat = 0;
  int fill_requests = 0;
  int fill_latency_low = 64;
  int fill_latency_high = 256;
  bit fillreq_checked = 1'b0;

  // register manager
  typedef enum int {
    AXI_IDLE,
    AXI_WRITE,
    AXI_WRITE_RESPONSE,
    AXI_READ,
    AXI_READ_RESPONSE
  } axi_state_t;

  axi_state_t axi_state = AXI_IDLE;
  bit axi_request = 1'b0;
  bit axi_request_write = 1'b0;
  logic [11:0] axi_request_address = '0;
  logic [31:0] axi_request_data = '0;
  logic [3:0] axi_request_strobe = '0;
  logic [31:0] axi_read_data = '0;
  bit axi_aborted = 1'b0;
  bit axi_address_done = 1'b0;
  bit axi_data_done = 1'b0;
  int axi_address_wait = 0;
  int axi_data_wait = 0;
  bit axi_request_posted = 1'b0;
  bit hold_write_response = 1'b0;
  int write_responses_due = 0;
  int write_addresses = 0;
  int write_data_beats = 0;
  int write_responses = 0;

  // reset state of the block as seen from its ports
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic reg_sync1 = 1'b1;
  logic reg_sync2 = 1'b1;

  logic [271:0] through_history1 = '0;
  logic [271:0] through_history2 = '0;
  int through_filled = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, case %s)", message, cycle, case_name);
    if (failures >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [31:0] random_bits();
    return $urandom;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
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

  // watchdogs
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (picture_running && cycle - progress_cycle > 20000) begin
      fail($sformatf("no transfer for 20000 cycles (commands %0d/%0d, residuals %0d/%0d, pic %0d, ilf %0d of %0d)",
                     command_index, command_count, residual_index, residual_count, pic_index, ilf_index,
                     word_count));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // flow levels for the backpressure run
  always @(posedge clk) begin
    if (random_flow && cycle % 500 == 0) begin
      case ($urandom_range(3, 0))
        0: ready_percent = 15;
        1: ready_percent = 50;
        2: ready_percent = 85;
        default: ready_percent = 100;
      endcase
      valid_percent = $urandom_range(100, 40);
    end
  end

  // parser
  // a held command waits until pic_ has taken the words on its line of holds.hex. the parser
  // counts them itself, because pic_index moves in another process on the same edge.
  function automatic bit command_held();
    return command_holds && parser_words < int'(hold_memory[command_index]);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        command_index++;
        progress_cycle = cycle;
      end
      if (checking && pic_valid && pic_ready) begin
        parser_words++;
      end
      if (!cmd_valid || cmd_ready) begin
        if (stream_enable && command_index < command_count && !command_held()
            && (!random_flow || chance(valid_percent))) begin
          cmd_valid <= 1'b1;
          cmd_data <= command_memory[command_index];
        end else begin
          cmd_valid <= 1'b0;
        end
      end
    end
  end

  // residual bursts of 1 to 12 words, 4 to 40 idle cycles apart
  function automatic bit residual_offered();
    if (!residual_bursts) begin
      return !random_flow || chance(valid_percent);
    end
    if (burst_idle != 0) begin
      burst_idle--;
      return 1'b0;
    end
    if (burst_words == 0) begin
      burst_words = $urandom_range(12, 1);
    end
    burst_words--;
    if (burst_words == 0) begin
      burst_idle = $urandom_range(40, 4);
    end
    return 1'b1;
  endfunction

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
        if (stream_enable && residual_index < residual_count && residual_offered()) begin
          res_valid <= 1'b1;
          res_data <= residual_memory[residual_index];
        end else begin
          res_valid <= 1'b0;
        end
      end
    end
  end

  // stream consumers
  always @(posedge clk) begin
    pic_ready <= !hold_outputs && (!random_flow || chance(ready_percent));
    ilf_ready <= !hold_outputs && (!random_flow || chance(ready_percent));
    fillreq_ready <= !hold_outputs && (!random_flow || chance(ready_percent));
  end

  always @(posedge clk) begin
    if (armed && cmd_valid && cmd_ready && !start_written) begin
      fail("command accepted while no picture was started");
    end
  end

  function automatic void check_fill_request();
    int groups_per_ctu;
    int rows_per_ctu;
    int last_group;
    if (fillreq_chroma && !chroma_420) begin
      fail("chroma fill request in a 4:4:4 picture");
    end
    groups_per_ctu = fillreq_chroma ? 8 : 16;
    rows_per_ctu = fillreq_chroma ? 32 : 64;
    last_group = int'(fillreq_x) + int'(fillreq_count) - 1;
    if (fillreq_count == 0 || fillreq_count > 17) begin
      fail($sformatf("fill request count %0d", fillreq_count));
    end else if (last_group >= pic_width * groups_per_ctu || int'(fillreq_y) >= pic_height * rows_per_ctu) begin
      fail($sformatf("fill request outside the picture: chroma %0d x %0d y %0d count %0d", fillreq_chroma,
                     fillreq_x, fillreq_y, fillreq_count));
    end else begin
      for (int column = int'(fillreq_x) / groups_per_ctu; column <= last_group / groups_per_ctu; column++) begin
        int ctu;
        ctu = int'(fillreq_y) / rows_per_ctu * pic_width + column;
        if (ctu_accepted[ctu] != ctu_words[ctu]) begin
          fail($sformatf("fill request chroma %0d x %0d y %0d count %0d reads CTU %0d with %0d of %0d steps accepted",
                         fillreq_chroma, fillreq_x, fillreq_y, fillreq_count, ctu, ctu_accepted[ctu],
                         ctu_words[ctu]));
        end
      end
    end
  endfunction

  function automatic string wrong_components(input logic [95:0] data, input logic [95:0] expected);
    string names;
    names = "";
    for (int component = 0; component < 3; component++) begin
      if (data[32 * component +: 32] != expected[32 * component +: 32]) begin
        names = $sformatf("%s %0d", names, component);
      end
    end
    return names;
  endfunction

  function automatic void check_word(input string port, input int index, input logic [9:0] x, input logic [10:0] y,
                                     input logic [95:0] data);
    logic [119:0] expected;
    if (index >= word_count) begin
      fail($sformatf("%s word %0d beyond the %0d of the picture (x %0d y %0d)", port, index, word_count, x, y));
      return;
    end
    expected = word_memory[index];
    if (x != expected[105:96] || y != expected[116:106]) begin
      fail($sformatf("%s word %0d at x %0d y %0d, expected x %0d y %0d", port, index, x, y, expected[105:96],
                     expected[116:106]));
    end else if (expected[117] && data != expected[95:0]) begin
      fail($sformatf("%s word %0d at x %0d y %0d, components%s wrong: %024h, expected %024h", port, index, x, y,
                     wrong_components(data, expected[95:0]), data, expected[95:0]));
    end
  endfunction

  function automatic int word_ctu(input logic [9:0] x, input logic [10:0] y);
    if (int'(x) >= pic_width * 16 || int'(y) >= pic_height * 64) begin
      return -1;
    end
    return int'(y) / 64 * pic_width + int'(x) / 16;
  endfunction

  // a CTU ends when the later of the two ports takes its last step
  function automatic void count_end(input int ctu);
    if (ctu_accepted[ctu] == ctu_words[ctu] && ctu_filtered[ctu] == ctu_words[ctu]) begin
      ctu_end[ctu] = cycle;
    end
  endfunction

  function automatic void count_filtered(input logic [9:0] x, input logic [10:0] y);
    int ctu;
    ctu = word_ctu(x, y);
    if (ctu >= 0) begin
      ctu_filtered[ctu]++;
      count_end(ctu);
    end
  endfunction

  function automatic void store_word(input logic [9:0] x, input logic [10:0] y, input logic [95:0] data);
    int ctu;
    int chroma_index;
    ctu = word_ctu(x, y);
    if (ctu < 0) begin
      return;
    end
    ctu_accepted[ctu]++;
    count_end(ctu);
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

  // output checks and fill request checks
  always @(posedge clk) begin
    // a fill request is judged by the steps accepted before it was raised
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
      if (pic_index == 0) begin
        first_step_cycle = cycle;
      end
      step_span = cycle - first_step_cycle + 1;
      pic_index++;
      progress_cycle = cycle;
    end
    if (checking && ilf_valid && ilf_ready) begin
      check_word("ilf", ilf_index, ilf_x, ilf_y, ilf_data);
      count_filtered(ilf_x, ilf_y);
      ilf_index++;
      progress_cycle = cycle;
    end
    if (checking && !outputs_complete && pic_index >= word_count && ilf_index >= word_count) begin
      outputs_complete = 1'b1;
      end_cycle = cycle;
    end
  end

  function automatic logic [95:0] fill_word(input fill_request_t request, input int beat);
    int x;
    logic [95:0] data;
    x = request.x + beat;
    data = {random_bits(), random_bits(), random_bits()};
    if (request.chroma) begin
      data[95:32] = chroma_memory[request.y * CHROMA_GROUPS + x];
    end else if (chroma_420) begin
      data[31:0] = plane_memory[request.y * PLANE_GROUPS + x][31:0];
    end else begin
      data = plane_memory[request.y * PLANE_GROUPS + x];
    end
    return data;
  endfunction

  // reference fetch block
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_queue.delete();
      fill_beat = 0;
    end else begin
      if (fill_valid && fill_ready) begin
        fill_beat++;
        progress_cycle = cycle;
        if (fill_beat == fill_queue[0].count) begin
          void'(fill_queue.pop_front());
          fill_beat = 0;
        end
      end
      if (checking && fillreq_valid && fillreq_ready && fillreq_count != 0) begin
        fill_request_t request;
        request.chroma = fillreq_chroma;
        request.x = int'(fillreq_x);
        request.y = int'(fillreq_y);
        request.count = int'(fillreq_count);
        request.due = cycle + longint'($urandom_range(fill_latency_high, fill_latency_low));
        fill_queue.push_back(request);
        fill_requests++;
      end
      if (!fill_valid || fill_ready) begin
        if (fill_queue.size() != 0 && cycle >= fill_queue[0].due && (!random_flow || chance(valid_percent))) begin
          fill_valid <= 1'b1;
          fill_data <= fill_word(fill_queue[0], fill_beat);
        end else begin
          fill_valid <= 1'b0;
        end
      end
    end
  end

  // pass-through bus, driven and checked every cycle
  always @(posedge clk) begin
    if (through_filled >= 2 && {pt_out_ctrl, pt_out_data} !== through_history2) begin
      fail($sformatf("pass-through output %h, expected %h", {pt_out_ctrl, pt_out_data}, through_history2));
    end
    through_history2 = through_history1;
    through_history1 = {pt_in_ctrl, pt_in_data};
    if (through_filled < 2) begin
      through_filled++;
    end
    pt_in_data <= {random_bits(), random_bits(), random_bits(), random_bits(), random_bits(), random_bits(),
                   random_bits(), random_bits()};
    pt_in_ctrl <= 16'(random_bits());
  end

  // register manager, reset with reg_rst_n
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      if (axi_state != AXI_IDLE) begin
        axi_aborted = 1'b1;
        axi_request = 1'b0;
      end
      axi_state = AXI_IDLE;
      write_responses_due = 0;
    end else begin
      s_axi_bready <= !hold_write_response && (!random_flow || chance(ready_percent));
      s_axi_rready <= !random_flow || chance(ready_percent);

      // responses of posted writes come first, in order
      if (s_axi_bvalid && s_axi_bready && write_responses_due != 0) begin
        if (s_axi_bresp != 2'b00) begin
          fail($sformatf("write response %0d", s_axi_bresp));
        end
        write_responses_due--;
      end else if (s_axi_bvalid && s_axi_bready && axi_state != AXI_WRITE_RESPONSE) begin
        fail("write response without a write");
      end
      if (s_axi_rvalid && s_axi_rready && axi_state != AXI_READ_RESPONSE) begin
        fail("read response without a read");
      end

      if (axi_state == AXI_IDLE && axi_request) begin
        axi_address_done = 1'b0;
        axi_data_done = 1'b0;
        axi_address_wait = random_flow ? $urandom_range(3, 0) : 0;
        axi_data_wait = random_flow ? $urandom_range(3, 0) : 0;
        axi_state = axi_request_write ? AXI_WRITE : AXI_READ;
      end

      case (axi_state)
        AXI_WRITE: begin
          if (s_axi_awvalid && s_axi_awready) begin
            s_axi_awvalid <= 1'b0;
            axi_address_done = 1'b1;
          end else if (!axi_address_done && !s_axi_awvalid) begin
            if (axi_address_wait == 0) begin
              s_axi_awvalid <= 1'b1;
              s_axi_awaddr <= axi_request_address;
            end else begin
              axi_address_wait--;
            end
          end
          if (s_axi_wvalid && s_axi_wready) begin
            s_axi_wvalid <= 1'b0;
            axi_data_done = 1'b1;
          end else if (!axi_data_done && !s_axi_wvalid) begin
            if (axi_data_wait == 0) begin
              s_axi_wvalid <= 1'b1;
              s_axi_wdata <= axi_request_data;
              s_axi_wstrb <= axi_request_strobe;
            end else begin
              axi_data_wait--;
            end
          end
          if (axi_address_done && axi_data_done && axi_request_posted) begin
            axi_state = AXI_IDLE;
            axi_request = 1'b0;
            write_responses_due++;
          end else if (axi_address_done && axi_data_done) begin
            axi_state = AXI_WRITE_RESPONSE;
            if (axi_request_address == ADDRESS_CONTROL && axi_request_strobe[0] && axi_request_data[0]
                && !start_written) begin
              start_written = 1'b1;
              start_cycle = cycle;
            end
          end
        end
        AXI_WRITE_RESPONSE: begin
          if (s_axi_bvalid && s_axi_bready && write_responses_due == 0) begin
            if (s_axi_bresp != 2'b00) begin
              fail($sformatf("write response %0d", s_axi_bresp));
            end
            axi_state = AXI_IDLE;
            axi_request = 1'b0;
          end
        end
        AXI_READ: begin
          if (s_axi_arvalid && s_axi_arready) begin
            s_axi_arvalid <= 1'b0;
            axi_state = AXI_READ_RESPONSE;
          end else if (!s_axi_arvalid) begin
            if (axi_address_wait == 0) begin
              s_axi_arvalid <= 1'b1;
              s_axi_araddr <= axi_request_address;
            end else begin
              axi_address_wait--;
            end
          end
        end
        AXI_READ_RESPONSE: begin
          if (s_axi_rvalid && s_axi_rready) begin
            if (s_axi_rresp != 2'b00) begin
              fail($sformatf("read response %0d", s_axi_rresp));
            end
            axi_read_data = s_axi_rdata;
            axi_state = AXI_IDLE;
            axi_request = 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // the port takes one write at a time, and no address or data before the previous response is taken
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      write_addresses = 0;
      write_data_beats = 0;
      write_responses = 0;
    end else begin
      if (s_axi_awvalid && s_axi_awready && write_addresses != write_responses) begin
        fail("write address accepted before the previous write response was taken");
      end
      if (s_axi_wvalid && s_axi_wready && write_data_beats != write_responses) begin
        fail("write data accepted before the previous write response was taken");
      end
      write_addresses += int'(s_axi_awvalid && s_axi_awready);
      write_data_beats += int'(s_axi_wvalid && s_axi_wready);
      write_responses += int'(s_axi_bvalid && s_axi_bready);
    end
  end

  // port protocol
  assert property (@(posedge clk) disable iff (!armed)
    pic_valid && !pic_ready |=> !core_sync2 || (pic_valid && $stable({pic_data, pic_x, pic_y})))
    else $error("pic_ valid or word changed before acceptance");

  assert property (@(posedge clk) disable iff (!armed)
    ilf_valid && !ilf_ready |=> !core_sync2 || (ilf_valid && $stable({ilf_data, ilf_x, ilf_y})))
    else $error("ilf_ valid or word changed before acceptance");

  assert property (@(posedge clk) disable iff (!armed)
    fillreq_valid && !fillreq_ready |=> !core_sync2 ||
      (fillreq_valid && $stable({fillreq_chroma, fillreq_x, fillreq_y, fillreq_count})))
    else $error("fillreq_ valid or request changed before acceptance");

  assert property (@(posedge reg_clk) disable iff (!armed)
    s_axi_bvalid && !s_axi_bready |=> !reg_sync2 || (s_axi_bvalid && $stable(s_axi_bresp)))
    else $error("s_axi_bvalid or response changed before acceptance");

  assert property (@(posedge reg_clk) disable iff (!armed)
    s_axi_rvalid && !s_axi_rready |=> !reg_sync2 || (s_axi_rvalid && $stable({s_axi_rdata, s_axi_rresp})))
    else $error("s_axi_rvalid or read data changed before acceptance");

  assert property (@(posedge clk) disable iff (!armed)
    core_sync2 |-> !$isunknown({cmd_ready, res_ready, fill_ready, pic_valid, ilf_valid, fillreq_valid}))
    else $error("unknown core handshake output");

  assert property (@(posedge clk) disable iff (!armed)
    pic_valid || ilf_valid || fillreq_valid |-> !$isunknown({pic_x, pic_y, ilf_x, ilf_y, fillreq_x, fillreq_y,
                                                             fillreq_count, fillreq_chroma}))
    else $error("unknown position on a valid output");

  assert property (@(posedge reg_clk) disable iff (!armed)
    reg_sync2 |-> !$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
    else $error("unknown register port handshake output");

  // the block enters reset on the second edge after the reset input falls
  assert property (@(posedge clk) disable iff (!armed)
    !core_sync2 |-> !(cmd_ready || res_ready || fill_ready || pic_valid || ilf_valid || fillreq_valid))
    else $error("core port handshake raised while the core is in reset");

  assert property (@(posedge reg_clk) disable iff (!armed)
    !reg_sync2 |-> !(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
    else $error("register port handshake raised while the registers are in reset");

`ifdef CHROMA_ORDER_AGES
  // chroma reader order ages
  // The ages are read inside the design, which the sign-off bench may not do, and a netlist
  // has no such signals, so this check is built only with CHROMA_ORDER_AGES defined.
  localparam int ORDER_AGE_LIMIT = 24;
  int front_age_most = 0;
  int candidate_age_most = 0;

  always @(posedge clk) begin
    if (armed && core_sync2) begin
      if (int'(dut.u_cmd.u_chroma.front_age) > front_age_most) begin
        front_age_most = int'(dut.u_cmd.u_chroma.front_age);
      end
      if (dut.u_cmd.u_chroma.front_age >= ORDER_AGE_LIMIT) begin
        fail($sformatf("chroma reader front_age %0d, not below %0d", dut.u_cmd.u_chroma.front_age, ORDER_AGE_LIMIT));
      end
      if (dut.u_cmd.u_chroma.candidate_valid) begin
        if (int'(dut.u_cmd.u_chroma.candidate_age) > candidate_age_most) begin
          candidate_age_most = int'(dut.u_cmd.u_chroma.candidate_age);
        end
        if (dut.u_cmd.u_chroma.candidate_age >= ORDER_AGE_LIMIT) begin
          fail($sformatf("chroma reader candidate_age %0d, not below %0d", dut.u_cmd.u_chroma.candidate_age,
                         ORDER_AGE_LIMIT));
        end
      end
    end
  end
`endif

  // register access
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_request_write = 1'b1;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request_posted = 1'b0;
    axi_aborted = 1'b0;
    axi_request = 1'b1;
    wait (!axi_request);
  endtask

  // returns once both channels are accepted, and the response is counted later
  task automatic axi_post_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    axi_request_write = 1'b1;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request_posted = 1'b1;
    axi_aborted = 1'b0;
    axi_request = 1'b1;
    wait (!axi_request);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_request_write = 1'b0;
    axi_request_address = address;
    axi_aborted = 1'b0;
    axi_request = 1'b1;
    wait (!axi_request);
    data = axi_read_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (axi_aborted) begin
      fail($sformatf("read of %s aborted", what));
    end else if (data != expected) begin
      fail($sformatf("%s read %08h, expected %08h", what, data, expected));
    end
  endtask

  task automatic poll_done(output logic [31:0] status);
    for (int poll = 0; poll < 2000; poll++) begin
      axi_read(ADDRESS_STATUS, status);
      if ((status & DONE) != 0) begin
        return;
      end
      repeat (16) @(posedge reg_clk);
    end
    fail("DONE never rose");
  endtask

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
    case_errors = int'(header[8]);
    case_ctus = int'(header[9]);
    model_span = 0;
    if (file_exists({directory, "span.hex"})) begin
      $readmemh({directory, "span.hex"}, span_memory);
      model_span = longint'(span_memory[0]);
    end
    if (pic_width > MAX_CTUS || pic_height > MAX_CTUS || command_count > MAX_COMMANDS
        || residual_count > MAX_WORDS || word_count > MAX_WORDS) begin
      fail({"case too large for the bench: ", name});
      $finish;
    end
    $readmemh({directory, "commands.hex"}, command_memory, 0, command_count - 1);
    $readmemh({directory, "residuals.hex"}, residual_memory, 0, residual_count - 1);
    $readmemh({directory, "words.hex"}, word_memory, 0, word_count - 1);
    command_holds = file_exists({directory, "holds.hex"});
    if (command_holds) begin
      $readmemh({directory, "holds.hex"}, hold_memory, 0, command_count - 1);
    end
    rate_case = file_exists({directory, "rate.hex"});
    fill_latency_low = 64;
    fill_latency_high = 256;
    if (rate_case) begin
      $readmemh({directory, "rate.hex"}, rate_memory);
      rate_first = int'(rate_memory[0]);
      rate_last = int'(rate_memory[1]);
      rate_width = int'(rate_memory[2]);
      fill_latency_low = int'(rate_memory[3]);
      fill_latency_high = int'(rate_memory[4]);
      rate_allowance = int'(rate_memory[5]);
    end

    for (int ctu = 0; ctu < MAX_CTUS * MAX_CTUS; ctu++) begin
      ctu_words[ctu] = 0;
      ctu_accepted[ctu] = 0;
      ctu_filtered[ctu] = 0;
      ctu_end[ctu] = 0;
    end
    for (int index = 0; index < word_count; index++) begin
      ctu_words[int'(word_memory[index][116:106]) / 64 * pic_width + int'(word_memory[index][105:96]) / 16]++;
    end

    command_index = 0;
    parser_words = 0;
    residual_index = 0;
    burst_words = 0;
    burst_idle = 0;
    pic_index = 0;
    ilf_index = 0;
    start_written = 1'b0;
    outputs_complete = 1'b0;
    fillreq_checked = 1'b0;
    fill_requests = 0;
    step_span = 0;
    checking = 1'b1;
    stream_enable = 1'b1;
  endtask

  task automatic begin_picture(input string name);
    load_case(name);
    axi_write(ADDRESS_PIC_SIZE, pic_size_value);

    // commands wait for START, so let them sit at the port for a while
    repeat (32) @(posedge clk);
  endtask

  task automatic start_picture(input logic [31:0] control = START);
    axi_write(ADDRESS_CONTROL, control);
    if ((control & CLEAR_ERRORS) != 0) begin
      expected_flags = '0;
      expected_errors = 0;
    end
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
    expected_flags = expected_flags | case_flags;
    expected_errors = expected_errors + case_errors > 65535 ? 65535 : expected_errors + case_errors;

    poll_done(status);
    if ((status & BUSY) != 0) begin
      fail($sformatf("STATUS %08h with BUSY and DONE", status));
    end
    if ((status & ERROR_FLAGS) != expected_flags) begin
      fail($sformatf("STATUS error flags %02h, expected %02h", status & ERROR_FLAGS, expected_flags));
    end
    expect_register(ADDRESS_CTU_COUNT, case_ctus, "CTU_COUNT");
    expect_register(ADDRESS_ERROR_COUNT, expected_errors, "ERROR_COUNT");
    if (fill_queue.size() != 0) begin
      fail($sformatf("%0d fill requests still open at the end of the picture", fill_queue.size()));
    end
    picture_running = 1'b0;
    $display("case %s: %0d words, %0d fill requests, %0d cycles from START", case_name, word_count, fill_requests,
             end_cycle - start_cycle);
  endtask

  // one START started one picture, so the next commands stay at the port
  task automatic expect_idle(input string next_case);
    logic [31:0] status;
    load_case(next_case);
    repeat (200) @(posedge clk);
    axi_read(ADDRESS_STATUS, status);
    if ((status & (BUSY | DONE)) != DONE) begin
      fail($sformatf("STATUS %08h after the last picture", status));
    end
  endtask

  task automatic run_picture(input string name);
    begin_picture(name);
    start_picture();
    finish_picture();
  endtask

  // resets
  task automatic core_reset(input string next_case);
    // stall the consumers first, so that the output valids are high when the reset arrives
    hold_outputs = 1'b1;
    repeat (16) @(posedge clk);
    #(period_ns * 0.3);
    $display("core reset with pic_valid %b, ilf_valid %b, fillreq_valid %b and %0d fill requests open", pic_valid,
             ilf_valid, fillreq_valid, fill_queue.size());
    hold_outputs = 1'b0;
    checking = 1'b0;
    stream_enable = 1'b0;
    picture_running = 1'b0;
    rst_n = 1'b0;

    // the two cycles before the block enters reset may complete transfers that the reset then discards
    repeat (4) @(posedge clk);
    load_case(next_case);
    expected_flags = '0;
    expected_errors = 0;
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic release_register_reset();
    repeat (4) @(posedge reg_clk);
    #(period_ns * 0.3);
    reg_rst_n = 1'b1;
  endtask

  // runs
  task automatic run_workload();
    string names [$];
    longint cycles;
    longint worst;
    names = '{"workload_444", "workload_420", "workload_420_dense_5", "workload_420_dense_6",
              "workload_420_dense_7", "workload_420_8", "workload_420_9", "workload_420_10"};
    worst = 0;
    foreach (names[index]) begin
      cycle_limit = cycle + 300000;
      run_picture(names[index]);
      cycles = (end_cycle - start_cycle + longint'(case_ctus) - 1) / longint'(case_ctus);
      $display("%s: %0d CTUs in %0d cycles, %0d cycles per CTU", names[index], case_ctus, end_cycle - start_cycle,
               cycles);
      if (cycles > CTU_CYCLE_LIMIT) begin
        fail($sformatf("%s: %0d cycles per CTU, above %0d", names[index], cycles, CTU_CYCLE_LIMIT));
      end
      if (cycles > worst) begin
        worst = cycles;
      end
    end
    $display("FIGURE ctu_cycles %0d", worst);
  endtask

  // a far row of w pixels may take w/4 + 1 reads, so a CTU of such rows may take 1024 (w + 4) / w cycles
  task automatic run_far_rate();
    string names [$];
    longint cycles;
    longint bound;
    names = '{"far_rate_above", "far_rate_above_shift", "far_rate_left", "far_rate_left_shift",
              "far_rate_above_rows_16", "far_rate_catch_up"};
    foreach (names[index]) begin
      cycle_limit = cycle + 100000;
      run_picture(names[index]);
      if (!rate_case) begin
        fail({"no rate.hex for ", names[index]});
        continue;
      end
      cycles = (ctu_end[rate_last] - ctu_end[rate_first] + longint'(rate_last - rate_first) - 1)
               / longint'(rate_last - rate_first);
      // w/4 + 1 reads a row, one a cycle, and the case's allowance for unit starts and waits
      bound = 1024 * longint'(rate_width + 4) / longint'(rate_width) + longint'(rate_allowance);
      $display("%s: %0d cycles per CTU over CTUs %0d to %0d, bound %0d for far rows of %0d", names[index], cycles,
               rate_first + 1, rate_last, bound, rate_width);
      if (cycles > bound) begin
        fail($sformatf("%s: %0d cycles per CTU, above the far path bound of %0d", names[index], cycles, bound));
      end
    end
  endtask

  task automatic run_backpressure();
    random_flow = 1'b1;
    run_picture("backpressure_444");
    run_picture("backpressure_420");
  endtask

  task automatic run_core_reset();
    logic [31:0] size;

    // with a fill request outstanding
    begin_picture("reset_far");
    start_picture();
    while (fill_queue.size() == 0) begin
      @(posedge clk);
    end
    repeat ($urandom_range(40, 1)) @(posedge clk);
    size = pic_size_value;
    fork
      core_reset("reset_unit");
      for (int read = 0; read < 8; read++) begin
        logic [31:0] count;
        axi_read(ADDRESS_CTU_COUNT, count);
        if (count > 4) begin
          fail($sformatf("CTU_COUNT read %08h around a core reset", count));
        end
      end
    join
    expect_register(ADDRESS_PIC_SIZE, size, "PIC_SIZE after a core reset");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a core reset");
    expect_register(ADDRESS_CTU_COUNT, 32'h0, "CTU_COUNT after a core reset");
    expect_register(ADDRESS_ERROR_COUNT, 32'h0, "ERROR_COUNT after a core reset");

    // in mid-unit, while the register port keeps reading CTU_COUNT
    axi_write(ADDRESS_PIC_SIZE, pic_size_value);
    start_picture();
    while (residual_index < 20) begin
      @(posedge clk);
    end
    fork
      core_reset("reset_far_420");
      for (int read = 0; read < 8; read++) begin
        logic [31:0] count;
        axi_read(ADDRESS_CTU_COUNT, count);
        if (count != 0) begin
          fail($sformatf("CTU_COUNT read %08h around a core reset", count));
        end
      end
    join
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a core reset");

    // a whole 4:2:0 picture with far chroma after the reset
    axi_write(ADDRESS_PIC_SIZE, pic_size_value);
    start_picture();
    finish_picture();
  endtask

  task automatic run_register_reset();
    logic [31:0] status;

    // register map
    expect_register(ADDRESS_ID, 32'h1BC0_0100, "ID");
    expect_register(ADDRESS_PIC_SIZE, 32'h0, "PIC_SIZE after reset");
    axi_write(ADDRESS_PIC_SIZE, 32'h0001_0805);
    expect_register(ADDRESS_PIC_SIZE, 32'h0001_0805, "PIC_SIZE");
    axi_write(ADDRESS_PIC_SIZE, 32'hFFFF_1F03, 4'b0001);
    expect_register(ADDRESS_PIC_SIZE, 32'h0001_0803, "PIC_SIZE after a byte 0 write");
    axi_write(ADDRESS_PIC_SIZE, 32'h0000_0200, 4'b0010);
    expect_register(ADDRESS_PIC_SIZE, 32'h0001_0203, "PIC_SIZE after a byte 1 write");
    axi_write(ADDRESS_PIC_SIZE, 32'h0000_0000, 4'b0100);
    expect_register(ADDRESS_PIC_SIZE, 32'h0000_0203, "PIC_SIZE after a byte 2 write");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    axi_write(12'h020, 32'hFFFF_FFFF);
    expect_register(12'h020, 32'h0, "unmapped 0x020");
    expect_register(12'h800, 32'h0, "unmapped 0x800");
    expect_register(12'hFFC, 32'h0, "unmapped 0xFFC");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS before the first picture");

    // a second write sent while the response of the first is held back
    hold_write_response = 1'b1;
    axi_post_write(ADDRESS_PIC_SIZE, 32'h0001_0304);
    fork
      axi_post_write(ADDRESS_PIC_SIZE, 32'h0000_0700, 4'b0010);
      begin
        repeat (12) @(posedge reg_clk);
        if (!s_axi_bvalid || write_responses_due != 1) begin
          fail($sformatf("bvalid %b with %0d write responses due", s_axi_bvalid, write_responses_due));
        end
        hold_write_response = 1'b0;
      end
    join
    wait (write_responses_due == 0);
    repeat (8) @(posedge reg_clk);
    expect_register(ADDRESS_PIC_SIZE, 32'h0001_0704, "PIC_SIZE after two writes with a held response");

    // a register reset while idle starts nothing
    run_picture("register_start_0");
    load_case("register_mid");
    repeat (20) @(posedge clk);
    #(period_ns * 0.6);
    reg_rst_n = 1'b0;
    fork
      release_register_reset();
      expect_register(ADDRESS_PIC_SIZE, 32'h0, "PIC_SIZE after a register reset while idle");
    join
    repeat (300) @(posedge clk);
    expect_register(ADDRESS_STATUS, DONE, "STATUS after a register reset while idle");

    // in mid-picture, with a read in flight
    begin_picture("register_mid");
    start_picture();
    while (pic_index < 1600) begin
      @(posedge clk);
    end
    axi_write(ADDRESS_PIC_SIZE, 32'h0000_0101);
    fork
      begin
        logic [31:0] ignored;
        axi_read(ADDRESS_CTU_COUNT, ignored);
      end
      begin
        wait (axi_state == AXI_READ_RESPONSE);
        #(period_ns * 0.2);
        reg_rst_n = 1'b0;
      end
    join
    fork
      release_register_reset();
      expect_register(ADDRESS_PIC_SIZE, 32'h0, "PIC_SIZE read in the first cycle after a register reset");
    join
    axi_read(ADDRESS_STATUS, status);
    if ((status & (BUSY | DONE)) == 0 || (status & 32'h10) == 0) begin
      fail($sformatf("STATUS %08h after a register reset in mid-picture", status));
    end
    finish_picture();

    // no core action follows the register reset, and the error flags stay
    load_case("register_start_0");
    repeat (300) @(posedge clk);
    axi_read(ADDRESS_STATUS, status);
    if (status != (DONE | expected_flags)) begin
      fail($sformatf("STATUS %08h after the register reset, expected %08h", status, DONE | expected_flags));
    end
    expect_register(ADDRESS_ERROR_COUNT, expected_errors, "ERROR_COUNT after a register reset");
    axi_write(ADDRESS_CONTROL, CLEAR_ERRORS);
    expected_flags = '0;
    expected_errors = 0;

    // on the clk edges that follow the START write
    for (int offset = 0; offset < 3; offset++) begin
      if (offset != 0) begin
        load_case($sformatf("register_start_%0d", offset));
      end
      axi_write(ADDRESS_PIC_SIZE, pic_size_value);
      fork
        axi_write(ADDRESS_CONTROL, START);
        begin
          wait (start_written);
          #(period_ns * (offset + 0.9));
          reg_rst_n = 1'b0;
        end
      join
      progress_cycle = cycle;
      picture_running = 1'b1;
      fork
        release_register_reset();
        axi_read(ADDRESS_STATUS, status);
      join
      if ((status & BUSY) == 0) begin
        fail($sformatf("START followed by a register reset %0d clk edges later: STATUS %08h", offset + 1, status));
      end
      expect_register(ADDRESS_PIC_SIZE, 32'h0, "PIC_SIZE after a register reset at START");
      finish_picture();
    end
  endtask

  task automatic run_errors();
    run_picture("errors_mixed");

    // writes with byte 0 enabled to other addresses, and CONTROL without it, leave the flags alone
    axi_write(ADDRESS_PIC_SIZE, 32'hFFFF_FFFF);
    axi_write(ADDRESS_ID, 32'hFFFF_FFFF);
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDRESS_CTU_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDRESS_ERROR_COUNT, 32'hFFFF_FFFF);
    axi_write(12'h018, 32'hFFFF_FFFF);
    axi_write(ADDRESS_CONTROL, START | CLEAR_ERRORS, 4'b1110);
    repeat (8) @(posedge clk);
    expect_register(ADDRESS_STATUS, DONE | expected_flags, "STATUS after writes to other registers");
    expect_register(ADDRESS_ERROR_COUNT, expected_errors, "ERROR_COUNT after writes to other registers");
    expect_register(ADDRESS_CTU_COUNT, case_ctus, "CTU_COUNT after writes to other registers");
    expect_register(ADDRESS_PIC_SIZE, 32'h0001_1F3F, "PIC_SIZE written with all ones");

    axi_write(ADDRESS_CONTROL, CLEAR_ERRORS);
    expected_flags = '0;
    expected_errors = 0;
    expect_register(ADDRESS_STATUS, DONE, "STATUS after CLEAR_ERRORS");
    expect_register(ADDRESS_ERROR_COUNT, 32'h0, "ERROR_COUNT after CLEAR_ERRORS");

    // START and CLEAR_ERRORS in one write
    begin_picture("errors_clear_start");
    start_picture(START | CLEAR_ERRORS);
    finish_picture();

    // a picture size of zero width and 26 rows is taken as one CTU
    run_picture("errors_size");
    expect_idle("errors_size");
  endtask

  // commands at every cycle and the consumers ready, while residuals come in bursts
  task automatic run_bursts(input string name);
    bit flow;
    flow = random_flow;
    random_flow = 1'b0;
    residual_bursts = 1'b1;
    run_picture(name);
    residual_bursts = 1'b0;
    random_flow = flow;
  endtask

  task automatic run_chroma();
    run_picture("chroma_vectors");

    // chroma reader 16 units ahead of the luma front
    run_bursts("chroma_ahead_units");
    run_bursts("chroma_ahead_ctu");
    run_picture("chroma_ahead_ctu");
  endtask

  // With the consumers always ready, every step reaches pic_ a fixed number of
  // cycles after its issue, so the cycles from the first step to the last are
  // those of the issue stage. Random flow adds its own waits.
  task automatic expect_span(input longint expected, input string what);
    if (random_flow) begin
      $display("%s: %0d cycles from the first step to the last, not held under random flow", what, step_span);
    end else if (model_span == 0) begin
      fail({"no cycle model count for ", what});
    end else if (step_span != expected) begin
      fail($sformatf("%s: %0d cycles from the first step to the last, expected %0d", what, step_span, expected));
    end
  endtask

  task automatic run_walk();
    // START while BUSY and a PIC_SIZE write in mid-picture act on nothing
    begin_picture("walk_transform");
    start_picture();
    while (pic_index < 1500) begin
      @(posedge clk);
    end
    axi_write(ADDRESS_CONTROL, START);
    axi_write(ADDRESS_PIC_SIZE, 32'h0001_0202);
    finish_picture();
    expect_register(ADDRESS_PIC_SIZE, 32'h0001_0202, "PIC_SIZE written in mid-picture");

    run_picture("walk_tail");
    run_picture("walk_above_right");
    run_picture("walk_window");
    run_picture("walk_far_tail");
    run_picture("walk_hazard_444");
    run_picture("walk_hazard_420");
    run_picture("walk_far_batch");

    // luma scoreboard stalls, held to the cycle model, also in units that read their own rows
    run_picture("span_chain_444");
    expect_span(model_span, "span_chain_444");
    run_picture("span_errors_444");
    expect_span(model_span, "span_errors_444");
    run_picture("span_errors_420");
    expect_span(model_span, "span_errors_420");

    // chroma reader stalls
    run_picture("span_columns_shared_420");
    expect_span(model_span, "span_columns_shared_420");
    run_picture("span_columns_apart_420");
    expect_span(model_span, "span_columns_apart_420");
    run_picture("span_halves_4_420");
    expect_span(model_span, "span_halves_4_420");
    run_picture("span_halves_6_420");
    expect_span(model_span, "span_halves_6_420");

    // held commands, so chroma reads reach an empty issue stage
    run_picture("span_held_420");
    expect_span(model_span, "span_held_420");

    expect_idle("walk_tail");
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    random_flow = $test$plusargs("flow=random");

    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    armed = 1'b1;
    expect_register(ADDRESS_ID, 32'h1BC0_0100, "ID");

    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "reg_reset": run_register_reset();
      "errors": run_errors();
      "chroma420": run_chroma();
      "walk": run_walk();
      "far_rate": run_far_rate();
      default: fail({"unknown test ", test});
    endcase

    repeat (20) @(posedge clk);
`ifdef CHROMA_ORDER_AGES
    $display("chroma order ages: front_age at most %0d, candidate_age at most %0d, limit %0d", front_age_most,
             candidate_age_most, ORDER_AGE_LIMIT);
`endif
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
