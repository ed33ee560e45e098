module ibc_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         chroma_420,
  input  logic [1:0]   luma_read_upper,
  input  logic [1:0]   luma_read_lower,
  input  logic [8:0]   luma_read_address_even,
  input  logic [8:0]   luma_read_address_odd,
  input  logic [1:0]   chroma_read_upper,
  input  logic [1:0]   chroma_read_lower,
  input  logic [8:0]   chroma_read_address_even,
  input  logic [8:0]   chroma_read_address_odd,
  output logic [127:0] luma_capture,
  output logic [127:0] cb_capture,
  output logic [127:0] cr_capture,
  input  logic         write_valid,
  input  logic         write_chroma,
  input  logic [5:0]   write_row,
  input  logic [4:0]   write_group,
  input  logic [95:0]  write_data
);

  // the chroma banks follow the luma step in 4:4:4 and the chroma reader in 4:2:0
  logic [8:0] chroma_bank_address_even;
  logic [8:0] chroma_bank_address_odd;
  assign chroma_bank_address_even = chroma_420 ? chroma_read_address_even : luma_read_address_even;
  assign chroma_bank_address_odd = chroma_420 ? chroma_read_address_odd : luma_read_address_odd;

  // write registers beside each bank pair (W1)
  logic [8:0] luma_write_address;
  logic [8:0] chroma_write_address;
  logic chroma_write_parity;
  logic [1:0] chroma_write_halves;
  logic [31:0] cb_write_word;
  logic [31:0] cr_write_word;
  logic chroma_write_on;

  assign luma_write_address = {write_row[4:0], write_group[4:1]};
  assign chroma_write_address = chroma_420 ? {1'b0, write_row[4:1], 1'b0, write_group[4], write_group[3:2]}
                                           : luma_write_address;
  assign chroma_write_parity = chroma_420 ? write_group[1] : write_group[0];
  assign chroma_write_halves = !chroma_420 ? 2'b11 : (write_group[0] ? 2'b10 : 2'b01);
  assign cb_write_word = chroma_420 ? {2{write_data[47:32]}} : write_data[63:32];
  assign cr_write_word = chroma_420 ? {2{write_data[79:64]}} : write_data[95:64];
  assign chroma_write_on = write_valid && write_chroma;

  logic y_upper_write_even;
  logic y_upper_write_odd;
  logic [8:0] y_upper_write_address;
  logic [31:0] y_upper_write_data;
  logic y_upper_write_clk;

  ibc_clock_gate u_y_upper_write_gate (
    .clk(clk),
    .enable(write_valid && write_row[5] == 1'b0),
    .test_enable(scan_en),
    .gated_clk(y_upper_write_clk)
  );

  always_ff @(posedge y_upper_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_upper_write_address <= '0;
      y_upper_write_data <= '0;
    end else begin
      y_upper_write_address <= luma_write_address;
      y_upper_write_data <= write_data[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_upper_write_even <= 1'b0;
      y_upper_write_odd <= 1'b0;
    end else begin
      y_upper_write_even <= write_valid && write_row[5] == 1'b0 && !write_group[0];
      y_upper_write_odd <= write_valid && write_row[5] == 1'b0 && write_group[0];
    end
  end

  logic y_lower_write_even;
  logic y_lower_write_odd;
  logic [8:0] y_lower_write_address;
  logic [31:0] y_lower_write_data;
  logic y_lower_write_clk;

  ibc_clock_gate u_y_lower_write_gate (
    .clk(clk),
    .enable(write_valid && write_row[5] == 1'b1),
    .test_enable(scan_en),
    .gated_clk(y_lower_write_clk)
  );

  always_ff @(posedge y_lower_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_lower_write_address <= '0;
      y_lower_write_data <= '0;
    end else begin
      y_lower_write_address <= luma_write_address;
      y_lower_write_data <= write_data[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_lower_write_even <= 1'b0;
      y_lower_write_odd <= 1'b0;
    end else begin
      y_lower_write_even <= write_valid && write_row[5] == 1'b1 && !write_group[0];
      y_lower_write_odd <= write_valid && write_row[5] == 1'b1 && write_group[0];
    end
  end

  logic cb_upper_write_even;
  logic cb_upper_write_odd;
  logic [8:0] cb_upper_write_address;
  logic [31:0] cb_upper_write_data;
  logic [1:0] cb_upper_write_halves;
  logic [31:0] cb_upper_write_mask;
  logic cb_upper_write_clk;

  ibc_clock_gate u_cb_upper_write_gate (
    .clk(clk),
    .enable(chroma_write_on && write_row[5] == 1'b0),
    .test_enable(scan_en),
    .gated_clk(cb_upper_write_clk)
  );

  assign cb_upper_write_mask = {{16{cb_upper_write_halves[1]}}, {16{cb_upper_write_halves[0]}}};

  always_ff @(posedge cb_upper_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_upper_write_address <= '0;
      cb_upper_write_data <= '0;
      cb_upper_write_halves <= '0;
    end else begin
      cb_upper_write_address <= chroma_write_address;
      cb_upper_write_data <= cb_write_word;
      cb_upper_write_halves <= chroma_write_halves;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_upper_write_even <= 1'b0;
      cb_upper_write_odd <= 1'b0;
    end else begin
      cb_upper_write_even <= chroma_write_on && write_row[5] == 1'b0 && !chroma_write_parity;
      cb_upper_write_odd <= chroma_write_on && write_row[5] == 1'b0 && chroma_write_parity;
    end
  end

  logic cb_lower_write_even;
  logic cb_lower_write_odd;
  logic [8:0] cb_lower_write_address;
  logic [31:0] cb_lower_write_data;
  logic [1:0] cb_lower_write_halves;
  logic [31:0] cb_lower_write_mask;
  logic cb_lower_write_clk;

  ibc_clock_gate u_cb_lower_write_gate (
    .clk(clk),
    .enable(chroma_write_on && write_row[5] == 1'b1),
    .test_enable(scan_en),
    .gated_clk(cb_lower_write_clk)
  );

  assign cb_lower_write_mask = {{16{cb_lower_write_halves[1]}}, {16{cb_lower_write_halves[0]}}};

  always_ff @(posedge cb_lower_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_lower_write_address <= '0;
      cb_lower_write_data <= '0;
      cb_lower_write_halves <= '0;
    end else begin
      cb_lower_write_address <= chroma_write_address;
      cb_lower_write_data <= cb_write_word;
      cb_lower_write_halves <= chroma_write_halves;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_lower_write_even <= 1'b0;
      cb_lower_write_odd <= 1'b0;
    end else begin
      cb_lower_write_even <= chroma_write_on && write_row[5] == 1'b1 && !chroma_write_parity;
      cb_lower_write_odd <= chroma_write_on && write_row[5] == 1'b1 && chroma_write_parity;
    end
  end

  logic cr_upper_write_even;
  logic cr_upper_write_odd;
  logic [8:0] cr_upper_write_address;
  logic [31:0] cr_upper_write_data;
  logic [1:0] cr_upper_write_halves;
  logic [31:0] cr_upper_write_mask;
  logic cr_upper_write_clk;

  ibc_clock_gate u_cr_upper_write_gate (
    .clk(clk),
    .enable(chroma_write_on && write_row[5] == 1'b0),
    .test_enable(scan_en),
    .gated_clk(cr_upper_write_clk)
  );

  assign cr_upper_write_mask = {{16{cr_upper_write_halves[1]}}, {16{cr_upper_write_halves[0]}}};

  always_ff @(posedge cr_upper_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_upper_write_address <= '0;
      cr_upper_write_data <= '0;
      cr_upper_write_halves <= '0;
    end else begin
      cr_upper_write_address <= chroma_write_address;
      cr_upper_write_data <= cr_write_word;
      cr_upper_write_halves <= chroma_write_halves;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_upper_write_even <= 1'b0;
      cr_upper_write_odd <= 1'b0;
    end else begin
      cr_upper_write_even <= chroma_write_on && write_row[5] == 1'b0 && !chroma_write_parity;
      cr_upper_write_odd <= chroma_write_on && write_row[5] == 1'b0 && chroma_write_parity;
    end
  end

  logic cr_lower_write_even;
  logic cr_lower_write_odd;
  logic [8:0] cr_lower_write_address;
  logic [31:0] cr_lower_write_data;
  logic [1:0] cr_lower_write_halves;
  logic [31:0] cr_lower_write_mask;
  logic cr_lower_write_clk;

  ibc_clock_gate u_cr_lower_write_gate (
    .clk(clk),
    .enable(chroma_write_on && write_row[5] == 1'b1),
    .test_enable(scan_en),
    .gated_clk(cr_lower_write_clk)
  );

  assign cr_lower_write_mask = {{16{cr_lower_write_halves[1]}}, {16{cr_lower_write_halves[0]}}};

  always_ff @(posedge cr_lower_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_lower_write_address <= '0;
      cr_lower_write_data <= '0;
      cr_lower_write_halves <= '0;
    end else begin
      cr_lower_write_address <= chroma_write_address;
      cr_lower_write_data <= cr_write_word;
      cr_lower_write_halves <= chroma_write_halves;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_lower_write_even <= 1'b0;
      cr_lower_write_odd <= 1'b0;
    end else begin
      cr_lower_write_even <= chroma_write_on && write_row[5] == 1'b1 && !chroma_write_parity;
      cr_lower_write_odd <= chroma_write_on && write_row[5] == 1'b1 && chroma_write_parity;
    end
  end

  // banks with their read capture registers (F1)

  logic y_even_upper_read;
  logic y_even_upper_read_q;
  logic [31:0] y_even_upper_data;
  logic [31:0] y_even_upper_capture;
  logic y_even_upper_capture_clk;

  assign y_even_upper_read = luma_read_upper[0];

  ibc_sram_2p u_bank_y_even_upper (
    .clk(clk),
    .rd_en(y_even_upper_read),
    .rd_addr(luma_read_address_even),
    .rd_data(y_even_upper_data),
    .wr_en(y_upper_write_even),
    .wr_addr(y_upper_write_address),
    .wr_data(y_upper_write_data),
    .wr_mask(32'hFFFF_FFFF)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      y_even_upper_read_q <= 1'b0;
    else
      y_even_upper_read_q <= y_even_upper_read;
  end

  ibc_clock_gate u_y_even_upper_capture_gate (
    .clk(clk),
    .enable(y_even_upper_read_q),
    .test_enable(scan_en),
    .gated_clk(y_even_upper_capture_clk)
  );

  always_ff @(posedge y_even_upper_capture_clk or negedge rst_n) begin
    if (!rst_n)
      y_even_upper_capture <= '0;
    else
      y_even_upper_capture <= y_even_upper_data;
  end

  logic y_odd_upper_read;
  logic y_odd_upper_read_q;
  logic [31:0] y_odd_upper_data;
  logic [31:0] y_odd_upper_capture;
  logic y_odd_upper_capture_clk;

  assign y_odd_upper_read = luma_read_upper[1];

  ibc_sram_2p u_bank_y_odd_upper (
    .clk(clk),
    .rd_en(y_odd_upper_read),
    .rd_addr(luma_read_address_odd),
    .rd_data(y_odd_upper_data),
    .wr_en(y_upper_write_odd),
    .wr_addr(y_upper_write_address),
    .wr_data(y_upper_write_data),
    .wr_mask(32'hFFFF_FFFF)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      y_odd_upper_read_q <= 1'b0;
    else
      y_odd_upper_read_q <= y_odd_upper_read;
  end

  ibc_clock_gate u_y_odd_upper_capture_gate (
    .clk(clk),
    .enable(y_odd_upper_read_q),
    .test_enable(scan_en),
    .gated_clk(y_odd_upper_capture_clk)
  );

  always_ff @(posedge y_odd_upper_capture_clk or negedge rst_n) begin
    if (!rst_n)
      y_odd_upper_capture <= '0;
    else
      y_odd_upper_capture <= y_odd_upper_data;
  end

  logic y_even_lower_read;
  logic y_even_lower_read_q;
  logic [31:0] y_even_lower_data;
  logic [31:0] y_even_lower_capture;
  logic y_even_lower_capture_clk;

  assign y_even_lower_read = luma_read_lower[0];

  ibc_sram_2p u_bank_y_even_lower (
    .clk(clk),
    .rd_en(y_even_lower_read),
    .rd_addr(luma_read_address_even),
    .rd_data(y_even_lower_data),
    .wr_en(y_lower_write_even),
    .wr_addr(y_lower_write_address),
    .wr_data(y_lower_write_data),
    .wr_mask(32'hFFFF_FFFF)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      y_even_lower_read_q <= 1'b0;
    else
      y_even_lower_read_q <= y_even_lower_read;
  end

  ibc_clock_gate u_y_even_lower_capture_gate (
    .clk(clk),
    .enable(y_even_lower_read_q),
    .test_enable(scan_en),
    .gated_clk(y_even_lower_capture_clk)
  );

  always_ff @(posedge y_even_lower_capture_clk or negedge rst_n) begin
    if (!rst_n)
      y_even_lower_capture <= '0;
    else
      y_even_lower_capture <= y_even_lower_data;
  end

  logic y_odd_lower_read;
  logic y_odd_lower_read_q;
  logic [31:0] y_odd_lower_data;
  logic [31:0] y_odd_lower_capture;
  logic y_odd_lower_capture_clk;

  assign y_odd_lower_read = luma_read_lower[1];

  ibc_sram_2p u_bank_y_odd_lower (
    .clk(clk),
    .rd_en(y_odd_lower_read),
    .rd_addr(luma_read_address_odd),
    .rd_data(y_odd_lower_data),
    .wr_en(y_lower_write_odd),
    .wr_addr(y_lower_write_address),
    .wr_data(y_lower_write_data),
    .wr_mask(32'hFFFF_FFFF)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      y_odd_lower_read_q <= 1'b0;
    else
      y_odd_lower_read_q <= y_odd_lower_read;
  end

  ibc_clock_gate u_y_odd_lower_capture_gate (
    .clk(clk),
    .enable(y_odd_lower_read_q),
    .test_enable(scan_en),
    .gated_clk(y_odd_lower_capture_clk)
  );

  always_ff @(posedge y_odd_lower_capture_clk or negedge rst_n) begin
    if (!rst_n)
      y_odd_lower_capture <= '0;
    else
      y_odd_lower_capture <= y_odd_lower_data;
  end

  logic cb_even_upper_read;
  logic cb_even_upper_read_q;
  logic [31:0] cb_even_upper_data;
  logic [31:0] cb_even_upper_capture;
  logic cb_even_upper_capture_clk;

  assign cb_even_upper_read = chroma_read_upper[0];

  ibc_sram_2p u_bank_cb_even_upper (
    .clk(clk),
    .rd_en(cb_even_upper_read),
    .rd_addr(chroma_bank_address_even),
    .rd_data(cb_even_upper_data),
    .wr_en(cb_upper_write_even),
    .wr_addr(cb_upper_write_address),
    .wr_data(cb_upper_write_data),
    .wr_mask(cb_upper_write_mask)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cb_even_upper_read_q <= 1'b0;
    else
      cb_even_upper_read_q <= cb_even_upper_read;
  end

  ibc_clock_gate u_cb_even_upper_capture_gate (
    .clk(clk),
    .enable(cb_even_upper_read_q),
    .test_enable(scan_en),
    .gated_clk(cb_even_upper_capture_clk)
  );

  always_ff @(posedge cb_even_upper_capture_clk or negedge rst_n) begin
    if (!rst_n)
      cb_even_upper_capture <= '0;
    else
      cb_even_upper_capture <= cb_even_upper_data;
  end

  logic cb_odd_upper_read;
  logic cb_odd_upper_read_q;
  logic [31:0] cb_odd_upper_data;
  logic [31:0] cb_odd_upper_capture;
  logic cb_odd_upper_capture_clk;

  assign cb_odd_upper_read = chroma_read_upper[1];

  ibc_sram_2p u_bank_cb_odd_upper (
    .clk(clk),
    .rd_en(cb_odd_upper_read),
    .rd_addr(chroma_bank_address_odd),
    .rd_data(cb_odd_upper_data),
    .wr_en(cb_upper_write_odd),
    .wr_addr(cb_upper_write_address),
    .wr_data(cb_upper_write_data),
    .wr_mask(cb_upper_write_mask)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cb_odd_upper_read_q <= 1'b0;
    else
      cb_odd_upper_read_q <= cb_odd_upper_read;
  end

  ibc_clock_gate u_cb_odd_upper_capture_gate (
    .clk(clk),
    .enable(cb_odd_upper_read_q),
    .test_enable(scan_en),
    .gated_clk(cb_odd_upper_capture_clk)
  );

  always_ff @(posedge cb_odd_upper_capture_clk or negedge rst_n) begin
    if (!rst_n)
      cb_odd_upper_capture <= '0;
    else
      cb_odd_upper_capture <= cb_odd_upper_data;
  end

  logic cb_even_lower_read;
  logic cb_even_lower_read_q;
  logic [31:0] cb_even_lower_data;
  logic [31:0] cb_even_lower_capture;
  logic cb_even_lower_capture_clk;

  assign cb_even_lower_read = chroma_read_lower[0];

  ibc_sram_2p u_bank_cb_even_lower (
    .clk(clk),
    .rd_en(cb_even_lower_read),
    .rd_addr(chroma_bank_address_even),
    .rd_data(cb_even_lower_data),
    .wr_en(cb_lower_write_even),
    .wr_addr(cb_lower_write_address),
    .wr_data(cb_lower_write_data),
    .wr_mask(cb_lower_write_mask)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cb_even_lower_read_q <= 1'b0;
    else
      cb_even_lower_read_q <= cb_even_lower_read;
  end

  ibc_clock_gate u_cb_even_lower_capture_gate (
    .clk(clk),
    .enable(cb_even_lower_read_q),
    .test_enable(scan_en),
    .gated_clk(cb_even_lower_capture_clk)
  );

  always_ff @(posedge cb_even_lower_capture_clk or negedge rst_n) begin
    if (!rst_n)
      cb_even_lower_capture <= '0;
    else
      cb_even_lower_capture <= cb_even_lower_data;
  end

  logic cb_odd_lower_read;
  logic cb_odd_lower_read_q;
  logic [31:0] cb_odd_lower_data;
  logic [31:0] cb_odd_lower_capture;
  logic cb_odd_lower_capture_clk;

  assign cb_odd_lower_read = chroma_read_lower[1];

  ibc_sram_2p u_bank_cb_odd_lower (
    .clk(clk),
    .rd_en(cb_odd_lower_read),
    .rd_addr(chroma_bank_address_odd),
    .rd_data(cb_odd_lower_data),
    .wr_en(cb_lower_write_odd),
    .wr_addr(cb_lower_write_address),
    .wr_data(cb_lower_write_data),
    .wr_mask(cb_lower_write_mask)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cb_odd_lower_read_q <= 1'b0;
    else
      cb_odd_lower_read_q <= cb_odd_lower_read;
  end

  ibc_clock_gate u_cb_odd_lower_capture_gate (
    .clk(clk),
    .enable(cb_odd_lower_read_q),
    .test_enable(scan_en),
    .gated_clk(cb_odd_lower_capture_clk)
  );

  always_ff @(posedge cb_odd_lower_capture_clk or negedge rst_n) begin
    if (!rst_n)
      cb_odd_lower_capture <= '0;
    else
      cb_odd_lower_capture <= cb_odd_lower_data;
  end

  logic cr_even_upper_read;
  logic cr_even_upper_read_q;
  logic [31:0] cr_even_upper_data;
  logic [31:0] cr_even_upper_capture;
  logic cr_even_upper_capture_clk;

  assign cr_even_upper_read = chroma_read_upper[0];

  ibc_sram_2p u_bank_cr_even_upper (
    .clk(clk),
    .rd_en(cr_even_upper_read),
    .rd_addr(chroma_bank_address_even),
    .rd_data(cr_even_upper_data),
    .wr_en(cr_upper_write_even),
    .wr_addr(cr_upper_write_address),
    .wr_data(cr_upper_write_data),
    .wr_mask(cr_upper_write_mask)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cr_even_upper_read_q <= 1'b0;
    else
      cr_even_upper_read_q <= cr_even_upper_read;
  end

  ibc_clock_gate u_cr_even_upper_capture_gate (
    .clk(clk),
    .enable(cr_even_upper_read_q),
    .test_enable(scan_en),
    .gated_clk(cr_even_upper_capture_clk)
  );

  always_ff @(posedge cr_even_upper_capture_clk or negedge rst_n) begin
    if (!rst_n)
      cr_even_upper_capture <= '0;
    else
      cr_even_upper_capture <= cr_even_upper_data;
  end

  logic cr_odd_upper_read;
  logic cr_odd_upper_read_q;
  logic [31:0] cr_odd_upper_data;
  logic [31:0] cr_odd_upper_capture;
  logic cr_odd_upper_capture_clk;

  assign cr_odd_upper_read = chroma_read_upper[1];

  ibc_sram_2p u_bank_cr_odd_upper (
    .clk(clk),
    .rd_en(cr_odd_upper_read),
    .rd_addr(chroma_bank_address_odd),
    .rd_data(cr_odd_upper_data),
    .wr_en(cr_upper_write_odd),
    .wr_addr(cr_upper_write_address),
    .wr_data(cr_upper_write_data),
    .wr_mask(cr_upper_write_mask)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cr_odd_upper_read_q <= 1'b0;
    else
      cr_odd_upper_read_q <= cr_odd_upper_read;
  end

  ibc_clock_gate u_cr_odd_upper_capture_gate (
    .clk(clk),
    .enable(cr_odd_upper_read_q),
    .test_enable(scan_en),
    .gated_clk(cr_odd_upper_capture_clk)
  );

  always_ff @(posedge cr_odd_upper_capture_clk or negedge rst_n) begin
    if (!rst_n)
      cr_odd_upper_capture <= '0;
    else
      cr_odd_upper_capture <= cr_odd_upper_data;
  end

  logic cr_even_lower_read;
  logic cr_even_lower_read_q;
  logic [31:0] cr_even_lower_data;
  logic [31:0] cr_even_lower_capture;
  logic cr_even_lower_capture_clk;

  assign cr_even_lower_read = chroma_read_lower[0];

  ibc_sram_2p u_bank_cr_even_lower (
    .clk(clk),
    .rd_en(cr_even_lower_read),
    .rd_addr(chroma_bank_address_even),
    .rd_data(cr_even_lower_data),
    .wr_en(cr_lower_write_even),
    .wr_addr(cr_lower_write_address),
    .wr_data(cr_lower_write_data),
    .wr_mask(cr_lower_write_mask)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cr_even_lower_read_q <= 1'b0;
    else
      cr_even_lower_read_q <= cr_even_lower_read;
  end

  ibc_clock_gate u_cr_even_lower_capture_gate (
    .clk(clk),
    .enable(cr_even_lower_read_q),
    .test_enable(scan_en),
    .gated_clk(cr_even_lower_capture_clk)
  );

  always_ff @(posedge cr_even_lower_capture_clk or negedge rst_n) begin
    if (!rst_n)
      cr_even_lower_capture <= '0;
    else
      cr_even_lower_capture <= cr_even_lower_data;
  end

  logic cr_odd_lower_read;
  logic cr_odd_lower_read_q;
  logic [31:0] cr_odd_lower_data;
  logic [31:0] cr_odd_lower_capture;
  logic cr_odd_lower_capture_clk;

  assign cr_odd_lower_read = chroma_read_lower[1];

  ibc_sram_2p u_bank_cr_odd_lower (
    .clk(clk),
    .rd_en(cr_odd_lower_read),
    .rd_addr(chroma_bank_address_odd),
    .rd_data(cr_odd_lower_data),
    .wr_en(cr_lower_write_odd),
    .wr_addr(cr_lower_write_address),
    .wr_data(cr_lower_write_data),
    .wr_mask(cr_lower_write_mask)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cr_odd_lower_read_q <= 1'b0;
    else
      cr_odd_lower_read_q <= cr_odd_lower_read;
  end

  ibc_clock_gate u_cr_odd_lower_capture_gate (
    .clk(clk),
    .enable(cr_odd_lower_read_q),
    .test_enable(scan_en),
    .gated_clk(cr_odd_lower_capture_clk)
  );

  always_ff @(posedge cr_odd_lower_capture_clk or negedge rst_n) begin
    if (!rst_n)
      cr_odd_lower_capture <= '0;
    else
      cr_odd_lower_capture <= cr_odd_lower_data;
  end
  assign luma_capture = {y_odd_lower_capture, y_even_lower_capture, y_odd_upper_capture, y_even_upper_capture};
  assign cb_capture = {cb_odd_lower_capture, cb_even_lower_capture, cb_odd_upper_capture, cb_even_upper_capture};
  assign cr_capture = {cr_odd_lower_capture, cr_even_lower_capture, cr_odd_upper_capture, cr_even_upper_capture};

endmodule
