module ibc_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chroma_420,
  input  logic        queue_valid,
  input  logic [4:0]  queue_pointer,
  input  logic [13:0] queue_geometry,
  input  logic [10:0] queue_ctu,
  input  logic [55:0] queue_vectors,
  input  logic [1:0]  queue_errors,
  input  logic        queue_ibc,
  input  logic        queue_lossless,
  input  logic        queue_act,
  input  logic        queue_ends_ctu,
  input  logic        queue_picture_last,
  input  logic        queue_marker,
  output logic        queue_next,
  input  logic [4:0]  residual_level,
  input  logic        residual_push,
  input  logic [3:0]  output_used_next,
  input  logic [3:0]  far_count,
  input  logic [1:0]  far_arriving,
  input  logic [3:0]  chroma_credit,
  input  logic        chroma_credit_add,
  input  logic        output_empty,
  input  logic        outputs_idle,
  output logic        marker_done,
  output logic        marker_picture_end,
  output logic        issue,
  output logic [1:0]  read_upper,
  output logic [1:0]  read_lower,
  output logic [1:0]  chroma_read_upper,
  output logic [1:0]  chroma_read_lower,
  output logic        read_half,
  output logic [8:0]  read_address_even,
  output logic [8:0]  read_address_odd,
  output logic        step_parity,
  output logic [1:0]  step_shift,
  output logic        step_far_a,
  output logic        step_far_b,
  output logic        step_load_a,
  output logic        step_a_from_head,
  output logic        step_load_b,
  output logic        step_b_from_head1,
  output logic        step_ibc,
  output logic        step_lossless,
  output logic        step_act,
  output logic        step_chroma_write,
  output logic        step_chroma_fifo,
  output logic        step_ctu_end,
  output logic        step_picture_end,
  output logic [9:0]  step_x,
  output logic [10:0] step_y,
  output logic [1:0]  far_pop,
  output logic [6:0]  flight_valid,
  output logic [41:0] flight_row,
  output logic [34:0] flight_group,
  output logic        flight_chroma_pop,
  output logic [5:0]  candidate_row,
  output logic [3:0]  candidate_group,
  output logic        candidate_chroma_fifo,
  output logic [4:0]  front_pointer
);

  // the unit being walked, taken from the queue into a register
  logic unit_valid;
  logic [4:0] unit_pointer;
  logic [13:0] unit_geometry;
  logic [10:0] unit_ctu;
  logic [55:0] unit_vectors;
  logic [1:0] unit_errors;
  logic unit_ibc;
  logic unit_lossless;
  logic unit_act;
  logic unit_ends_ctu;
  logic unit_picture_last;
  logic unit_marker;
  logic unit_done;
  logic unit_load;
  logic unit_clk;

  assign unit_load = queue_valid && (!unit_valid || unit_done);
  assign queue_next = unit_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid <= 1'b0;
      unit_pointer <= '0;
    end else if (unit_load || unit_done) begin
      unit_valid <= unit_load;
      unit_pointer <= queue_pointer;
    end
  end

  ibc_clock_gate u_unit_gate (.clk(clk), .enable(unit_load), .test_enable(scan_en), .gated_clk(unit_clk));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_geometry <= '0;
      unit_ctu <= '0;
      unit_vectors <= '0;
      unit_errors <= '0;
      unit_ibc <= '0;
      unit_lossless <= '0;
      unit_act <= '0;
      unit_ends_ctu <= '0;
      unit_picture_last <= '0;
      unit_marker <= '0;
    end else begin
      unit_geometry <= queue_geometry;
      unit_ctu <= queue_ctu;
      unit_vectors <= queue_vectors;
      unit_errors <= queue_errors;
      unit_ibc <= queue_ibc;
      unit_lossless <= queue_lossless;
      unit_act <= queue_act;
      unit_ends_ctu <= queue_ends_ctu;
      unit_picture_last <= queue_picture_last;
      unit_marker <= queue_marker;
    end
  end

  // unit fields
  logic [2:0] entry_cu_x;
  logic [2:0] entry_cu_y;
  logic [1:0] entry_size;
  logic [1:0] entry_part;
  logic [2:0] tu_log;
  logic whole_cu;
  assign entry_cu_x = unit_geometry[2:0];
  assign entry_cu_y = unit_geometry[5:3];
  assign entry_size = unit_geometry[7:6];
  assign entry_part = unit_geometry[9:8];
  assign tu_log = unit_geometry[12:10];
  assign whole_cu = unit_geometry[13];

  // in-flight rows, one entry per stage from F1 to W2
  logic [6:0] flight_valid_q;
  logic spare_valid;
  logic candidate_valid;

  // position stage: transform unit, row, piece and step of the next step
  logic [7:0] tu_index;
  logic [4:0] row;
  logic piece;
  logic [2:0] step;
  logic [5:0] tu_x;
  logic [5:0] tu_y;
  logic tu_last;
  logic [5:0] next_tu_x;
  logic [5:0] next_tu_y;

  ibc_tu_geometry u_geometry (
    .size(entry_size),
    .tu_log(tu_log),
    .tu_index(tu_index),
    .tu_last(tu_last),
    .next_x(next_tu_x),
    .next_y(next_tu_y)
  );

  logic split_columns;
  logic [5:0] tu_size;
  logic [2:0] step_last;
  logic row_last;
  logic piece_last;
  logic unit_last;
  logic [5:0] x_in_cu;
  logic [5:0] y_in_cu;
  logic [5:0] cu_half;
  logic pu_select;

  assign split_columns = entry_part == 2'd2 && whole_cu;
  assign tu_size = 6'(7'd1 << tu_log);
  assign step_last = 3'((4'd1 << (tu_log - 3'd2 - {2'b0, split_columns})) - 4'd1);
  assign row_last = row == 5'(tu_size - 6'd1);
  assign piece_last = piece || !split_columns;
  assign unit_last = (step == step_last) && piece_last && row_last && tu_last;
  assign x_in_cu = tu_x + (piece ? {1'b0, tu_size[5:1]} : 6'd0) + {1'b0, step, 2'b0};
  assign y_in_cu = tu_y + {1'b0, row};
  assign cu_half = 6'(7'd4 << entry_size);
  // a transform unit lies in one half unless it covers the coding unit
  assign pu_select = (entry_part == 2'd1) ? (tu_y >= cu_half || (whole_cu && row >= tu_size[5:1]))
                   : (entry_part == 2'd2) ? (tu_x >= cu_half || piece) : 1'b0;

  logic source_load;
  logic unit_step_load;
  logic candidate_ready;
  logic position_advance;
  logic marker;
  logic unit_step_valid;
  logic source_valid;
  assign source_load = !source_valid || candidate_ready;
  assign unit_step_load = !unit_step_valid || source_load;
  assign marker = unit_marker;
  assign position_advance = unit_valid && !marker && unit_step_load;

  // a dropped unit that ended its ctu finishes it once everything before it has left both ports
  assign marker_done = unit_valid && marker && !unit_step_valid && !source_valid && !candidate_valid && !spare_valid
                    && flight_valid_q == 7'd0 && output_empty && outputs_idle;
  assign marker_picture_end = unit_picture_last;
  assign unit_done = (position_advance && unit_last) || marker_done;

  logic position_clk;
  ibc_clock_gate u_position_gate (.clk(clk), .enable(position_advance), .test_enable(scan_en), .gated_clk(position_clk));

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      tu_index <= '0;
      row <= '0;
      piece <= 1'b0;
      step <= '0;
      tu_x <= '0;
      tu_y <= '0;
    end else begin
      if (step != step_last) begin
        step <= step + 3'd1;
      end else begin
        step <= '0;
        if (!piece_last) begin
          piece <= 1'b1;
        end else begin
          piece <= 1'b0;
          if (!row_last) begin
            row <= row + 5'd1;
          end else begin
            row <= '0;
            tu_index <= tu_last ? 8'd0 : tu_index + 8'd1;
            tu_x <= next_tu_x;
            tu_y <= next_tu_y;
          end
        end
      end
    end
  end

  // unit stage: the step in its coding unit with the vector of its prediction unit
  logic [4:0] unit_step_unit;
  logic [2:0] unit_step_cu_x;
  logic [2:0] unit_step_cu_y;
  logic [5:0] unit_step_ctu_x;
  logic [4:0] unit_step_ctu_y;
  logic unit_step_ibc;
  logic unit_step_lossless;
  logic unit_step_act;
  logic unit_step_ctu_end;
  logic unit_step_picture_end;
  logic unit_step_error;
  logic unit_step_first;
  logic [5:0] unit_step_x_in_cu;
  logic [5:0] unit_step_y_in_cu;
  logic signed [13:0] unit_step_bv_x;
  logic signed [13:0] unit_step_bv_y;

  logic unit_step_clk;
  ibc_clock_gate u_unit_step_gate (.clk(clk), .enable(unit_step_load), .test_enable(scan_en), .gated_clk(unit_step_clk));

  always_ff @(posedge unit_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_step_valid <= 1'b0;
      unit_step_unit <= '0;
      unit_step_cu_x <= '0;
      unit_step_cu_y <= '0;
      unit_step_ctu_x <= '0;
      unit_step_ctu_y <= '0;
      unit_step_ibc <= 1'b0;
      unit_step_lossless <= 1'b0;
      unit_step_act <= 1'b0;
      unit_step_ctu_end <= 1'b0;
      unit_step_picture_end <= 1'b0;
      unit_step_error <= 1'b0;
      unit_step_first <= 1'b0;
      unit_step_x_in_cu <= '0;
      unit_step_y_in_cu <= '0;
      unit_step_bv_x <= '0;
      unit_step_bv_y <= '0;
    end else begin
      unit_step_valid <= position_advance;
      unit_step_unit <= unit_pointer;
      unit_step_cu_x <= entry_cu_x;
      unit_step_cu_y <= entry_cu_y;
      unit_step_ctu_x <= unit_ctu[5:0];
      unit_step_ctu_y <= unit_ctu[10:6];
      unit_step_ibc <= unit_ibc;
      unit_step_lossless <= unit_lossless;
      unit_step_act <= unit_act && !chroma_420;
      unit_step_ctu_end <= unit_ends_ctu && unit_last;
      unit_step_picture_end <= unit_picture_last && unit_last;
      unit_step_error <= pu_select ? unit_errors[1] : unit_errors[0];
      unit_step_first <= step == 3'd0;
      unit_step_x_in_cu <= x_in_cu;
      unit_step_y_in_cu <= y_in_cu;
      unit_step_bv_x <= pu_select ? unit_vectors[41:28] : unit_vectors[13:0];
      unit_step_bv_y <= pu_select ? unit_vectors[55:42] : unit_vectors[27:14];
    end
  end

  // source stage: the step and its source in ctu coordinates
  logic [5:0] ctu_step_x;
  logic [5:0] ctu_step_y;
  assign ctu_step_x = {unit_step_cu_x, 3'b0} + unit_step_x_in_cu;
  assign ctu_step_y = {unit_step_cu_y, 3'b0} + unit_step_y_in_cu;

  logic [4:0] source_unit;
  logic [5:0] source_ctu_x;
  logic [4:0] source_ctu_y;
  logic source_ibc;
  logic source_lossless;
  logic source_act;
  logic source_ctu_end;
  logic source_picture_end;
  logic source_error;
  logic source_first;
  logic [3:0] source_x;
  logic [5:0] source_y;
  logic signed [15:0] source_xs;
  logic signed [15:0] source_yr;

  logic source_clk;
  ibc_clock_gate u_source_gate (.clk(clk), .enable(source_load), .test_enable(scan_en), .gated_clk(source_clk));

  always_ff @(posedge source_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      source_unit <= '0;
      source_ctu_x <= '0;
      source_ctu_y <= '0;
      source_ibc <= 1'b0;
      source_lossless <= 1'b0;
      source_act <= 1'b0;
      source_ctu_end <= 1'b0;
      source_picture_end <= 1'b0;
      source_error <= 1'b0;
      source_first <= 1'b0;
      source_x <= '0;
      source_y <= '0;
      source_xs <= '0;
      source_yr <= '0;
    end else begin
      source_valid <= unit_step_valid;
      source_unit <= unit_step_unit;
      source_ctu_x <= unit_step_ctu_x;
      source_ctu_y <= unit_step_ctu_y;
      source_ibc <= unit_step_ibc;
      source_lossless <= unit_step_lossless;
      source_act <= unit_step_act;
      source_ctu_end <= unit_step_ctu_end;
      source_picture_end <= unit_step_picture_end;
      source_error <= unit_step_error;
      source_first <= unit_step_first;
      source_x <= ctu_step_x[5:2];
      source_y <= ctu_step_y;
      source_xs <= $signed({10'b0, ctu_step_x}) + 16'(unit_step_bv_x);
      source_yr <= $signed({10'b0, ctu_step_y}) + 16'(unit_step_bv_y);
    end
  end

  // candidate stage (F0)
  logic [4:0] candidate_unit;
  logic candidate_reads_chroma;
  logic [5:0] candidate_key_row;
  logic [4:0] candidate_key_a;
  logic [4:0] candidate_key_b;
  logic candidate_key_b_valid;
  logic candidate_need_window;
  logic [1:0] candidate_pops;
  logic candidate_half;
  logic [8:0] candidate_address_even;
  logic [8:0] candidate_address_odd;
  logic candidate_parity;
  logic [1:0] candidate_shift;
  logic candidate_far_a;
  logic candidate_far_b;
  logic candidate_load_a;
  logic candidate_a_from_head;
  logic candidate_load_b;
  logic candidate_b_from_head1;
  logic candidate_ibc;
  logic candidate_lossless;
  logic candidate_act;
  logic candidate_chroma_write;
  logic candidate_ctu_end;
  logic candidate_picture_end;
  logic [9:0] candidate_x;
  logic [10:0] candidate_y;
  logic [4:0] candidate_write_group;

  // groups, far flags and bank addresses of the step
  logic window_left_exists;
  logic row_far;
  logic far_a;
  logic far_b;
  logic need_b;
  logic pop_a;
  logic a_from_head;
  logic [4:0] group;
  logic [4:0] window_group;
  logic [4:0] window_group_next;
  logic [3:0] index_even;
  logic [3:0] index_odd;
  assign window_left_exists = source_ctu_x != 6'd0;
  assign row_far = source_yr < 0;
  assign need_b = source_xs[1:0] != 2'd0;
  assign far_a = source_ibc && !source_error
              && (row_far || source_xs < (window_left_exists ? -16'sd64 : 16'sd0));
  assign far_b = source_ibc && !source_error && need_b
              && (row_far || source_xs < (window_left_exists ? -16'sd68 : -16'sd4));
  assign pop_a = far_a && (source_first || !need_b);
  assign a_from_head = source_first || !need_b;
  assign group = source_xs[6:2];
  assign window_group = {source_ctu_x[0] ^ group[4], group[3:0]};
  assign window_group_next = window_group + 5'd1;
  assign index_even = group[0] ? window_group_next[4:1] : window_group[4:1];
  assign index_odd = group[0] ? window_group[4:1] : window_group_next[4:1];

  // a spare entry behind the candidate gives the earlier stages a registered ready
  localparam int BUNDLE_WIDTH = 82;
  logic [BUNDLE_WIDTH-1:0] next_bundle;
  logic [BUNDLE_WIDTH-1:0] candidate_bundle;
  logic [BUNDLE_WIDTH-1:0] spare_bundle;
  logic spare_valid_next;
  logic push;
  logic head_take;
  logic head_clk;
  logic spare_clk;

  assign next_bundle = {source_ibc && !chroma_420 && (!far_a || (need_b && !far_b)), source_unit, source_yr[5:0], window_group, window_group_next, need_b, source_ibc && (!far_a || (need_b && !far_b)), {1'b0, pop_a && a_from_head} + {1'b0, far_b}, source_yr[5], {source_yr[4:0], index_even}, {source_yr[4:0], index_odd}, group[0], source_xs[1:0], far_a, far_b, pop_a || (far_a && !a_from_head), a_from_head, far_b, pop_a && a_from_head, source_ibc, source_lossless, source_act, !chroma_420 || !source_y[0], chroma_420 && source_ibc && !source_y[0], source_ctu_end, source_picture_end, {source_ctu_x, source_x}, {source_ctu_y, source_y}};
  assign {candidate_reads_chroma, candidate_unit, candidate_key_row, candidate_key_a, candidate_key_b, candidate_key_b_valid, candidate_need_window, candidate_pops, candidate_half, candidate_address_even, candidate_address_odd, candidate_parity, candidate_shift, candidate_far_a, candidate_far_b, candidate_load_a, candidate_a_from_head, candidate_load_b, candidate_b_from_head1, candidate_ibc, candidate_lossless, candidate_act, candidate_chroma_write, candidate_chroma_fifo, candidate_ctu_end, candidate_picture_end, candidate_x, candidate_y} = candidate_bundle;
  assign push = source_valid && candidate_ready;
  assign candidate_row = candidate_y[5:0];
  assign candidate_write_group = candidate_x[4:0];
  assign candidate_group = candidate_x[4:1];
  assign head_take = issue || !candidate_valid;
  assign spare_valid_next = head_take ? spare_valid && push : spare_valid || push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      spare_valid <= 1'b0;
      candidate_ready <= 1'b0;
    end else begin
      if (head_take)
        candidate_valid <= spare_valid || push;
      spare_valid <= spare_valid_next;
      candidate_ready <= !spare_valid_next;
    end
  end

  ibc_clock_gate u_head_gate (.clk(clk), .enable(head_take && (spare_valid || push)), .test_enable(scan_en), .gated_clk(head_clk));
  ibc_clock_gate u_spare_gate (.clk(clk), .enable(push && (!head_take || spare_valid)), .test_enable(scan_en), .gated_clk(spare_clk));

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n)
      candidate_bundle <= '0;
    else
      candidate_bundle <= spare_valid ? spare_bundle : next_bundle;
  end

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n)
      spare_bundle <= '0;
    else
      spare_bundle <= next_bundle;
  end


  logic [5:0] flight_row_q [7];
  logic [4:0] flight_group_q [7];
  logic [3:0] flight_fifo_q;
  logic [1:0] f1_pops;

  // the checks for the next cycle are formed here and registered, so that F0 only combines
  // flops, in one version for the candidate that stays and one for the candidate that follows
  logic [5:0] incoming_key_row;
  logic [4:0] incoming_key_a;
  logic [4:0] incoming_key_b;
  logic incoming_key_b_valid;
  logic [1:0] incoming_pops;
  logic incoming_chroma_fifo;
  assign incoming_key_row = spare_valid ? spare_bundle[75:70] : next_bundle[75:70];
  assign incoming_key_a = spare_valid ? spare_bundle[69:65] : next_bundle[69:65];
  assign incoming_key_b = spare_valid ? spare_bundle[64:60] : next_bundle[64:60];
  assign incoming_key_b_valid = spare_valid ? spare_bundle[59] : next_bundle[59];
  assign incoming_pops = spare_valid ? spare_bundle[57:56] : next_bundle[57:56];
  assign incoming_chroma_fifo = spare_valid ? spare_bundle[23] : next_bundle[23];

  // rows written by the steps that will be in flight next cycle
  logic stay_conflict;
  logic incoming_conflict;
  logic incoming_behind_current;
  always_comb begin
    stay_conflict = 1'b0;
    incoming_conflict = 1'b0;
    for (int slot = 0; slot < 6; slot++) begin
      if (flight_valid_q[slot] && flight_row_q[slot] == candidate_key_row
          && (flight_group_q[slot] == candidate_key_a
              || (candidate_key_b_valid && flight_group_q[slot] == candidate_key_b)))
        stay_conflict = 1'b1;
      if (flight_valid_q[slot] && flight_row_q[slot] == incoming_key_row
          && (flight_group_q[slot] == incoming_key_a
              || (incoming_key_b_valid && flight_group_q[slot] == incoming_key_b)))
        incoming_conflict = 1'b1;
    end
  end
  assign incoming_behind_current = candidate_row == incoming_key_row
                                && (candidate_write_group == incoming_key_a
                                    || (incoming_key_b_valid && candidate_write_group == incoming_key_b));

  // residual words, output buffer room, far groups and chroma results for the next cycle
  logic [2:0] residual_pending;
  logic [3:0] output_pending;
  logic [5:0] residual_next;
  logic [4:0] far_next;
  logic [4:0] credit_next;
  logic residual_ok_stay;
  logic residual_ok_issue;
  logic output_ok_stay;
  logic output_ok_issue;
  logic far_ok_stay;
  logic far_ok_issue;
  logic far_ok_fresh;
  logic chroma_ok_stay;
  logic chroma_ok_issue;
  logic chroma_ok_fresh;
  logic conflict_q;
  logic resources_q;

  assign residual_pending = {2'b0, flight_valid_q[0]} + {2'b0, flight_valid_q[1]};
  assign output_pending = {1'b0, residual_pending} + {3'b0, flight_valid_q[2]} + {3'b0, flight_valid_q[3]}
                        + {3'b0, flight_valid_q[4]};
  assign residual_next = {1'b0, residual_level} + {5'b0, residual_push} - {5'b0, flight_valid_q[2]};
  assign far_next = {1'b0, far_count} + {3'b0, far_arriving} - {3'b0, f1_pops};
  assign credit_next = {1'b0, chroma_credit} + {4'b0, chroma_credit_add};
  assign residual_ok_stay = residual_next > {3'b0, residual_pending};
  assign residual_ok_issue = residual_next > {3'b0, residual_pending} + 6'd1;
  assign output_ok_stay = {1'b0, output_used_next} + {1'b0, output_pending} < 5'd8;
  assign output_ok_issue = {1'b0, output_used_next} + {1'b0, output_pending} < 5'd7;
  assign far_ok_stay = far_next >= {3'b0, candidate_pops};
  assign far_ok_issue = far_next >= {3'b0, candidate_pops} + {3'b0, incoming_pops};
  assign far_ok_fresh = far_next >= {3'b0, incoming_pops};
  assign chroma_ok_stay = !candidate_chroma_fifo || credit_next != 5'd0;
  assign chroma_ok_issue = !incoming_chroma_fifo || credit_next > {4'b0, candidate_chroma_fifo};
  assign chroma_ok_fresh = !incoming_chroma_fifo || credit_next != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_q <= 1'b0;
      resources_q <= 1'b0;
    end else if (issue) begin
      conflict_q <= incoming_conflict || incoming_behind_current;
      resources_q <= residual_ok_issue && output_ok_issue && far_ok_issue && chroma_ok_issue;
    end else if (!candidate_valid) begin
      conflict_q <= incoming_conflict;
      resources_q <= residual_ok_stay && output_ok_stay && far_ok_fresh && chroma_ok_fresh;
    end else begin
      conflict_q <= stay_conflict;
      resources_q <= residual_ok_stay && output_ok_stay && far_ok_stay && chroma_ok_stay;
    end
  end

  assign issue = candidate_valid && resources_q && !(candidate_need_window && conflict_q);


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid_q <= '0;
      flight_fifo_q <= '0;
      f1_pops <= '0;
      for (int slot = 0; slot < 7; slot++) begin
        flight_row_q[slot] <= '0;
        flight_group_q[slot] <= '0;
      end
    end else begin
      flight_valid_q <= {flight_valid_q[5:0], issue};
      flight_fifo_q <= {flight_fifo_q[2:0], issue && candidate_chroma_fifo};
      flight_row_q[0] <= candidate_row;
      flight_group_q[0] <= candidate_write_group;
      for (int slot = 1; slot < 7; slot++) begin
        flight_row_q[slot] <= flight_row_q[slot-1];
        flight_group_q[slot] <= flight_group_q[slot-1];
      end
      f1_pops <= issue ? candidate_pops : 2'd0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      flight_row[6*slot +: 6] = flight_row_q[slot];
      flight_group[5*slot +: 5] = flight_group_q[slot];
    end
  end
  assign flight_valid = flight_valid_q;
  assign flight_chroma_pop = flight_fifo_q[3];
  assign far_pop = f1_pops;

  // first step not yet issued, a cycle late, which only holds chroma back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_pointer <= '0;
    end else begin
      front_pointer <= candidate_valid ? candidate_unit
                     : source_valid ? source_unit
                     : unit_step_valid ? unit_step_unit
                     : unit_valid ? unit_pointer : queue_pointer;
    end
  end

  // Each bank of the pair is read only for a word that the step takes from the window:
  // group a lies in the bank of the step's parity, group b in the other. The scoreboard
  // compares just these words, so a word written at this edge is never read at it
  // (bank index 0 even, 1 odd).
  logic [1:0] bank_use;
  assign bank_use[0] = (!candidate_far_a && !candidate_parity)
                    || (candidate_key_b_valid && !candidate_far_b && candidate_parity);
  assign bank_use[1] = (!candidate_far_a && candidate_parity)
                    || (candidate_key_b_valid && !candidate_far_b && !candidate_parity);

  // in 4:4:4 the chroma banks are read with the luma banks
  assign read_upper = {2{issue && candidate_need_window && !candidate_half}} & bank_use;
  assign read_lower = {2{issue && candidate_need_window && candidate_half}} & bank_use;
  assign chroma_read_upper = {2{issue && candidate_reads_chroma && !candidate_half}} & bank_use;
  assign chroma_read_lower = {2{issue && candidate_reads_chroma && candidate_half}} & bank_use;
  assign read_half = candidate_half;
  assign read_address_even = candidate_address_even;
  assign read_address_odd = candidate_address_odd;
  assign step_parity = candidate_parity;
  assign step_shift = candidate_shift;
  assign step_far_a = candidate_far_a;
  assign step_far_b = candidate_far_b;
  assign step_load_a = candidate_load_a;
  assign step_a_from_head = candidate_a_from_head;
  assign step_load_b = candidate_load_b;
  assign step_b_from_head1 = candidate_b_from_head1;
  assign step_ibc = candidate_ibc;
  assign step_lossless = candidate_lossless;
  assign step_act = candidate_act;
  assign step_chroma_write = candidate_chroma_write;
  assign step_chroma_fifo = candidate_chroma_fifo;
  assign step_ctu_end = candidate_ctu_end;
  assign step_picture_end = candidate_picture_end;
  assign step_x = candidate_x;
  assign step_y = candidate_y;

endmodule
