module ibc_plan (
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
  input  logic        queue_far,
  output logic        queue_next,
  input  logic [5:0]  accepted_x,
  input  logic [4:0]  accepted_y,
  input  logic [1:0]  fill_batch,
  input  logic        log_room,
  output logic [1:0]  batch,
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_chroma,
  output logic [9:0]  request_x,
  output logic [10:0] request_y,
  output logic [4:0]  request_count
);

  // the unit being planned, taken from the queue into a register
  logic unit_valid;
  logic [4:0] unit_pointer;
  logic [13:0] unit_geometry;
  logic [10:0] unit_ctu;
  logic [55:0] unit_vectors;
  logic [1:0] unit_errors;
  logic unit_ibc;
  logic unit_far;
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
      unit_ibc <= 1'b0;
      unit_far <= 1'b0;
    end else begin
      unit_geometry <= queue_geometry;
      unit_ctu <= queue_ctu;
      unit_vectors <= queue_vectors;
      unit_errors <= queue_errors;
      unit_ibc <= queue_ibc;
      unit_far <= queue_far;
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
  assign entry_used = unit_ibc && unit_far;

  // position stage: transform unit, luma row, chroma rows of the row, piece
  logic [7:0] tu_index;
  logic [4:0] row;
  logic luma_phase;
  logic [1:0] chroma_item;
  logic piece;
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
  logic [5:0] block_height;
  logic block;
  logic [4:0] row_in_block;
  logic chroma_row_here;
  logic [1:0] chroma_item_last;
  logic [4:0] chroma_source_row;
  logic luma_item;
  logic piece_last;
  logic row_last;
  logic item_last_of_row;
  logic unit_last;
  logic [5:0] x_in_cu;
  logic [5:0] y_in_cu;
  logic [5:0] cu_half;
  logic pu_select;
  logic signed [13:0] pu_bv_x;
  logic signed [13:0] pu_bv_y;
  logic [5:0] piece_width;
  logic [4:0] block_rows;

  assign split_columns = entry_part == 2'd2 && whole_cu;
  assign split_rows = entry_part == 2'd1 && whole_cu;
  assign tu_size = 6'(7'd1 << tu_log);
  assign block_height = split_rows ? tu_size >> 1 : tu_size;
  assign block_rows = block_height[5:1];
  assign block = split_rows && ({1'b0, row} >= block_height);
  assign row_in_block = block ? row - block_height[4:0] : row;
  // blocks are at least four rows high, so a row keeps its parity in its block
  logic block_top;
  assign block_top = row == 5'd0 || (block && {1'b0, row} == block_height);
  assign chroma_row_here = chroma_420 && !row[0];
  assign chroma_item_last = block_top ? 2'd3 : 2'd0;
  assign chroma_source_row = block_top ? {3'b0, chroma_item} : (row_in_block >> 1) + 5'd3;
  assign luma_item = luma_phase || !chroma_row_here;
  assign piece_last = piece || !split_columns;
  assign row_last = row == 5'(tu_size - 6'd1);
  assign item_last_of_row = luma_item && piece_last;
  assign unit_last = item_last_of_row && row_last && tu_last;
  assign piece_width = split_columns ? {1'b0, tu_size[5:1]} : tu_size;
  assign x_in_cu = tu_x + (piece ? {1'b0, tu_size[5:1]} : 6'd0);
  assign y_in_cu = luma_item ? tu_y + {1'b0, row} : tu_y + (block ? block_height : 6'd0);
  assign cu_half = 6'(7'd4 << entry_size);
  // a transform unit lies in one half unless it covers the coding unit
  assign pu_select = (entry_part == 2'd1) ? (tu_y >= cu_half || block)
                   : (entry_part == 2'd2) ? (tu_x >= cu_half || piece) : 1'b0;
  assign pu_bv_x = pu_select ? unit_vectors[41:28] : unit_vectors[13:0];
  assign pu_bv_y = pu_select ? unit_vectors[55:42] : unit_vectors[27:14];

  logic item_valid;
  logic item_load;
  logic source_valid;
  logic source_load;
  logic position_advance;
  logic skip_unit;
  assign skip_unit = unit_valid && !entry_used;
  assign item_load = !item_valid || source_load;
  assign position_advance = unit_valid && entry_used && item_load;
  assign unit_done = skip_unit || (position_advance && unit_last);

  logic position_clk;
  ibc_clock_gate u_position_gate (.clk(clk), .enable(position_advance), .test_enable(scan_en), .gated_clk(position_clk));

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      tu_index <= '0;
      row <= '0;
      luma_phase <= 1'b0;
      chroma_item <= '0;
      piece <= 1'b0;
      tu_x <= '0;
      tu_y <= '0;
    end else begin
      if (!piece_last) begin
        piece <= 1'b1;
      end else if (!luma_item) begin
        piece <= 1'b0;
        if (chroma_item == chroma_item_last) begin
          chroma_item <= '0;
          luma_phase <= 1'b1;
        end else begin
          chroma_item <= chroma_item + 2'd1;
        end
      end else begin
        piece <= 1'b0;
        luma_phase <= 1'b0;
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

  // item stage: segment ends and row before the vector is added
  logic [5:0] ctu_x_position;
  logic [5:0] ctu_y_position;
  assign ctu_x_position = {entry_cu_x, 3'b0} + x_in_cu;
  assign ctu_y_position = {entry_cu_y, 3'b0} + y_in_cu;

  logic item_chroma;
  logic [4:0] item_unit;
  logic [5:0] item_ctu_x;
  logic [4:0] item_ctu_y;
  logic item_skip;
  logic signed [7:0] item_first;
  logic signed [7:0] item_last;
  logic signed [7:0] item_row;
  logic signed [13:0] item_bv_x;
  logic signed [13:0] item_bv_y;

  logic item_clk;
  ibc_clock_gate u_item_gate (.clk(clk), .enable(item_load), .test_enable(scan_en), .gated_clk(item_clk));

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_chroma <= 1'b0;
      item_unit <= '0;
      item_ctu_x <= '0;
      item_ctu_y <= '0;
      item_skip <= 1'b0;
      item_first <= '0;
      item_last <= '0;
      item_row <= '0;
      item_bv_x <= '0;
      item_bv_y <= '0;
    end else begin
      item_valid <= position_advance;
      item_chroma <= !luma_item;
      item_unit <= unit_pointer;
      item_ctu_x <= unit_ctu[5:0];
      item_ctu_y <= unit_ctu[10:6];
      item_skip <= (pu_select ? unit_errors[1] : unit_errors[0])
                || (!luma_item && !pu_bv_y[0] && (chroma_source_row == 5'd0 || chroma_source_row > block_rows));
      item_bv_x <= pu_bv_x;
      item_bv_y <= pu_bv_y;
      if (luma_item) begin
        item_first <= $signed({2'b0, ctu_x_position});
        item_last <= $signed({2'b0, ctu_x_position}) + $signed({2'b0, piece_width}) - 8'sd1;
        item_row <= $signed({2'b0, ctu_y_position});
      end else begin
        item_first <= $signed({3'b0, ctu_x_position[5:1]}) - {7'b0, pu_bv_x[0]};
        item_last <= $signed({3'b0, ctu_x_position[5:1]}) + $signed({3'b0, piece_width[5:1]}) - 8'sd1
                   + (pu_bv_x[0] ? 8'sd2 : 8'sd0);
        item_row <= $signed({3'b0, ctu_y_position[5:1]}) + $signed({3'b0, chroma_source_row}) - 8'sd1;
      end
    end
  end

  // source stage: first and last group and row of the segment
  logic source_chroma;
  logic [4:0] source_unit;
  logic [5:0] source_ctu_x;
  logic [4:0] source_ctu_y;
  logic source_skip;
  logic signed [13:0] source_first;
  logic signed [13:0] source_last;
  logic signed [15:0] source_row;
  logic signed [15:0] vector_x;
  logic signed [15:0] vector_y;

  assign vector_x = item_chroma ? 16'(item_bv_x >>> 1) : 16'(item_bv_x);
  assign vector_y = item_chroma ? 16'(item_bv_y >>> 1) : 16'(item_bv_y);

  logic source_clk;
  ibc_clock_gate u_source_gate (.clk(clk), .enable(source_load), .test_enable(scan_en), .gated_clk(source_clk));

  always_ff @(posedge source_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      source_chroma <= 1'b0;
      source_unit <= '0;
      source_ctu_x <= '0;
      source_ctu_y <= '0;
      source_skip <= 1'b0;
      source_first <= '0;
      source_last <= '0;
      source_row <= '0;
    end else begin
      source_valid <= item_valid;
      source_chroma <= item_chroma;
      source_unit <= item_unit;
      source_ctu_x <= item_ctu_x;
      source_ctu_y <= item_ctu_y;
      source_skip <= item_skip;
      source_first <= 14'((16'(item_first) + vector_x) >>> 2);
      source_last <= 14'((16'(item_last) + vector_x) >>> 2);
      source_row <= 16'(item_row) + vector_y;
    end
  end

  // far part of the segment
  logic signed [13:0] group_first;
  logic signed [13:0] group_last;
  logic signed [13:0] group_window;
  logic signed [13:0] group_far_last;
  logic signed [13:0] group_count;
  logic row_far;
  logic [9:0] plane_x;
  logic [10:0] plane_y;
  logic signed [7:0] segment_ctu_row;
  logic signed [7:0] segment_ctu_column;
  logic segment_live;

  assign group_first = source_first;
  assign group_last = source_last;
  assign row_far = source_row < 0;
  assign group_window = (source_ctu_x == 6'd0) ? 14'sd0 : (source_chroma ? -14'sd8 : -14'sd16);
  assign group_far_last = (row_far || group_last < group_window) ? group_last : group_window - 14'sd1;
  assign group_count = group_far_last - group_first + 14'sd1;
  assign segment_live = !source_skip && group_count > 0;
  assign plane_x = source_chroma ? 10'({source_ctu_x, 3'b0}) + 10'(group_first)
                                 : {source_ctu_x, 4'b0} + 10'(group_first);
  assign plane_y = source_chroma ? 11'({source_ctu_y, 5'b0}) + 11'(source_row)
                                 : {source_ctu_y, 6'b0} + 11'(source_row);
  assign segment_ctu_row = $signed({3'b0, source_ctu_y}) + (source_chroma ? 8'(source_row >>> 5) : 8'(source_row >>> 6));
  assign segment_ctu_column = $signed({2'b0, source_ctu_x})
                            + (source_chroma ? 8'(group_far_last >>> 3) : 8'(group_far_last >>> 4));

  // request stage, with a spare entry so that the stages before it see a registered ready
  logic [48:0] next_request;
  logic [48:0] head_request;
  logic [48:0] spare_request;
  logic pending_valid;
  logic pending_live;
  logic spare_valid;
  logic spare_valid_next;
  logic request_room;
  logic push;
  logic head_take;
  logic head_clk;
  logic spare_clk;
  logic [4:0] request_unit;
  logic signed [7:0] request_ctu_row;
  logic signed [7:0] request_ctu_column;
  logic send;

  assign next_request = {segment_live, source_chroma, plane_x, plane_y, 5'(group_count), source_unit,
                         segment_ctu_row, segment_ctu_column};
  assign {pending_live, request_chroma, request_x, request_y, request_count, request_unit,
          request_ctu_row, request_ctu_column} = head_request;
  assign push = source_valid && request_room;
  assign source_load = !source_valid || request_room;
  assign head_take = !pending_valid || !pending_live || (send && request_ready);
  assign spare_valid_next = head_take ? spare_valid && push : spare_valid || push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      spare_valid <= 1'b0;
      request_room <= 1'b0;
    end else begin
      if (head_take)
        pending_valid <= spare_valid || push;
      spare_valid <= spare_valid_next;
      request_room <= !spare_valid_next;
    end
  end

  ibc_clock_gate u_head_gate (.clk(clk), .enable(head_take && (spare_valid || push)), .test_enable(scan_en), .gated_clk(head_clk));
  ibc_clock_gate u_spare_gate (.clk(clk), .enable(push && (!head_take || spare_valid)), .test_enable(scan_en), .gated_clk(spare_clk));

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n)
      head_request <= '0;
    else
      head_request <= spare_valid ? spare_request : next_request;
  end

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n)
      spare_request <= '0;
    else
      spare_request <= next_request;
  end

  // picture-stream guard
  // the guard is a registered compare of the head, so it holds for a request only from
  // its second cycle in the head. accepted_x and accepted_y only grow during a picture,
  // so a guard a cycle old can only hold a request back.
  logic guard_clear;
  logic head_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_clear <= 1'b0;
      head_settled <= 1'b0;
    end else begin
      guard_clear <= (request_ctu_row < $signed({3'b0, accepted_y}))
                  || (request_ctu_row == $signed({3'b0, accepted_y}) && request_ctu_column < $signed({2'b0, accepted_x}));
      head_settled <= !(head_take && (spare_valid || push));
    end
  end

  // batches
  logic [8:0] batch_groups;
  logic batch_used;
  logic [4:0] batch_unit;
  logic fits;
  logic outstanding_ok;
  logic close;
  logic [1:0] batches_open;
  assign fits = batch_groups + {4'b0, request_count} <= 9'd256;
  assign batches_open = batch - fill_batch;
  assign outstanding_ok = batches_open <= 2'd1;
  // a request that must wait on the picture stream starts a batch of its own unit
  assign close = head_settled && batch_used && pending_valid && pending_live
              && (!fits || (!guard_clear && batch_unit != request_unit));
  assign send = head_settled && pending_valid && pending_live && !close && fits && guard_clear && outstanding_ok
             && log_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch <= '0;
      batch_groups <= '0;
      batch_used <= 1'b0;
      batch_unit <= '0;
    end else if (close) begin
      batch <= batch + 2'd1;
      batch_groups <= '0;
      batch_used <= 1'b0;
    end else if (send && request_ready) begin
      batch_groups <= batch_groups + {4'b0, request_count};
      batch_used <= 1'b1;
      batch_unit <= request_unit;
    end
  end

  assign request_valid = send;


endmodule
