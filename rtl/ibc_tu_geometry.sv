module ibc_tu_geometry (
  input  logic [1:0] size,
  input  logic [2:0] tu_log,
  input  logic [7:0] tu_index,
  output logic       tu_last,
  output logic [5:0] next_x,
  output logic [5:0] next_y
);

  logic [2:0] side_log;
  logic [7:0] tu_mask;
  logic [7:0] next_index;
  logic [3:0] next_column;
  logic [3:0] next_row;

  assign side_log = 3'd3 + {1'b0, size} - tu_log;
  assign tu_mask = (8'd1 << {side_log, 1'b0}) - 8'd1;
  assign tu_last = tu_index == tu_mask;

  // origin of the next transform unit in z-scan order
  assign next_index = tu_last ? 8'd0 : tu_index + 8'd1;
  assign next_column = {next_index[6], next_index[4], next_index[2], next_index[0]};
  assign next_row = {next_index[7], next_index[5], next_index[3], next_index[1]};
  assign next_x = 6'({next_column, 5'b0} >> (3'd5 - tu_log));
  assign next_y = 6'({next_row, 5'b0} >> (3'd5 - tu_log));

endmodule
