module ibc_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  pic_width,
  input  logic [4:0]  pic_height,
  input  logic        chroma_420,
  input  logic        command_valid,
  input  logic [29:0] command_data,
  output logic        command_pop,
  output logic        accepting_next,
  input  logic        queue_room,
  output logic        unit_push,
  output logic [90:0] unit_data,
  output logic        err_outside_event,
  output logic        err_not_ready_event,
  output logic        err_command_event,
  output logic        pu_error_event
);

  typedef enum logic [1:0] {
    STATE_COMMAND,
    STATE_AREA,
    STATE_CHECK,
    STATE_PUSH
  } state_t;

  state_t state;
  logic active;
  logic [5:0] ctu_x;
  logic [4:0] ctu_y;
  logic [2:0] cu_x;
  logic [2:0] cu_y;
  logic [1:0] cu_size;
  logic [1:0] cu_part;
  logic [2:0] cu_tu_log;
  logic cu_whole;
  logic cu_ibc;
  logic cu_lossless;
  logic cu_act;
  logic cu_last;
  logic pu_pending;
  logic pu_index;
  logic pu_two;
  logic dropping;
  logic marker;
  logic signed [13:0] bv_x [2];
  logic signed [13:0] bv_y [2];
  logic [1:0] pu_error;
  logic [1:0] pu_far;
  logic [1:0] pu_near;
  logic signed [15:0] area_left;
  logic signed [15:0] area_right;
  logic signed [15:0] area_top;
  logic signed [15:0] area_bottom;
  logic prev_valid;
  logic signed [15:0] prev_left;
  logic signed [15:0] prev_right;
  logic signed [15:0] prev_top;
  logic signed [15:0] prev_bottom;

  // command fields
  logic [1:0] kind;
  logic [3:0] command_span;
  logic command_fits;
  logic command_cu_ok;
  assign kind = command_data[29:28];
  assign command_span = 4'd1 << command_data[7:6];
  assign command_fits = ({1'b0, command_data[2:0]} + command_span <= 4'd8) && ({1'b0, command_data[5:3]} + command_span <= 4'd8);
  assign command_cu_ok = (command_data[9:8] != 2'd3) && command_fits;

  // transform unit size, kept with the unit so that the walkers need no arithmetic on it
  logic [2:0] command_cu_log;
  logic [2:0] command_raw_log;
  logic [2:0] command_tu_log;
  assign command_cu_log = 3'd3 + {1'b0, command_data[7:6]};
  assign command_raw_log = command_cu_log - {1'b0, command_data[11:10]};
  assign command_tu_log = (command_raw_log < 3'd2) ? 3'd2 : ((command_raw_log > 3'd5) ? 3'd5 : command_raw_log);

  logic take_cu;
  logic take_pu;
  logic drop_command;
  logic abandon_cu;
  always_comb begin
    take_cu = 1'b0;
    take_pu = 1'b0;
    drop_command = 1'b0;
    abandon_cu = 1'b0;
    if (state == STATE_COMMAND && active && command_valid) begin
      if (!pu_pending) begin
        if (kind == 2'd0 && (command_cu_ok || command_data[15]))
          take_cu = queue_room;
        else
          drop_command = 1'b1;
      end else begin
        if (kind == 2'd1)
          take_pu = 1'b1;
        else if (kind == 2'd0)
          abandon_cu = 1'b1;
        else
          drop_command = 1'b1;
      end
    end
  end
  assign command_pop = take_cu | take_pu | drop_command;

  // prediction unit rectangle
  logic [6:0] cu_span;
  logic [6:0] cu_half;
  logic [5:0] pu_x;
  logic [5:0] pu_y;
  logic [6:0] pu_width;
  logic [6:0] pu_height;
  logic signed [15:0] base_x;
  logic signed [15:0] base_y;
  logic odd_x;
  logic odd_y;
  assign cu_span = 7'd8 << cu_size;
  assign cu_half = cu_span >> 1;
  assign pu_x = {cu_x, 3'b0} + ((cu_part == 2'd2 && pu_index) ? cu_half[5:0] : 6'd0);
  assign pu_y = {cu_y, 3'b0} + ((cu_part == 2'd1 && pu_index) ? cu_half[5:0] : 6'd0);
  assign pu_width = (cu_part == 2'd2) ? cu_half : cu_span;
  assign pu_height = (cu_part == 2'd1) ? cu_half : cu_span;
  assign base_x = $signed({4'b0, ctu_x, pu_x});
  assign base_y = $signed({5'b0, ctu_y, pu_y});
  assign odd_x = chroma_420 & bv_x[pu_index][0];
  assign odd_y = chroma_420 & bv_y[pu_index][0];

  // reference checks
  logic signed [15:0] ctu_left;
  logic signed [15:0] ctu_top;
  logic signed [15:0] window_left;
  logic outside;
  logic below;
  logic right_of_ctu;
  logic top_left_inside;
  logic bottom_right_inside;
  logic [5:0] z_top_left;
  logic [5:0] z_bottom_right;
  logic [5:0] z_cu;
  logic not_ready;
  logic far_part;
  logic near_previous;
  assign ctu_left = $signed({4'b0, ctu_x, 6'b0});
  assign ctu_top = $signed({5'b0, ctu_y, 6'b0});
  assign window_left = ctu_left - ((ctu_x != 6'd0) ? 16'sd64 : 16'sd0);
  assign outside = (area_left < 0) || (area_top < 0)
                || (area_right >= $signed({4'b0, pic_width, 6'b0}))
                || (area_bottom >= $signed({5'b0, pic_height, 6'b0}));
  assign below = area_bottom >= ctu_top + 16'sd64;
  assign right_of_ctu = (area_bottom >= ctu_top) && (area_right >= ctu_left + 16'sd64);
  assign top_left_inside = (area_left >= ctu_left) && (area_left < ctu_left + 16'sd64)
                        && (area_top >= ctu_top) && (area_top < ctu_top + 16'sd64);
  assign bottom_right_inside = (area_right >= ctu_left) && (area_right < ctu_left + 16'sd64)
                            && (area_bottom >= ctu_top) && (area_bottom < ctu_top + 16'sd64);
  assign z_top_left = {area_top[5], area_left[5], area_top[4], area_left[4], area_top[3], area_left[3]};
  assign z_bottom_right = {area_bottom[5], area_right[5], area_bottom[4], area_right[4], area_bottom[3], area_right[3]};
  assign z_cu = {cu_y[2], cu_x[2], cu_y[1], cu_x[1], cu_y[0], cu_x[0]};
  // an area partly outside the picture is not also checked for readiness
  assign not_ready = !outside && (below || right_of_ctu
                  || (top_left_inside && z_top_left >= z_cu)
                  || (bottom_right_inside && z_bottom_right >= z_cu));
  assign far_part = (area_top < ctu_top) || (area_left < window_left);
  assign near_previous = prev_valid && (area_left <= prev_right) && (area_right >= prev_left)
                      && (area_top <= prev_bottom) && (area_bottom >= prev_top);

  // unit entry
  logic picture_last;
  logic unit_far;
  logic unit_near;
  assign picture_last = cu_last && (ctu_x == pic_width - 6'd1) && (ctu_y == pic_height - 5'd1);
  assign unit_far = cu_ibc && ((pu_far[0] && !pu_error[0]) || (pu_two && pu_far[1] && !pu_error[1]));
  assign unit_near = cu_ibc && (pu_near[0] || (pu_two && pu_near[1]));
  assign unit_data = {marker, unit_near, unit_far, pu_error, bv_y[1], bv_x[1], bv_y[0], bv_x[0], ctu_y, ctu_x,
                      picture_last, cu_last, cu_act, cu_lossless, cu_ibc, cu_whole, cu_tu_log, cu_part, cu_size, cu_y, cu_x};
  assign unit_push = state == STATE_PUSH;
  assign accepting_next = start || (active && !(state == STATE_PUSH && cu_last && picture_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_COMMAND;
      active <= 1'b0;
      ctu_x <= '0;
      ctu_y <= '0;
      cu_x <= '0;
      cu_y <= '0;
      cu_size <= '0;
      cu_part <= '0;
      cu_tu_log <= 3'd2;
      cu_whole <= 1'b0;
      cu_ibc <= 1'b0;
      cu_lossless <= 1'b0;
      cu_act <= 1'b0;
      cu_last <= 1'b0;
      marker <= 1'b0;
      pu_pending <= 1'b0;
      pu_index <= 1'b0;
      pu_two <= 1'b0;
      dropping <= 1'b0;
      pu_error <= '0;
      pu_far <= '0;
      pu_near <= '0;
      prev_valid <= 1'b0;
    end else if (start) begin
      state <= STATE_COMMAND;
      active <= 1'b1;
      ctu_x <= '0;
      ctu_y <= '0;
      pu_pending <= 1'b0;
      dropping <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      case (state)
        STATE_COMMAND: begin
          if (take_cu) begin
            marker <= !command_cu_ok;
            cu_x <= command_data[2:0];
            cu_y <= command_data[5:3];
            cu_size <= command_data[7:6];
            cu_part <= command_data[9:8];
            cu_tu_log <= command_tu_log;
            cu_whole <= command_tu_log == command_cu_log;
            cu_act <= command_data[12];
            cu_lossless <= command_data[13];
            cu_ibc <= command_data[14] && command_cu_ok;
            cu_last <= command_data[15];
            dropping <= 1'b0;
            pu_index <= 1'b0;
            pu_two <= command_data[9:8] != 2'd0;
            pu_error <= '0;
            pu_far <= '0;
            pu_near <= '0;
            if (command_data[14] && command_cu_ok)
              pu_pending <= 1'b1;
            else
              state <= STATE_PUSH;
          end
          if ((take_cu && !command_cu_ok) || (drop_command && !pu_pending && kind == 2'd0))
            dropping <= 1'b1;
          if (take_pu) begin
            state <= STATE_AREA;
          end
          if (abandon_cu) begin
            pu_pending <= 1'b0;
            marker <= 1'b1;
            cu_ibc <= 1'b0;
            if (cu_last)
              state <= STATE_PUSH;
          end
        end
        STATE_AREA: begin
          state <= STATE_CHECK;
        end
        STATE_CHECK: begin
          pu_error[pu_index] <= outside || not_ready;
          pu_far[pu_index] <= far_part;
          pu_near[pu_index] <= near_previous;
          pu_index <= 1'b1;
          if (pu_two && !pu_index) begin
            state <= STATE_COMMAND;
          end else begin
            pu_pending <= 1'b0;
            state <= STATE_PUSH;
          end
        end
        STATE_PUSH: begin
          state <= STATE_COMMAND;
          prev_valid <= prev_valid || !marker;
          if (cu_last) begin
            if (picture_last) begin
              active <= 1'b0;
            end else if (ctu_x == pic_width - 6'd1) begin
              ctu_x <= '0;
              ctu_y <= ctu_y + 5'd1;
            end else begin
              ctu_x <= ctu_x + 6'd1;
            end
          end
        end
        default: state <= STATE_COMMAND;
      endcase
    end
  end

  // vectors, reference area and the previous unit, each loaded in one state
  logic vector_clk;
  logic area_clk;
  logic previous_clk;

  ibc_clock_gate u_vector_gate (.clk(clk), .enable(take_pu), .test_enable(scan_en), .gated_clk(vector_clk));
  ibc_clock_gate u_area_gate (.clk(clk), .enable(state == STATE_AREA), .test_enable(scan_en), .gated_clk(area_clk));
  ibc_clock_gate u_previous_gate (.clk(clk), .enable(state == STATE_PUSH && !marker), .test_enable(scan_en), .gated_clk(previous_clk));

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      bv_x[0] <= '0;
      bv_x[1] <= '0;
      bv_y[0] <= '0;
      bv_y[1] <= '0;
    end else begin
      bv_x[pu_index] <= command_data[13:0];
      bv_y[pu_index] <= command_data[27:14];
    end
  end

  always_ff @(posedge area_clk or negedge rst_n) begin
    if (!rst_n) begin
      area_left <= '0;
      area_right <= '0;
      area_top <= '0;
      area_bottom <= '0;
    end else begin
      area_left <= base_x + 16'(bv_x[pu_index]) - (odd_x ? 16'sd2 : 16'sd0);
      area_right <= base_x + $signed({9'b0, pu_width}) - 16'sd1 + 16'(bv_x[pu_index]) + (odd_x ? 16'sd2 : 16'sd0);
      area_top <= base_y + 16'(bv_y[pu_index]) - (odd_y ? 16'sd2 : 16'sd0);
      area_bottom <= base_y + $signed({9'b0, pu_height}) - 16'sd1 + 16'(bv_y[pu_index]) + (odd_y ? 16'sd2 : 16'sd0);
    end
  end

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_left <= '0;
      prev_right <= '0;
      prev_top <= '0;
      prev_bottom <= '0;
    end else begin
      prev_left <= $signed({4'b0, ctu_x, cu_x, 3'b0});
      prev_right <= $signed({4'b0, ctu_x, cu_x, 3'b0}) + $signed({9'b0, cu_span}) - 16'sd1;
      prev_top <= $signed({5'b0, ctu_y, cu_y, 3'b0});
      prev_bottom <= $signed({5'b0, ctu_y, cu_y, 3'b0}) + $signed({9'b0, cu_span}) - 16'sd1;
    end
  end

  assign err_command_event = (drop_command && !(kind == 2'd1 && dropping)) || abandon_cu || (take_cu && !command_cu_ok);
  assign err_outside_event = (state == STATE_CHECK) && outside;
  assign err_not_ready_event = (state == STATE_CHECK) && not_ready;
  assign pu_error_event = (state == STATE_CHECK) && (outside || not_ready);

endmodule
