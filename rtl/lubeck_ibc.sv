module lubeck_ibc #(
  parameter int RES_FIFO_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // scan_in is connected when the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  // bits 45 to 28 are reserved in every command and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [119:0] res_data,
  output logic         pic_valid,
  input  logic         pic_ready,
  output logic [95:0]  pic_data,
  output logic [9:0]   pic_x,
  output logic [10:0]  pic_y,
  output logic         ilf_valid,
  input  logic         ilf_ready,
  output logic [95:0]  ilf_data,
  output logic [9:0]   ilf_x,
  output logic [10:0]  ilf_y,
  output logic         fillreq_valid,
  input  logic         fillreq_ready,
  output logic         fillreq_chroma,
  output logic [9:0]   fillreq_x,
  output logic [10:0]  fillreq_y,
  output logic [4:0]   fillreq_count,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [95:0]  fill_data,
  input  logic [255:0] pt_in_data,
  input  logic [15:0]  pt_in_ctrl,
  output logic [255:0] pt_out_data,
  output logic [15:0]  pt_out_ctrl,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  assign scan_out = 8'd0;

  logic rst_n_sync;
  logic reg_rst_n_sync;

  ibc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n_sync)
  );

  ibc_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(reg_rst_n_sync)
  );

  // registers
  logic [5:0] reg_pic_width;
  logic [4:0] reg_pic_height;
  logic reg_chroma_420;
  logic start_pulse;
  logic clear_pulse;
  logic status_busy;
  logic status_done;
  logic err_outside;
  logic err_not_ready;
  logic err_command;
  logic [10:0] ctu_count;
  logic [15:0] error_count;

  ibc_regs u_regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n_sync),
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
    .s_axi_rready(s_axi_rready),
    .pic_width(reg_pic_width),
    .pic_height(reg_pic_height),
    .chroma_420(reg_chroma_420),
    .start_pulse(start_pulse),
    .clear_pulse(clear_pulse),
    .status_busy(status_busy),
    .status_done(status_done),
    .err_outside(err_outside),
    .err_not_ready(err_not_ready),
    .err_command(err_command),
    .ctu_count(ctu_count),
    .error_count(error_count)
  );

  // command port, open while a picture is in progress
  logic accepting_next;
  logic command_valid;
  logic [29:0] command_data;
  logic command_pop;

  ibc_skid #(.WIDTH(30)) u_cmd_skid (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .in_open(accepting_next),
    .in_valid(cmd_valid),
    .in_ready(cmd_ready),
    .in_data({cmd_data[47:46], cmd_data[27:0]}),
    .out_valid(command_valid),
    .out_ready(command_pop),
    .out_data(command_data)
  );

  // residual port, open while a picture is in progress
  logic busy_next;
  logic [4:0] residual_level;
  logic residual_entering;
  logic residual_pop;
  logic [119:0] residual_word;
  logic residual_word_valid;

  ibc_res_fifo #(.DEPTH(RES_FIFO_DEPTH)) u_res_fifo (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .in_open(busy_next),
    .in_valid(res_valid),
    .in_ready(res_ready),
    .in_data(res_data),
    .out_valid(residual_word_valid),
    .out_data(residual_word),
    .out_pop(residual_pop),
    .level(residual_level),
    .entering(residual_entering)
  );

  // command unit
  logic chroma_420;
  logic pic_ctu_done;
  logic pic_picture_done;
  logic ilf_ctu_done;
  logic ilf_picture_done;
  logic stage_pic_valid;
  logic stage_pic_ready;
  logic [118:0] stage_pic_data;
  logic [3:0] output_used_next;
  logic output_empty;
  logic [1:0] far_luma_arriving;
  logic far_chroma_arriving;
  logic [3:0] far_luma_count;
  logic [3:0] far_chroma_count;
  logic [1:0] far_luma_pop;
  logic [1:0] far_chroma_pop;
  logic [1:0] fill_batch;
  logic log_room;
  logic [1:0] plan_batch;
  logic request_valid;
  logic request_ready;
  logic request_chroma;
  logic [9:0] request_x;
  logic [10:0] request_y;
  logic [4:0] request_count;
  logic [1:0] luma_read_upper;
  logic [1:0] luma_read_lower;
  logic luma_read_half;
  logic [8:0] luma_read_address_even;
  logic [8:0] luma_read_address_odd;
  logic [1:0] chroma_read_upper;
  logic [1:0] chroma_read_lower;
  logic chroma_read_half;
  logic [8:0] chroma_read_address_even;
  logic [8:0] chroma_read_address_odd;
  logic luma_issue;
  logic luma_parity;
  logic [1:0] luma_shift;
  logic luma_far_a;
  logic luma_far_b;
  logic luma_load_a;
  logic luma_a_from_head;
  logic luma_load_b;
  logic luma_b_from_head1;
  logic step_ibc;
  logic step_lossless;
  logic step_act;
  logic step_chroma_write;
  logic step_chroma_fifo;
  logic step_ctu_end;
  logic step_picture_end;
  logic [9:0] step_x;
  logic [10:0] step_y;
  logic chroma_issue;
  logic chroma_parity;
  logic [1:0] chroma_offset;
  logic chroma_far_a;
  logic chroma_far_b;
  logic chroma_load_a;
  logic chroma_a_from_head;
  logic chroma_load_b;
  logic chroma_b_from_head1;
  logic chroma_dummy;
  logic chroma_odd_x;
  logic chroma_odd_y;
  logic chroma_produce;
  logic [1:0] chroma_row_log;

  ibc_cmd u_cmd (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .start_pulse(start_pulse),
    .clear_pulse(clear_pulse),
    .reg_pic_width(reg_pic_width),
    .reg_pic_height(reg_pic_height),
    .reg_chroma_420(reg_chroma_420),
    .status_busy(status_busy),
    .busy_next(busy_next),
    .status_done(status_done),
    .err_outside(err_outside),
    .err_not_ready(err_not_ready),
    .err_command(err_command),
    .ctu_count(ctu_count),
    .error_count(error_count),
    .chroma_420(chroma_420),
    .accepting_next(accepting_next),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_pop(command_pop),
    .pic_ctu_done(pic_ctu_done),
    .pic_picture_done(pic_picture_done),
    .ilf_ctu_done(ilf_ctu_done),
    .ilf_picture_done(ilf_picture_done),
    .outputs_idle(!pic_valid && !ilf_valid && !stage_pic_valid),
    .residual_level(residual_level),
    .output_used_next(output_used_next),
    .output_empty(output_empty),
    .residual_push(residual_entering),
    .far_luma_arriving(far_luma_arriving),
    .far_chroma_arriving(far_chroma_arriving),
    .far_luma_count(far_luma_count),
    .far_chroma_count(far_chroma_count),
    .far_luma_pop(far_luma_pop),
    .far_chroma_pop(far_chroma_pop),
    .fill_batch(fill_batch),
    .log_room(log_room),
    .plan_batch(plan_batch),
    .fillreq_valid(request_valid),
    .fillreq_ready(request_ready),
    .fillreq_chroma(request_chroma),
    .fillreq_x(request_x),
    .fillreq_y(request_y),
    .fillreq_count(request_count),
    .luma_read_upper(luma_read_upper),
    .luma_read_lower(luma_read_lower),
    .luma_read_half(luma_read_half),
    .luma_read_address_even(luma_read_address_even),
    .luma_read_address_odd(luma_read_address_odd),
    .chroma_read_upper(chroma_read_upper),
    .chroma_read_lower(chroma_read_lower),
    .chroma_read_half(chroma_read_half),
    .chroma_read_address_even(chroma_read_address_even),
    .chroma_read_address_odd(chroma_read_address_odd),
    .luma_issue(luma_issue),
    .luma_parity(luma_parity),
    .luma_shift(luma_shift),
    .luma_far_a(luma_far_a),
    .luma_far_b(luma_far_b),
    .luma_load_a(luma_load_a),
    .luma_a_from_head(luma_a_from_head),
    .luma_load_b(luma_load_b),
    .luma_b_from_head1(luma_b_from_head1),
    .step_ibc(step_ibc),
    .step_lossless(step_lossless),
    .step_act(step_act),
    .step_chroma_write(step_chroma_write),
    .step_chroma_fifo(step_chroma_fifo),
    .step_ctu_end(step_ctu_end),
    .step_picture_end(step_picture_end),
    .step_x(step_x),
    .step_y(step_y),
    .chroma_issue(chroma_issue),
    .chroma_parity(chroma_parity),
    .chroma_offset(chroma_offset),
    .chroma_far_a(chroma_far_a),
    .chroma_far_b(chroma_far_b),
    .chroma_load_a(chroma_load_a),
    .chroma_a_from_head(chroma_a_from_head),
    .chroma_load_b(chroma_load_b),
    .chroma_b_from_head1(chroma_b_from_head1),
    .chroma_dummy(chroma_dummy),
    .chroma_odd_x(chroma_odd_x),
    .chroma_odd_y(chroma_odd_y),
    .chroma_produce(chroma_produce),
    .chroma_row_log(chroma_row_log)
  );

  // fill requests
  ibc_skid #(.WIDTH(27)) u_fillreq_skid (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .in_open(1'b1),
    .in_valid(request_valid),
    .in_ready(request_ready),
    .in_data({request_chroma, request_x, request_y, request_count}),
    .out_valid(fillreq_valid),
    .out_ready(fillreq_ready),
    .out_data({fillreq_chroma, fillreq_x, fillreq_y, fillreq_count})
  );

  // far buffer
  logic beat_valid;
  logic beat_ready;
  logic [95:0] beat_data;
  logic [31:0] far_luma_a;
  logic [31:0] far_luma_b;
  logic [63:0] far_chroma_a;
  logic [63:0] far_chroma_b;

  ibc_skid #(.WIDTH(96)) u_fill_skid (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .in_open(1'b1),
    .in_valid(fill_valid),
    .in_ready(fill_ready),
    .in_data(fill_data),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data(beat_data)
  );

  ibc_far u_far (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .fill_valid(beat_valid),
    .fill_ready(beat_ready),
    .fill_data(beat_data),
    .log_push(request_valid && request_ready),
    .log_batch(plan_batch[0]),
    .log_chroma(request_chroma),
    .log_count(request_count),
    .log_room(log_room),
    .plan_batch(plan_batch),
    .fill_batch(fill_batch),
    .luma_count(far_luma_count),
    .luma_arriving(far_luma_arriving),
    .luma_pop(far_luma_pop),
    .chroma_count(far_chroma_count),
    .chroma_arriving(far_chroma_arriving),
    .chroma_pop(far_chroma_pop),
    .chroma_420(chroma_420),
    .luma_issue(luma_issue),
    .luma_load_a(luma_load_a),
    .luma_a_from_head(luma_a_from_head),
    .luma_load_b(luma_load_b),
    .luma_b_from_head1(luma_b_from_head1),
    .chroma_issue(chroma_issue),
    .chroma_load_a(chroma_load_a),
    .chroma_a_from_head(chroma_a_from_head),
    .chroma_load_b(chroma_load_b),
    .chroma_b_from_head1(chroma_b_from_head1),
    .luma_a_group(far_luma_a),
    .luma_b_group(far_luma_b),
    .chroma_a_group(far_chroma_a),
    .chroma_b_group(far_chroma_b)
  );

  // window
  logic [127:0] luma_capture;
  logic [127:0] cb_capture;
  logic [127:0] cr_capture;
  logic write_valid;
  logic write_chroma;
  logic [5:0] write_row;
  logic [4:0] write_group;
  logic [95:0] write_data;

  ibc_window u_window (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .chroma_420(chroma_420),
    .luma_read_upper(luma_read_upper),
    .luma_read_lower(luma_read_lower),
    .luma_read_address_even(luma_read_address_even),
    .luma_read_address_odd(luma_read_address_odd),
    .chroma_read_upper(chroma_read_upper),
    .chroma_read_lower(chroma_read_lower),
    .chroma_read_address_even(chroma_read_address_even),
    .chroma_read_address_odd(chroma_read_address_odd),
    .luma_capture(luma_capture),
    .cb_capture(cb_capture),
    .cr_capture(cr_capture),
    .write_valid(write_valid),
    .write_chroma(write_chroma),
    .write_row(write_row),
    .write_group(write_group),
    .write_data(write_data)
  );

  // alignment
  logic [31:0] luma_prediction;
  logic [63:0] chroma_prediction;
  logic chroma_fifo_pop;

  ibc_align u_align (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .chroma_420(chroma_420),
    .luma_issue(luma_issue),
    .luma_ibc(step_ibc),
    .luma_half(luma_read_half),
    .luma_parity(luma_parity),
    .luma_shift(luma_shift),
    .luma_far_a(luma_far_a),
    .luma_far_b(luma_far_b),
    .chroma_issue(chroma_issue),
    .chroma_half(chroma_read_half),
    .chroma_parity(chroma_parity),
    .chroma_offset(chroma_offset),
    .chroma_far_a(chroma_far_a),
    .chroma_far_b(chroma_far_b),
    .chroma_dummy(chroma_dummy),
    .chroma_odd_x(chroma_odd_x),
    .chroma_odd_y(chroma_odd_y),
    .chroma_produce(chroma_produce),
    .chroma_row_log(chroma_row_log),
    .luma_capture(luma_capture),
    .cb_capture(cb_capture),
    .cr_capture(cr_capture),
    .far_a_group(far_luma_a),
    .far_b_group(far_luma_b),
    .chroma_a_group(far_chroma_a),
    .chroma_b_group(far_chroma_b),
    .luma_prediction(luma_prediction),
    .chroma_prediction(chroma_prediction),
    .chroma_fifo_pop(chroma_fifo_pop)
  );

  // reconstruction and output buffer
  logic buffer_pic_valid;
  logic buffer_pic_ready;
  logic [118:0] buffer_pic_data;
  logic buffer_ilf_valid;
  logic buffer_ilf_ready;
  logic [118:0] buffer_ilf_data;

  ibc_recon u_recon (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .chroma_420(chroma_420),
    .luma_issue(luma_issue),
    .step_lossless(step_lossless),
    .step_act(step_act),
    .step_chroma_write(step_chroma_write),
    .step_chroma_fifo(step_chroma_fifo),
    .step_ctu_end(step_ctu_end),
    .step_picture_end(step_picture_end),
    .step_x(step_x),
    .step_y(step_y),
    .residual_valid(residual_word_valid),
    .residual_data(residual_word),
    .residual_pop(residual_pop),
    .luma_prediction(luma_prediction),
    .chroma_prediction(chroma_prediction),
    .chroma_fifo_pop(chroma_fifo_pop),
    .write_valid(write_valid),
    .write_chroma(write_chroma),
    .write_row(write_row),
    .write_group(write_group),
    .write_data(write_data),
    .pic_valid(buffer_pic_valid),
    .pic_ready(buffer_pic_ready),
    .pic_data(buffer_pic_data),
    .ilf_valid(buffer_ilf_valid),
    .ilf_ready(buffer_ilf_ready),
    .ilf_data(buffer_ilf_data),
    .output_used_next(output_used_next),
    .output_empty(output_empty)
  );

  // picture stream and in-loop filter ports
  logic pic_ctu_end;
  logic pic_picture_end;
  logic ilf_ctu_end;
  logic ilf_picture_end;

  // the picture stream leaves at the east edge, far from the output buffer in the spine,
  // so its words pass one more register stage on the way
  ibc_skid #(.WIDTH(119)) u_pic_stage (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .in_open(1'b1),
    .in_valid(buffer_pic_valid),
    .in_ready(buffer_pic_ready),
    .in_data(buffer_pic_data),
    .out_valid(stage_pic_valid),
    .out_ready(stage_pic_ready),
    .out_data(stage_pic_data)
  );

  ibc_skid #(.WIDTH(119)) u_pic_skid (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .in_open(1'b1),
    .in_valid(stage_pic_valid),
    .in_ready(stage_pic_ready),
    .in_data(stage_pic_data),
    .out_valid(pic_valid),
    .out_ready(pic_ready),
    .out_data({pic_picture_end, pic_ctu_end, pic_y, pic_x, pic_data})
  );

  ibc_skid #(.WIDTH(119)) u_ilf_skid (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .in_open(1'b1),
    .in_valid(buffer_ilf_valid),
    .in_ready(buffer_ilf_ready),
    .in_data(buffer_ilf_data),
    .out_valid(ilf_valid),
    .out_ready(ilf_ready),
    .out_data({ilf_picture_end, ilf_ctu_end, ilf_y, ilf_x, ilf_data})
  );

  // the ready inputs arrive late in the cycle, so the ends seen on the ports reach the
  // status counters and the fill-request guard a cycle later
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      pic_ctu_done <= 1'b0;
      pic_picture_done <= 1'b0;
      ilf_ctu_done <= 1'b0;
      ilf_picture_done <= 1'b0;
    end else begin
      pic_ctu_done <= pic_valid && pic_ready && pic_ctu_end;
      pic_picture_done <= pic_valid && pic_ready && pic_picture_end;
      ilf_ctu_done <= ilf_valid && ilf_ready && ilf_ctu_end;
      ilf_picture_done <= ilf_valid && ilf_ready && ilf_picture_end;
    end
  end

  // pass-through bus
  ibc_passthru u_passthru (
    .clk(clk),
    .in_data({pt_in_ctrl, pt_in_data}),
    .out_data({pt_out_ctrl, pt_out_data})
  );

endmodule
