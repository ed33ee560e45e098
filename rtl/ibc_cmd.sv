module ibc_cmd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_pulse,
  input  logic        clear_pulse,
  input  logic [5:0]  reg_pic_width,
  input  logic [4:0]  reg_pic_height,
  input  logic        reg_chroma_420,
  output logic        status_busy,
  output logic        busy_next,
  output logic        status_done,
  output logic        err_outside,
  output logic        err_not_ready,
  output logic        err_command,
  output logic [10:0] ctu_count,
  output logic [15:0] error_count,
  output logic        chroma_420,
  output logic        accepting_next,
  input  logic        command_valid,
  input  logic [29:0] command_data,
  output logic        command_pop,
  input  logic        pic_ctu_done,
  input  logic        pic_picture_done,
  input  logic        ilf_ctu_done,
  input  logic        ilf_picture_done,
  input  logic        outputs_idle,
  input  logic [4:0]  residual_level,
  input  logic [3:0]  output_used_next,
  input  logic        output_empty,
  input  logic        residual_push,
  input  logic [1:0]  far_luma_arriving,
  input  logic        far_chroma_arriving,
  input  logic [3:0]  far_luma_count,
  input  logic [3:0]  far_chroma_count,
  output logic [1:0]  far_luma_pop,
  output logic [1:0]  far_chroma_pop,
  input  logic [1:0]  fill_batch,
  input  logic        log_room,
  output logic [1:0]  plan_batch,
  output logic        fillreq_valid,
  input  logic        fillreq_ready,
  output logic        fillreq_chroma,
  output logic [9:0]  fillreq_x,
  output logic [10:0] fillreq_y,
  output logic [4:0]  fillreq_count,
  output logic [1:0]  luma_read_upper,
  output logic [1:0]  luma_read_lower,
  output logic        luma_read_half,
  output logic [8:0]  luma_read_address_even,
  output logic [8:0]  luma_read_address_odd,
  output logic [1:0]  chroma_read_upper,
  output logic [1:0]  chroma_read_lower,
  output logic        chroma_read_half,
  output logic [8:0]  chroma_read_address_even,
  output logic [8:0]  chroma_read_address_odd,
  output logic        luma_issue,
  output logic        luma_parity,
  output logic [1:0]  luma_shift,
  output logic        luma_far_a,
  output logic        luma_far_b,
  output logic        luma_load_a,
  output logic        luma_a_from_head,
  output logic        luma_load_b,
  output logic        luma_b_from_head1,
  output logic        step_ibc,
  output logic        step_lossless,
  output logic        step_act,
  output logic        step_chroma_write,
  output logic        step_chroma_fifo,
  output logic        step_ctu_end,
  output logic        step_picture_end,
  output logic [9:0]  step_x,
  output logic [10:0] step_y,
  output logic        chroma_issue,
  output logic        chroma_parity,
  output logic [1:0]  chroma_offset,
  output logic        chroma_far_a,
  output logic        chroma_far_b,
  output logic        chroma_load_a,
  output logic        chroma_a_from_head,
  output logic        chroma_load_b,
  output logic        chroma_b_from_head1,
  output logic        chroma_dummy,
  output logic        chroma_odd_x,
  output logic        chroma_odd_y,
  output logic        chroma_produce,
  output logic [1:0]  chroma_row_log
);

  logic start;
  logic marker_done;
  logic marker_picture_end;
  logic marker_event;
  logic marker_picture_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_event <= 1'b0;
      marker_picture_event <= 1'b0;
    end else begin
      marker_event <= marker_done;
      marker_picture_event <= marker_done && marker_picture_end;
    end
  end
  logic [5:0] pic_width;
  logic [4:0] pic_height;
  logic [5:0] accepted_x;
  logic [4:0] accepted_y;
  logic err_outside_event;
  logic err_not_ready_event;
  logic err_command_event;
  logic pu_error_event;

  ibc_status u_status (
    .clk(clk),
    .rst_n(rst_n),
    .start_pulse(start_pulse),
    .clear_pulse(clear_pulse),
    .reg_pic_width(reg_pic_width),
    .reg_pic_height(reg_pic_height),
    .reg_chroma_420(reg_chroma_420),
    .err_outside_event(err_outside_event),
    .err_not_ready_event(err_not_ready_event),
    .err_command_event(err_command_event),
    .pu_error_event(pu_error_event),
    .pic_ctu_done(pic_ctu_done || marker_event),
    .pic_picture_done(pic_picture_done || marker_picture_event),
    .ilf_ctu_done(ilf_ctu_done || marker_event),
    .ilf_picture_done(ilf_picture_done || marker_picture_event),
    .start(start),
    .pic_width(pic_width),
    .pic_height(pic_height),
    .chroma_420(chroma_420),
    .accepted_x(accepted_x),
    .accepted_y(accepted_y),
    .status_busy(status_busy),
    .busy_next(busy_next),
    .status_done(status_done),
    .err_outside(err_outside),
    .err_not_ready(err_not_ready),
    .err_command(err_command),
    .ctu_count(ctu_count),
    .error_count(error_count)
  );

  logic queue_room;
  logic unit_push;
  logic [90:0] unit_data;

  ibc_decode u_decode (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .pic_width(pic_width),
    .pic_height(pic_height),
    .chroma_420(chroma_420),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_pop(command_pop),
    .accepting_next(accepting_next),
    .queue_room(queue_room),
    .unit_push(unit_push),
    .unit_data(unit_data),
    .err_outside_event(err_outside_event),
    .err_not_ready_event(err_not_ready_event),
    .err_command_event(err_command_event),
    .pu_error_event(pu_error_event)
  );

  logic plan_next;
  logic plan_valid;
  logic [4:0] plan_pointer;
  logic [84:0] plan_entry;
  logic chroma_next;
  logic chroma_valid;
  logic [4:0] chroma_pointer;
  logic [79:0] chroma_entry;
  logic walk_next;
  logic walk_valid;
  logic [4:0] walk_pointer;
  logic [88:0] walk_entry;
  logic [4:0] queue_write_pointer;

  ibc_unit_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(unit_push),
    .push_data(unit_data),
    .room(queue_room),
    .write_pointer(queue_write_pointer),
    .plan_next(plan_next),
    .plan_valid(plan_valid),
    .plan_pointer(plan_pointer),
    .plan_entry(plan_entry),
    .chroma_next(chroma_next),
    .chroma_valid(chroma_valid),
    .chroma_pointer(chroma_pointer),
    .chroma_entry(chroma_entry),
    .walk_next(walk_next),
    .walk_valid(walk_valid),
    .walk_pointer(walk_pointer),
    .walk_entry(walk_entry)
  );

  ibc_plan u_plan (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .chroma_420(chroma_420),
    .queue_valid(plan_valid),
    .queue_pointer(plan_pointer),
    .queue_geometry(plan_entry[13:0]),
    .queue_ibc(plan_entry[14]),
    .queue_ctu(plan_entry[25:15]),
    .queue_vectors(plan_entry[81:26]),
    .queue_errors(plan_entry[83:82]),
    .queue_far(plan_entry[84]),
    .queue_next(plan_next),
    .accepted_x(accepted_x),
    .accepted_y(accepted_y),
    .fill_batch(fill_batch),
    .log_room(log_room),
    .batch(plan_batch),
    .request_valid(fillreq_valid),
    .request_ready(fillreq_ready),
    .request_chroma(fillreq_chroma),
    .request_x(fillreq_x),
    .request_y(fillreq_y),
    .request_count(fillreq_count)
  );

  // chroma outputs in 4:2:0 are read at least three cycles ahead of the luma step that takes them
  logic [3:0] chroma_credit;
  logic [3:0] chroma_reserved;
  logic [1:0] chroma_produced;
  logic flight_chroma_pop;
  logic [6:0] flight_valid;
  logic [41:0] flight_row;
  logic [34:0] flight_group;
  logic [5:0] luma_candidate_row;
  logic [3:0] luma_candidate_group;
  logic luma_candidate_chroma_fifo;
  logic [4:0] front_pointer;
  logic [1:0] luma_chroma_upper;
  logic [1:0] luma_chroma_lower;
  logic [1:0] chroma_walk_upper;
  logic [1:0] chroma_walk_lower;
  logic luma_half;
  logic chroma_half;
  logic [8:0] luma_even;
  logic [8:0] luma_odd;
  logic [8:0] chroma_even;
  logic [8:0] chroma_odd;

  ibc_walk u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .chroma_420(chroma_420),
    .queue_valid(walk_valid),
    .queue_pointer(walk_pointer),
    .queue_geometry(walk_entry[13:0]),
    .queue_ibc(walk_entry[14]),
    .queue_lossless(walk_entry[15]),
    .queue_act(walk_entry[16]),
    .queue_ends_ctu(walk_entry[17]),
    .queue_picture_last(walk_entry[18]),
    .queue_ctu(walk_entry[29:19]),
    .queue_vectors(walk_entry[85:30]),
    .queue_errors(walk_entry[87:86]),
    .queue_marker(walk_entry[88]),
    .queue_next(walk_next),
    .residual_level(residual_level),
    .residual_push(residual_push),
    .output_used_next(output_used_next),
    .far_count(far_luma_count),
    .far_arriving(far_luma_arriving),
    .chroma_credit(chroma_credit),
    .chroma_credit_add(chroma_produced[1]),
    .output_empty(output_empty),
    .outputs_idle(outputs_idle),
    .marker_done(marker_done),
    .marker_picture_end(marker_picture_end),
    .issue(luma_issue),
    .read_upper(luma_read_upper),
    .read_lower(luma_read_lower),
    .chroma_read_upper(luma_chroma_upper),
    .chroma_read_lower(luma_chroma_lower),
    .read_half(luma_half),
    .read_address_even(luma_even),
    .read_address_odd(luma_odd),
    .step_parity(luma_parity),
    .step_shift(luma_shift),
    .step_far_a(luma_far_a),
    .step_far_b(luma_far_b),
    .step_load_a(luma_load_a),
    .step_a_from_head(luma_a_from_head),
    .step_load_b(luma_load_b),
    .step_b_from_head1(luma_b_from_head1),
    .step_ibc(step_ibc),
    .step_lossless(step_lossless),
    .step_act(step_act),
    .step_chroma_write(step_chroma_write),
    .step_chroma_fifo(step_chroma_fifo),
    .step_ctu_end(step_ctu_end),
    .step_picture_end(step_picture_end),
    .step_x(step_x),
    .step_y(step_y),
    .far_pop(far_luma_pop),
    .flight_valid(flight_valid),
    .flight_row(flight_row),
    .flight_group(flight_group),
    .flight_chroma_pop(flight_chroma_pop),
    .candidate_row(luma_candidate_row),
    .candidate_group(luma_candidate_group),
    .candidate_chroma_fifo(luma_candidate_chroma_fifo),
    .front_pointer(front_pointer)
  );

  ibc_chroma_walk u_chroma (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .chroma_420(chroma_420),
    .queue_valid(chroma_valid),
    .queue_pointer(chroma_pointer),
    .queue_geometry(chroma_entry[13:0]),
    .queue_ibc(chroma_entry[14]),
    .queue_ctu_x(chroma_entry[20:15]),
    .queue_vectors(chroma_entry[76:21]),
    .queue_errors(chroma_entry[78:77]),
    .queue_near(chroma_entry[79]),
    .queue_next(chroma_next),
    .front_pointer(front_pointer),
    .write_pointer(queue_write_pointer),
    .flight_valid(flight_valid),
    .flight_row(flight_row),
    .flight_group(flight_group),
    .luma_issue(luma_issue),
    .luma_row(luma_candidate_row),
    .luma_group(luma_candidate_group),
    .fifo_reserved(chroma_reserved),
    .far_count(far_chroma_count),
    .far_arriving(far_chroma_arriving),
    .issue(chroma_issue),
    .produce(chroma_produce),
    .read_upper(chroma_walk_upper),
    .read_lower(chroma_walk_lower),
    .read_half(chroma_half),
    .read_address_even(chroma_even),
    .read_address_odd(chroma_odd),
    .step_parity(chroma_parity),
    .step_offset(chroma_offset),
    .step_far_a(chroma_far_a),
    .step_far_b(chroma_far_b),
    .step_load_a(chroma_load_a),
    .step_a_from_head(chroma_a_from_head),
    .step_load_b(chroma_load_b),
    .step_b_from_head1(chroma_b_from_head1),
    .step_dummy(chroma_dummy),
    .step_odd_x(chroma_odd_x),
    .step_odd_y(chroma_odd_y),
    .step_row_log(chroma_row_log),
    .far_pop(far_chroma_pop)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_produced <= '0;
      chroma_credit <= '0;
      chroma_reserved <= '0;
    end else begin
      chroma_produced <= {chroma_produced[0], chroma_produce};
      chroma_credit <= chroma_credit + {3'b0, chroma_produced[1]}
                     - {3'b0, luma_issue && luma_candidate_chroma_fifo};
      chroma_reserved <= chroma_reserved + {3'b0, chroma_produce} - {3'b0, flight_chroma_pop};
    end
  end

  // bank ports
  assign luma_read_half = luma_half;
  assign luma_read_address_even = luma_even;
  assign luma_read_address_odd = luma_odd;
  assign chroma_read_upper = luma_chroma_upper | chroma_walk_upper;
  assign chroma_read_lower = luma_chroma_lower | chroma_walk_lower;
  assign chroma_read_half = chroma_half;
  assign chroma_read_address_even = chroma_even;
  assign chroma_read_address_odd = chroma_odd;

endmodule
