module ibc_recon (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          chroma_420,
  input  logic          luma_issue,
  input  logic          step_lossless,
  input  logic          step_act,
  input  logic          step_chroma_write,
  input  logic          step_chroma_fifo,
  input  logic          step_ctu_end,
  input  logic          step_picture_end,
  input  logic [9:0]    step_x,
  input  logic [10:0]   step_y,
  input  logic          residual_valid,
  input  logic [119:0]  residual_data,
  output logic          residual_pop,
  input  logic [31:0]   luma_prediction,
  input  logic [63:0]   chroma_prediction,
  output logic          chroma_fifo_pop,
  output logic          write_valid,
  output logic          write_chroma,
  output logic [5:0]    write_row,
  output logic [4:0]    write_group,
  output logic [95:0]   write_data,
  output logic          pic_valid,
  input  logic          pic_ready,
  output logic [118:0]  pic_data,
  output logic          ilf_valid,
  input  logic          ilf_ready,
  output logic [118:0]  ilf_data,
  output logic [3:0]    output_used_next,
  output logic          output_empty
);

  localparam int INFO_WIDTH = 27;

  // step information from F1 to F5
  logic [4:0] stage_valid;
  logic [INFO_WIDTH-1:0] stage_info [5];
  logic [INFO_WIDTH-1:0] issue_info;
  assign issue_info = {step_picture_end, step_ctu_end, step_chroma_fifo, step_chroma_write, step_act,
                       step_lossless, step_y, step_x};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int slot = 0; slot < 5; slot++)
        stage_info[slot] <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], luma_issue};
      stage_info[0] <= issue_info;
      for (int slot = 1; slot < 5; slot++)
        stage_info[slot] <= stage_info[slot-1];
    end
  end

  logic f4_lossless;
  logic f4_act;
  logic f4_chroma_write;
  logic f4_chroma_fifo;
  assign f4_lossless = stage_info[3][21];
  assign f4_act = stage_info[3][22];
  assign f4_chroma_write = stage_info[3][23];
  assign f4_chroma_fifo = stage_info[3][24];

  // F3: the residual word leaves the FIFO
  logic [119:0] residual_word;
  logic residual_clk;
  assign residual_pop = stage_valid[2] && residual_valid;

  ibc_clock_gate u_residual_gate (.clk(clk), .enable(stage_valid[2]), .test_enable(scan_en), .gated_clk(residual_clk));

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n)
      residual_word <= '0;
    else
      residual_word <= residual_data;
  end

  // F4: inverse colour transform
  logic signed [12:0] residual [3][4];
  logic signed [12:0] transformed [3][4];
  logic transform_clk;

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      logic signed [12:0] luma_term;
      logic signed [12:0] cg_term;
      logic signed [12:0] co_term;
      logic signed [12:0] base;
      logic signed [12:0] co_half;
      luma_term = 13'($signed(residual_word[10*sample +: 10]));
      cg_term = 13'($signed(residual_word[40 + 10*sample +: 10]));
      co_term = 13'($signed(residual_word[80 + 10*sample +: 10]));
      co_half = co_term >>> 1;
      base = 13'sd0;
      if (!f4_act) begin
        transformed[0][sample] = luma_term;
        transformed[1][sample] = cg_term;
        transformed[2][sample] = co_term;
      end else if (f4_lossless) begin
        base = luma_term - (cg_term >>> 1);
        transformed[0][sample] = base + cg_term;
        transformed[1][sample] = base - co_half;
        transformed[2][sample] = base + (co_term - co_half);
      end else begin
        base = luma_term - cg_term;
        transformed[0][sample] = luma_term + cg_term;
        transformed[1][sample] = base - co_term;
        transformed[2][sample] = base + co_term;
      end
    end
  end

  // 4:2:0 chroma fields that carry no sample are forced to zero
  logic [7:0] chroma_keep;

  ibc_clock_gate u_transform_gate (.clk(clk), .enable(stage_valid[3]), .test_enable(scan_en), .gated_clk(transform_clk));

  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_keep <= '0;
      for (int component = 0; component < 3; component++)
        for (int sample = 0; sample < 4; sample++)
          residual[component][sample] <= '0;
    end else begin
      chroma_keep <= !chroma_420 ? 8'hFF : (f4_chroma_write ? 8'h33 : 8'h00);
      for (int component = 0; component < 3; component++)
        for (int sample = 0; sample < 4; sample++)
          residual[component][sample] <= transformed[component][sample];
    end
  end

  // F5: add the prediction and clip
  logic [95:0] prediction;
  logic [95:0] result;
  assign chroma_fifo_pop = stage_valid[3] && f4_chroma_fifo;
  assign prediction = {chroma_prediction, luma_prediction};

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      for (int sample = 0; sample < 4; sample++) begin
        logic signed [13:0] total;
        total = $signed({6'b0, prediction[32*component + 8*sample +: 8]}) + 14'(residual[component][sample]);
        if (component != 0 && !chroma_keep[4*(component-1) + sample])
          result[32*component + 8*sample +: 8] = 8'd0;
        else if (total < 0)
          result[32*component + 8*sample +: 8] = 8'd0;
        else if (total > 14'sd255)
          result[32*component + 8*sample +: 8] = 8'd255;
        else
          result[32*component + 8*sample +: 8] = total[7:0];
      end
    end
  end

  // result register for the window write and the output buffer (W1)
  logic result_clk;
  logic [11:0] result_info;
  logic [22:0] output_info;

  ibc_clock_gate u_result_gate (.clk(clk), .enable(stage_valid[4]), .test_enable(scan_en), .gated_clk(result_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= stage_valid[4];
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
      result_info <= '0;
      output_info <= '0;
    end else begin
      write_data <= result;
      result_info <= {stage_info[4][23], stage_info[4][15:10], stage_info[4][4:0]};
      output_info <= {stage_info[4][26], stage_info[4][25], stage_info[4][20:0]};
    end
  end

  assign write_chroma = result_info[11];
  assign write_row = result_info[10:5];
  assign write_group = result_info[4:0];

  // output buffer drained separately by the picture stream and the in-loop filter
  logic [118:0] buffer_entries [8];
  logic [3:0] buffer_write;
  logic [3:0] pic_read;
  logic [3:0] ilf_read;
  logic [3:0] pic_used;
  logic [3:0] ilf_used;
  logic [118:0] buffer_input;

  // the buffer is written from the W1 register, because its entries spread out between
  // the two ports and the clip leaves no time for that wire
  assign buffer_input = {output_info, write_data};
  logic [3:0] output_used;
  logic [3:0] buffer_write_next;
  logic [3:0] pic_read_next;
  logic [3:0] ilf_read_next;
  logic [3:0] pic_used_next;
  logic [3:0] ilf_used_next;
  assign pic_used = buffer_write - pic_read;
  assign ilf_used = buffer_write - ilf_read;
  assign buffer_write_next = buffer_write + {3'b0, write_valid};
  assign pic_read_next = pic_read + {3'b0, pic_valid && pic_ready};
  assign ilf_read_next = ilf_read + {3'b0, ilf_valid && ilf_ready};
  assign pic_used_next = buffer_write_next - pic_read_next;
  assign ilf_used_next = buffer_write_next - ilf_read_next;
  assign output_used_next = (pic_used_next > ilf_used_next) ? pic_used_next : ilf_used_next;
  assign output_empty = output_used == 4'd0;
  assign pic_valid = pic_used != 4'd0;
  assign ilf_valid = ilf_used != 4'd0;

  // one-hot copies of the read pointers drive the two read muxes
  logic [7:0] pic_select;
  logic [7:0] ilf_select;

  always_comb begin
    pic_data = '0;
    ilf_data = '0;
    for (int slot = 0; slot < 8; slot++) begin
      pic_data = pic_data | (buffer_entries[slot] & {119{pic_select[slot]}});
      ilf_data = ilf_data | (buffer_entries[slot] & {119{ilf_select[slot]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      pic_read <= '0;
      ilf_read <= '0;
      pic_select <= 8'd1;
      ilf_select <= 8'd1;
      output_used <= '0;
    end else begin
      buffer_write <= buffer_write_next;
      pic_read <= pic_read_next;
      ilf_read <= ilf_read_next;
      if (pic_valid && pic_ready)
        pic_select <= {pic_select[6:0], pic_select[7]};
      if (ilf_valid && ilf_ready)
        ilf_select <= {ilf_select[6:0], ilf_select[7]};
      output_used <= output_used_next;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_buffer
    logic entry_clk;
    ibc_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && buffer_write[2:0] == 3'(slot)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
    logic [118:0] entry;
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        entry <= '0;
      else
        entry <= buffer_input;
    end
    assign buffer_entries[slot] = entry;
  end

endmodule
