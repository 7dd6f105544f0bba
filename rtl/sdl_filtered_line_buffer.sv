module sdl_filtered_line_buffer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_mode,

  input  logic             enter,
  input  logic             first,
  input  logic [15:0]      sample,

  output logic             column_valid,
  output logic             column_first,
  output logic [2:0][15:0] column,
  output logic             active
);

  logic [7:0]  next_column;
  logic [1:0]  next_plane;
  logic [7:0]  entry_column;
  logic [1:0]  entry_plane;
  logic [6:0]  pair;
  logic [6:0]  previous_pair;
  logic [8:0]  read_address;
  logic [8:0]  write_address;
  logic        first_column;
  logic        write_enable;
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [31:0] write_data;
  logic [31:0] read_even;
  logic [31:0] read_odd;

  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_odd;
  logic [15:0] stage1_sample;
  logic        stage2_odd;
  logic [15:0] stage2_sample;
  logic [31:0] capture_even;
  logic [31:0] capture_odd;
  logic [31:0] stored;

  logic [2:0][31:0] pending;
  logic [2:0]       push_slot;
  logic [2:0]       pop_slot;

  // position of the entering sample
  assign entry_column = first ? 8'd0 : next_column;
  assign entry_plane = first ? 2'd0 : next_plane;

  always_ff @(posedge clk) begin
    if (enter) begin
      if (entry_plane == 2'd2) begin
        next_plane <= 2'd0;
        next_column <= entry_column + 8'd1;
      end else begin
        next_plane <= entry_plane + 2'd1;
        next_column <= entry_column;
      end
    end
  end

  // same banking and addresses as the raw line buffer
  assign pair = entry_column[7:1];
  assign previous_pair = entry_column[0] ? pair : pair - 7'd1;
  assign read_address = {1'b0, pair, 1'b0} + {2'b0, pair} + {7'b0, entry_plane};
  assign write_address = {1'b0, previous_pair, 1'b0} + {2'b0, previous_pair} + {7'b0, entry_plane};

  assign write_enable = enter && !(first || first_column);
  assign bank_read[0] = enter && !entry_column[0];
  assign bank_read[1] = enter && entry_column[0];
  assign bank_write[0] = write_enable && entry_column[0];
  assign bank_write[1] = write_enable && !entry_column[0];

  always_comb begin
    write_data = '0;
    for (int slot = 0; slot < 3; slot++) begin
      write_data = write_data | (pending[slot] & {32{pop_slot[slot]}});
    end
  end

  sdl_sram_512x32 u_bank_even (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (bank_read[0] || bank_write[0]),
    .write      (bank_write[0]),
    .address    (bank_read[0] ? read_address : write_address),
    .write_data (write_data),
    .read_data  (read_even)
  );

  sdl_sram_512x32 u_bank_odd (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (bank_read[1] || bank_write[1]),
    .write      (bank_write[1]),
    .address    (bank_read[1] ? read_address : write_address),
    .write_data (write_data),
    .read_data  (read_odd)
  );

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      column_valid <= 1'b0;
      push_slot <= 3'b001;
      pop_slot <= 3'b001;
    end else begin
      stage1_valid <= enter;
      column_valid <= stage1_valid;
      if (enter) begin
        pop_slot <= {pop_slot[1:0], pop_slot[2]};
      end
      if (column_valid) begin
        push_slot <= {push_slot[1:0], push_slot[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      first_column <= (first || first_column) && entry_plane != 2'd2;
    end
  end

  // read data registered at the macro pins
  always_ff @(posedge clk) begin
    stage1_first <= first;
    stage1_odd <= entry_column[0];
    stage1_sample <= sample;
    column_first <= stage1_first;
    stage2_odd <= stage1_odd;
    stage2_sample <= stage1_sample;
    capture_even <= read_even;
    capture_odd <= read_odd;
  end

  assign stored = stage2_odd ? capture_odd : capture_even;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (column_valid && push_slot[slot]) begin
        pending[slot] <= {stored[15:0], stage2_sample};
      end
    end
  end

  // lower line is the newest
  assign column[0] = stage2_sample;
  assign column[1] = stored[15:0];
  assign column[2] = stored[31:16];

  assign active = stage1_valid || column_valid;

endmodule
