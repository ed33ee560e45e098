module ibc_chroma_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chroma_420,
  input  logic        queue_valid,
  input  logic [4:0]  queue_pointer,
  input  logic [13:0] queue_geometry,
  input  logic [5:0]  queue_ctu_x,
  input  logic [55:0] queue_vectors,
  input  logic [1:0]  queue_errors,
  input  logic        queue_ibc,
  input  logic        queue_near,
  output logic        queue_next,
  input  logic [4:0]  front_pointer,
  input  logic [4:0]  write_pointer,
  input  logic [6:0]  flight_valid,
  input  logic [41:0] flight_row,
  input  logic [34:0] flight_group,
  input  logic        luma_issue,
  input  logic [5:0]  luma_row,
  input  logic [3:0]  luma_group,
  input  logic [3:0]  fifo_reserved,
  input  logic [3:0]  far_count,
  input  logic        far_arriving,
  output logic        issue,
  output logic        produce,
  output logic [1:0]  read_upper,
  output logic [1:0]  read_lower,
  output logic        read_half,
  output logic [8:0]  read_address_even,
  output logic [8:0]  read_address_odd,
  output logic        step_parity,
  output logic [1:0]  step_offset,
  output logic        step_far_a,
  output logic        step_far_b,
  output logic        step_load_a,
  output logic        step_a_from_head,
  output logic        step_load_b,
  output logic        step_b_from_head1,
  output logic        step_dummy,
  output logic        step_odd_x,
  output logic        step_odd_y,
  output logic [1:0]  step_row_log,
  output logic [1:0]  far_pop
);

  // the unit being walked, taken from the queue into a register
  logic unit_valid;
  logic [4:0] unit_pointer;
  logic [13:0] unit_geometry;
  logic [5:0] unit_ctu_x;
  logic [55:0] unit_vectors;
  logic [1:0] unit_errors;
  logic unit_ibc;
  logic unit_near;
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
      unit_ctu_x <= '0;
      unit_vectors <= '0;
      unit_errors <= '0;
      unit_ibc <= '0;
      unit_near <= '0;
    end else begin
      unit_geometry <= queue_geometry;
      unit_ctu_x <= queue_ctu_x;
      unit_vectors <= queue_vectors;
      unit_errors <= queue_errors;
      unit_ibc <= queue_ibc;
      unit_near <= queue_near;
    end
  end

  logic [2:0] entry_cu_x;
  logic [2:0] entry_cu_y;
  logic [1:0] entry_size;
  logic [1:0] entry_part;
  logic [2:0] tu_log;
  logic whole_cu;
  logic entry_used;
  assign entry_cu_x = unit_geometry[2:0];
  assign entry_cu_y = unit_geometry[5:3];
  assign entry_size = unit_geometry[7:6];
  assign entry_part = unit_geometry[9:8];
  assign tu_log = unit_geometry[12:10];
  assign whole_cu = unit_geometry[13];
  assign entry_used = chroma_420 && unit_ibc;

  // position stage: transform unit, block, source row, piece, step
  logic [7:0] tu_index;
  logic block;
  logic [4:0] source_row;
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
  logic split_rows;
  logic [5:0] tu_size;
  logic [4:0] block_rows;
  logic [2:0] step_last;
  logic source_row_last;
  logic piece_last;
  logic block_last;
  logic unit_last;
  logic [5:0] x_in_cu;
  logic [5:0] y_in_cu;
  logic [5:0] cu_half;
  logic pu_select;
  logic signed [13:0] pu_bv_y;

  assign split_columns = entry_part == 2'd2 && whole_cu;
  assign split_rows = entry_part == 2'd1 && whole_cu;
  assign tu_size = 6'(7'd1 << tu_log);
  // chroma output rows of one block
  assign block_rows = split_rows ? 5'(tu_size >> 2) : 5'(tu_size >> 1);
  assign step_last = 3'((4'd1 << (tu_log - 3'd2 - {2'b0, split_columns})) - 4'd1);
  assign source_row_last = source_row == block_rows + 5'd2;
  assign piece_last = piece || !split_columns;
  assign block_last = block || !split_rows;
  assign unit_last = (step == step_last) && piece_last && source_row_last && block_last && tu_last;
  assign x_in_cu = tu_x + (piece ? {1'b0, tu_size[5:1]} : 6'd0) + {1'b0, step, 2'b0};
  assign y_in_cu = tu_y + (block ? {1'b0, tu_size[5:1]} : 6'd0);
  assign cu_half = 6'(7'd4 << entry_size);
  assign pu_bv_y = pu_select ? unit_vectors[55:42] : unit_vectors[27:14];

  logic read_valid;
  logic source_valid;
  logic candidate_valid;
  logic source_load;
  logic candidate_ready;
  logic read_load;
  logic position_advance;
  logic skip_unit;
  assign source_load = !source_valid || candidate_ready;
  assign read_load = !read_valid || source_load;
  assign skip_unit = unit_valid && !entry_used;
  assign position_advance = unit_valid && entry_used && read_load;
  assign unit_done = skip_unit || (position_advance && unit_last);

  // a transform unit lies in one half unless it covers the coding unit. the half of the
  // next position is registered, because its select fans out to every vector bit.
  function automatic logic second_half(input logic [1:0] part, input logic [5:0] half,
                                       input logic [5:0] x, input logic [5:0] y, input logic lower);
    second_half = (part == 2'd1) ? (y >= half || lower)
                : (part == 2'd2) ? (x >= half) : 1'b0;
  endfunction

  logic position_clk;
  ibc_clock_gate u_position_gate (.clk(clk), .enable(position_advance), .test_enable(scan_en), .gated_clk(position_clk));

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      tu_index <= '0;
      block <= 1'b0;
      source_row <= '0;
      piece <= 1'b0;
      step <= '0;
      tu_x <= '0;
      tu_y <= '0;
      pu_select <= 1'b0;
    end else begin
      if (step != step_last) begin
        step <= step + 3'd1;
      end else begin
        step <= '0;
        if (!piece_last) begin
          piece <= 1'b1;
          pu_select <= 1'b1;
        end else begin
          piece <= 1'b0;
          if (!source_row_last) begin
            source_row <= source_row + 5'd1;
            pu_select <= second_half(entry_part, cu_half, tu_x, tu_y, block);
          end else begin
            source_row <= '0;
            if (!block_last) begin
              block <= 1'b1;
              pu_select <= 1'b1;
            end else begin
              block <= 1'b0;
              tu_index <= tu_last ? 8'd0 : tu_index + 8'd1;
              tu_x <= next_tu_x;
              tu_y <= next_tu_y;
              pu_select <= second_half(entry_part, cu_half, next_tu_x, next_tu_y, 1'b0);
            end
          end
        end
      end
    end
  end

  // read stage: chroma column and row base of the read with its vector
  logic [4:0] read_unit;
  logic read_near;
  logic [5:0] read_ctu_x;
  logic read_error;
  logic read_first;
  logic read_dummy;
  logic read_produce;
  logic [1:0] read_row_log;
  logic [4:0] read_u;
  logic signed [6:0] read_v;
  logic signed [13:0] read_bv_x;
  logic signed [13:0] read_bv_y;

  logic read_clk;
  ibc_clock_gate u_read_gate (.clk(clk), .enable(read_load), .test_enable(scan_en), .gated_clk(read_clk));

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_unit <= '0;
      read_near <= 1'b0;
      read_ctu_x <= '0;
      read_error <= 1'b0;
      read_first <= 1'b0;
      read_dummy <= 1'b0;
      read_produce <= 1'b0;
      read_row_log <= '0;
      read_u <= '0;
      read_v <= '0;
      read_bv_x <= '0;
      read_bv_y <= '0;
    end else begin
      read_valid <= position_advance;
      read_unit <= unit_pointer;
      read_near <= unit_near;
      read_ctu_x <= unit_ctu_x;
      read_error <= pu_select ? unit_errors[1] : unit_errors[0];
      read_first <= step == 3'd0;
      read_dummy <= !pu_bv_y[0] && (source_row == 5'd0 || source_row > block_rows);
      read_produce <= source_row >= 5'd3;
      read_row_log <= 2'(tu_log - 3'd2);
      read_u <= 5'(({entry_cu_x, 3'b0} + x_in_cu) >> 1);
      read_v <= $signed({2'b0, 5'(({entry_cu_y, 3'b0} + y_in_cu) >> 1)}) + $signed({2'b0, source_row}) - 7'sd1;
      read_bv_x <= pu_select ? unit_vectors[41:28] : unit_vectors[13:0];
      read_bv_y <= pu_bv_y;
    end
  end

  // source stage
  logic [4:0] source_unit;
  logic source_near;
  logic [5:0] source_ctu_x;
  logic source_error;
  logic source_first;
  logic source_dummy;
  logic source_produce;
  logic source_odd_x;
  logic source_odd_y;
  logic [1:0] source_row_log;
  logic signed [15:0] source_cs;
  logic signed [15:0] source_vs;

  logic source_clk;
  ibc_clock_gate u_source_gate (.clk(clk), .enable(source_load), .test_enable(scan_en), .gated_clk(source_clk));

  always_ff @(posedge source_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      source_unit <= '0;
      source_near <= 1'b0;
      source_ctu_x <= '0;
      source_error <= 1'b0;
      source_first <= 1'b0;
      source_dummy <= 1'b0;
      source_produce <= 1'b0;
      source_odd_x <= 1'b0;
      source_odd_y <= 1'b0;
      source_row_log <= '0;
      source_cs <= '0;
      source_vs <= '0;
    end else begin
      source_valid <= read_valid;
      source_unit <= read_unit;
      source_near <= read_near;
      source_ctu_x <= read_ctu_x;
      source_error <= read_error;
      source_first <= read_first;
      source_dummy <= read_dummy;
      source_produce <= read_produce;
      source_odd_x <= read_bv_x[0];
      source_odd_y <= read_bv_y[0];
      source_row_log <= read_row_log;
      source_cs <= $signed({11'b0, read_u}) + 16'(read_bv_x >>> 1) - {15'b0, read_bv_x[0]};
      source_vs <= 16'(read_v) + 16'(read_bv_y >>> 1);
    end
  end

  // groups, far flags and bank addresses
  logic window_left_exists;
  logic row_far;
  logic signed [15:0] far_limit;
  logic far_a;
  logic far_b;
  logic far_b_previous;
  logic need_b;
  logic same_group;
  logic pop_a;
  logic pop_b;
  logic load_a;
  logic load_b;
  logic a_from_head;
  logic [3:0] group;
  logic [3:0] window_group;
  logic [3:0] window_group_next;
  logic [2:0] index_even;
  logic [2:0] index_odd;
  assign window_left_exists = source_ctu_x != 6'd0;
  assign row_far = source_vs < 0;
  assign far_limit = window_left_exists ? -16'sd32 : 16'sd0;
  assign need_b = source_odd_x || source_cs[1:0] == 2'd3;
  assign far_a = !source_error && !source_dummy && (row_far || source_cs < far_limit);
  assign far_b = !source_error && !source_dummy && need_b && (row_far || source_cs < far_limit - 16'sd4);
  assign far_b_previous = !source_error && !source_dummy && (source_odd_x || source_cs[1:0] == 2'd1)
                       && (row_far || source_cs < far_limit - 16'sd2);
  assign same_group = !source_first && source_cs[1];
  always_comb begin
    if (source_first) begin
      load_a = far_a;
      a_from_head = 1'b1;
      pop_a = far_a;
      load_b = far_b;
      pop_b = far_b;
    end else if (same_group) begin
      load_a = 1'b0;
      a_from_head = 1'b1;
      pop_a = 1'b0;
      load_b = far_b && !far_b_previous;
      pop_b = far_b && !far_b_previous;
    end else begin
      load_a = far_a;
      a_from_head = !far_b_previous;
      pop_a = far_a && !far_b_previous;
      load_b = far_b;
      pop_b = far_b;
    end
  end
  assign group = source_cs[5:2];
  assign window_group = {source_ctu_x[0] ^ group[3], group[2:0]};
  assign window_group_next = window_group + 4'd1;
  assign index_even = group[0] ? window_group_next[3:1] : window_group[3:1];
  assign index_odd = group[0] ? window_group[3:1] : window_group_next[3:1];

  logic [4:0] candidate_unit;
  logic candidate_near;
  logic [4:0] candidate_key_row;
  logic [3:0] candidate_key_a;
  logic [3:0] candidate_key_b;
  logic candidate_key_b_valid;
  logic candidate_need_window;
  logic [1:0] candidate_pops;
  logic candidate_half;
  logic [8:0] candidate_address_even;
  logic [8:0] candidate_address_odd;
  logic candidate_parity;
  logic [1:0] candidate_offset;
  logic candidate_far_a;
  logic candidate_far_b;
  logic candidate_load_a;
  logic candidate_a_from_head;
  logic candidate_load_b;
  logic candidate_b_from_head1;
  logic candidate_dummy;
  logic candidate_produce;
  logic candidate_odd_x;
  logic candidate_odd_y;
  logic [1:0] candidate_row_log;

  // a spare entry behind the candidate gives the earlier stages a registered ready
  localparam int BUNDLE_WIDTH = 57;
  logic [BUNDLE_WIDTH-1:0] next_bundle;
  logic [BUNDLE_WIDTH-1:0] candidate_bundle;
  logic [BUNDLE_WIDTH-1:0] spare_bundle;
  logic spare_valid;
  logic spare_valid_next;
  logic push;
  logic head_take;
  logic head_clk;
  logic spare_clk;

  assign next_bundle = {source_unit, source_near, source_vs[4:0], window_group, window_group_next, need_b, !source_dummy && (!far_a || (need_b && !far_b)), {1'b0, pop_a} + {1'b0, pop_b}, source_vs[4], {1'b0, source_vs[3:0], 1'b0, index_even}, {1'b0, source_vs[3:0], 1'b0, index_odd}, group[0], source_cs[1:0], far_a, far_b, load_a, a_from_head, load_b, pop_a, source_dummy, source_produce, source_odd_x, source_odd_y, source_row_log};
  assign {candidate_unit, candidate_near, candidate_key_row, candidate_key_a, candidate_key_b, candidate_key_b_valid, candidate_need_window, candidate_pops, candidate_half, candidate_address_even, candidate_address_odd, candidate_parity, candidate_offset, candidate_far_a, candidate_far_b, candidate_load_a, candidate_a_from_head, candidate_load_b, candidate_b_from_head1, candidate_dummy, candidate_produce, candidate_odd_x, candidate_odd_y, candidate_row_log} = candidate_bundle;
  assign push = source_valid && candidate_ready;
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

  // chroma rows written by the steps in flight next cycle, formed here and registered: the
  // luma step issued in this cycle joins them, and the chroma candidate either stays or follows
  logic [4:0] incoming_key_row;
  logic [3:0] incoming_key_a;
  logic [3:0] incoming_key_b;
  logic incoming_key_b_valid;
  logic stay_flight;
  logic stay_luma;
  logic incoming_flight;
  logic incoming_luma;
  logic conflict_q;
  assign incoming_key_row = spare_valid ? spare_bundle[50:46] : next_bundle[50:46];
  assign incoming_key_a = spare_valid ? spare_bundle[45:42] : next_bundle[45:42];
  assign incoming_key_b = spare_valid ? spare_bundle[41:38] : next_bundle[41:38];
  assign incoming_key_b_valid = spare_valid ? spare_bundle[37] : next_bundle[37];

  always_comb begin
    stay_flight = 1'b0;
    incoming_flight = 1'b0;
    for (int slot = 0; slot < 6; slot++) begin
      if (flight_valid[slot] && !flight_row[6*slot] && flight_row[6*slot+1 +: 5] == candidate_key_row
          && (flight_group[5*slot+1 +: 4] == candidate_key_a
              || (candidate_key_b_valid && flight_group[5*slot+1 +: 4] == candidate_key_b)))
        stay_flight = 1'b1;
      if (flight_valid[slot] && !flight_row[6*slot] && flight_row[6*slot+1 +: 5] == incoming_key_row
          && (flight_group[5*slot+1 +: 4] == incoming_key_a
              || (incoming_key_b_valid && flight_group[5*slot+1 +: 4] == incoming_key_b)))
        incoming_flight = 1'b1;
    end
  end
  assign stay_luma = !luma_row[0] && luma_row[5:1] == candidate_key_row
                  && (luma_group == candidate_key_a || (candidate_key_b_valid && luma_group == candidate_key_b));
  assign incoming_luma = !luma_row[0] && luma_row[5:1] == incoming_key_row
                      && (luma_group == incoming_key_a || (incoming_key_b_valid && luma_group == incoming_key_b));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      conflict_q <= 1'b0;
    else if (head_take)
      conflict_q <= incoming_flight || (luma_issue && incoming_luma);
    else
      conflict_q <= stay_flight || (luma_issue && stay_luma);
  end

  // the other checks for the next cycle are registered as well; the luma front and the room in
  // the result queue are taken a cycle late, which can only hold a read back
  logic [4:0] incoming_unit;
  logic incoming_near;
  logic [1:0] incoming_pops;
  logic incoming_produce;
  logic [1:0] c1_pops;
  logic [4:0] far_next;
  logic stay_ok;
  logic issue_ok;
  logic fresh_ok;
  logic ready_q;
  assign incoming_unit = spare_valid ? spare_bundle[56:52] : next_bundle[56:52];
  assign incoming_near = spare_valid ? spare_bundle[51] : next_bundle[51];
  assign incoming_pops = spare_valid ? spare_bundle[35:34] : next_bundle[35:34];
  assign incoming_produce = spare_valid ? spare_bundle[4] : next_bundle[4];
  assign far_next = {1'b0, far_count} + {4'b0, far_arriving} - {3'b0, c1_pops};

  // units are ordered by their age, the count of units pushed after them. the reader's unit
  // can lie 16 or more ahead of the luma front, where a difference of the 5-bit pointers
  // wraps, but neither age can reach 32 while the queue holds 16 entries.
  logic [4:0] front_age;
  logic [4:0] candidate_age;
  logic [4:0] incoming_age;
  assign front_age = write_pointer - front_pointer;
  assign candidate_age = write_pointer - candidate_unit;
  assign incoming_age = write_pointer - incoming_unit;

  // a unit may be read ahead of luma only when it does not touch the unit luma is finishing
  function automatic logic order_ok(input logic [4:0] unit_age, input logic near, input logic [4:0] front);
    order_ok = unit_age >= front || (unit_age + 5'd1 == front && !near);
  endfunction

  assign stay_ok = order_ok(candidate_age, candidate_near, front_age)
                && (!candidate_produce || fifo_reserved < 4'd8)
                && far_next >= {3'b0, candidate_pops};
  assign issue_ok = order_ok(incoming_age, incoming_near, front_age)
                 && (!incoming_produce || {1'b0, fifo_reserved} + {4'b0, candidate_produce} < 5'd8)
                 && far_next >= {3'b0, candidate_pops} + {3'b0, incoming_pops};
  assign fresh_ok = order_ok(incoming_age, incoming_near, front_age)
                 && (!incoming_produce || fifo_reserved < 4'd8)
                 && far_next >= {3'b0, incoming_pops};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else if (issue)
      ready_q <= issue_ok;
    else if (!candidate_valid)
      ready_q <= fresh_ok;
    else
      ready_q <= stay_ok;
  end

  assign issue = candidate_valid && ready_q && !(candidate_need_window && conflict_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      c1_pops <= '0;
    else
      c1_pops <= issue ? candidate_pops : 2'd0;
  end

  assign produce = issue && candidate_produce;
  assign far_pop = c1_pops;
  // each bank of the pair is read only for a word that the step takes from the window,
  // as in the luma walker (bank index 0 even, 1 odd)
  logic [1:0] bank_use;
  assign bank_use[0] = (!candidate_far_a && !candidate_parity)
                    || (candidate_key_b_valid && !candidate_far_b && candidate_parity);
  assign bank_use[1] = (!candidate_far_a && candidate_parity)
                    || (candidate_key_b_valid && !candidate_far_b && !candidate_parity);
  assign read_upper = {2{issue && candidate_need_window && !candidate_half}} & bank_use;
  assign read_lower = {2{issue && candidate_need_window && candidate_half}} & bank_use;
  assign read_half = candidate_half;
  assign read_address_even = candidate_address_even;
  assign read_address_odd = candidate_address_odd;
  assign step_parity = candidate_parity;
  assign step_offset = candidate_offset;
  assign step_far_a = candidate_far_a;
  assign step_far_b = candidate_far_b;
  assign step_load_a = candidate_load_a;
  assign step_a_from_head = candidate_a_from_head;
  assign step_load_b = candidate_load_b;
  assign step_b_from_head1 = candidate_b_from_head1;
  assign step_dummy = candidate_dummy;
  assign step_odd_x = candidate_odd_x;
  assign step_odd_y = candidate_odd_y;
  assign step_row_log = candidate_row_log;

endmodule
