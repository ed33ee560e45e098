module ibc_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_pulse,
  input  logic        clear_pulse,
  input  logic [5:0]  reg_pic_width,
  input  logic [4:0]  reg_pic_height,
  input  logic        reg_chroma_420,
  input  logic        err_outside_event,
  input  logic        err_not_ready_event,
  input  logic        err_command_event,
  input  logic        pu_error_event,
  input  logic        pic_ctu_done,
  input  logic        pic_picture_done,
  input  logic        ilf_ctu_done,
  input  logic        ilf_picture_done,
  output logic        start,
  output logic [5:0]  pic_width,
  output logic [4:0]  pic_height,
  output logic        chroma_420,
  output logic [5:0]  accepted_x,
  output logic [4:0]  accepted_y,
  output logic        status_busy,
  output logic        busy_next,
  output logic        status_done,
  output logic        err_outside,
  output logic        err_not_ready,
  output logic        err_command,
  output logic [10:0] ctu_count,
  output logic [15:0] error_count
);

  logic start_history;
  logic clear_history;
  logic clear;
  logic width_ok;
  logic height_ok;
  logic pic_seen_end;
  logic ilf_seen_end;
  logic pic_ahead;
  logic ilf_ahead;
  logic ctu_finished;
  logic picture_finished;

  assign start = start_pulse && !start_history && !status_busy;
  assign clear = clear_pulse && !clear_history;
  assign width_ok = (reg_pic_width != 6'd0) && (reg_pic_width <= 6'd40);
  assign height_ok = (reg_pic_height != 5'd0) && (reg_pic_height <= 5'd25);

  assign picture_finished = (pic_seen_end || pic_picture_done) && (ilf_seen_end || ilf_picture_done);
  assign busy_next = start || (status_busy && !picture_finished);

  // a ctu is finished once both ports have taken its last step
  assign ctu_finished = (pic_ctu_done && (ilf_ahead || ilf_ctu_done)) || (ilf_ctu_done && pic_ahead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_history <= 1'b0;
      clear_history <= 1'b0;
      pic_width <= 6'd1;
      pic_height <= 5'd1;
      chroma_420 <= 1'b0;
      accepted_x <= '0;
      accepted_y <= '0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      err_outside <= 1'b0;
      err_not_ready <= 1'b0;
      err_command <= 1'b0;
      ctu_count <= '0;
      error_count <= '0;
      pic_seen_end <= 1'b0;
      ilf_seen_end <= 1'b0;
      pic_ahead <= 1'b0;
      ilf_ahead <= 1'b0;
    end else begin
      start_history <= start_pulse;
      clear_history <= clear_pulse;

      if (clear) begin
        err_outside <= 1'b0;
        err_not_ready <= 1'b0;
        err_command <= 1'b0;
        error_count <= '0;
      end
      if (err_outside_event)
        err_outside <= 1'b1;
      if (err_not_ready_event)
        err_not_ready <= 1'b1;
      if (err_command_event || (start && !(width_ok && height_ok)))
        err_command <= 1'b1;
      if (pu_error_event && (clear || error_count != 16'hFFFF))
        error_count <= (clear ? 16'd0 : error_count) + 16'd1;

      if (start) begin
        pic_width <= width_ok ? reg_pic_width : 6'd1;
        pic_height <= height_ok ? reg_pic_height : 5'd1;
        chroma_420 <= reg_chroma_420;
        accepted_x <= '0;
        accepted_y <= '0;
        status_busy <= 1'b1;
        status_done <= 1'b0;
        ctu_count <= '0;
        pic_seen_end <= 1'b0;
        ilf_seen_end <= 1'b0;
        pic_ahead <= 1'b0;
        ilf_ahead <= 1'b0;
      end else if (status_busy) begin
        if (pic_ctu_done) begin
          if (accepted_x == pic_width - 6'd1) begin
            accepted_x <= '0;
            accepted_y <= accepted_y + 5'd1;
          end else begin
            accepted_x <= accepted_x + 6'd1;
          end
        end
        if (ctu_finished)
          ctu_count <= ctu_count + 11'd1;
        pic_ahead <= pic_ahead ? !ilf_ctu_done || pic_ctu_done : pic_ctu_done && !ilf_ctu_done && !ilf_ahead;
        ilf_ahead <= ilf_ahead ? !pic_ctu_done || ilf_ctu_done : ilf_ctu_done && !pic_ctu_done && !pic_ahead;
        if (pic_picture_done)
          pic_seen_end <= 1'b1;
        if (ilf_picture_done)
          ilf_seen_end <= 1'b1;
        if (picture_finished) begin
          status_busy <= 1'b0;
          status_done <= 1'b1;
        end
      end
    end
  end

endmodule
