module sdl_detector (
  input  logic        clk_core,
  input  logic        det_rst_n,

  input  logic        pix_tvalid,
  input  logic [15:0] pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tlast,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [31:0] cand_data,

  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,

  output logic        det_busy,
  output logic [2:0]  det_error,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // register stages of the filters after the raw column
  localparam int VERTICAL_LATENCY = 4;
  localparam int FILTER_LATENCY = 9;

  logic        reset_n;
  logic        pixel_valid;
  logic [15:0] pixel_data;
  logic        pixel_user;
  logic        pixel_last;
  logic        config_we;
  logic [3:0]  config_address;
  logic [15:0] config_data;

  logic            config_write;
  logic            arm;
  logic [2:0][9:0] vertical_a;
  logic [2:0][9:0] horizontal_a;
  logic [2:0][9:0] vertical_b;
  logic [2:0][9:0] horizontal_b;
  logic [13:0]     threshold;
  logic [3:0]      vertical_shift;
  logic [3:0]      output_shift;

  logic        beat_valid;
  logic        beat_first;
  logic [15:0] beat_sample;
  logic [7:0]  beat_column;
  logic [1:0]  beat_plane;

  logic             raw_valid;
  logic             raw_first;
  logic [4:0][15:0] raw_column;
  logic             raw_active;

  logic [FILTER_LATENCY-1:0] filter_valid;
  logic [FILTER_LATENCY-1:0] filter_first;
  logic signed [15:0]        vertical_result_a;
  logic signed [15:0]        vertical_result_b;
  logic signed [27:0]        horizontal_result_a;
  logic signed [27:0]        horizontal_result_b;
  logic signed [15:0]        filtered;

  logic             filtered_valid;
  logic             filtered_first;
  logic [2:0][15:0] filtered_column;
  logic             filtered_active;

  logic        candidate_valid;
  logic [31:0] candidate;
  logic        candidate_dropped;
  logic        queue_active;
  logic        pipeline_active;

  // port registers
  // cand_ready goes straight to the queue, because a registered ready would
  // let the link take the same candidate twice
  always_ff @(posedge clk_core) begin
    reset_n <= det_rst_n;
    pixel_valid <= pix_tvalid;
    pixel_data <= pix_tdata;
    pixel_user <= pix_tuser;
    pixel_last <= pix_tlast;
    config_we <= cfg_we;
    config_address <= cfg_addr;
    config_data <= cfg_wdata;
  end

  assign config_write = config_we && reset_n;

  sdl_detector_config u_config (
    .clk            (clk_core),
    .write          (config_write),
    .address        (config_address),
    .data           (config_data),
    .written        (arm),
    .vertical_a     (vertical_a),
    .horizontal_a   (horizontal_a),
    .vertical_b     (vertical_b),
    .horizontal_b   (horizontal_b),
    .threshold      (threshold),
    .vertical_shift (vertical_shift),
    .output_shift   (output_shift)
  );

  sdl_pixel_input u_pixel_input (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .in_valid          (pixel_valid),
    .in_data           (pixel_data),
    .in_user           (pixel_user),
    .in_last           (pixel_last),
    .arm               (arm),
    .pipeline_active   (pipeline_active),
    .candidate_dropped (candidate_dropped),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_sample       (beat_sample),
    .beat_column       (beat_column),
    .beat_plane        (beat_plane),
    .det_busy          (det_busy),
    .det_error         (det_error)
  );

  sdl_raw_line_buffer u_raw_line_buffer (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .scan_mode    (scan_mode),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_sample  (beat_sample),
    .beat_column  (beat_column),
    .beat_plane   (beat_plane),
    .column_valid (raw_valid),
    .column_first (raw_first),
    .column       (raw_column),
    .active       (raw_active)
  );

  // beat valid and tile start alongside the filter registers
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      filter_valid <= '0;
    end else begin
      filter_valid <= {filter_valid[FILTER_LATENCY-2:0], raw_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    filter_first <= {filter_first[FILTER_LATENCY-2:0], raw_first};
  end

  // filter A
  sdl_vertical_filter u_vertical_a (
    .clk         (clk_core),
    .column      (raw_column),
    .coefficient (vertical_a),
    .shift       (vertical_shift),
    .result      (vertical_result_a)
  );

  sdl_horizontal_filter u_horizontal_a (
    .clk         (clk_core),
    .enter       (filter_valid[VERTICAL_LATENCY-1]),
    .sample      (vertical_result_a),
    .coefficient (horizontal_a),
    .result      (horizontal_result_a)
  );

  // filter B
  sdl_vertical_filter u_vertical_b (
    .clk         (clk_core),
    .column      (raw_column),
    .coefficient (vertical_b),
    .shift       (vertical_shift),
    .result      (vertical_result_b)
  );

  sdl_horizontal_filter u_horizontal_b (
    .clk         (clk_core),
    .enter       (filter_valid[VERTICAL_LATENCY-1]),
    .sample      (vertical_result_b),
    .coefficient (horizontal_b),
    .result      (horizontal_result_b)
  );

  sdl_filter_sum u_filter_sum (
    .clk      (clk_core),
    .filter_a (horizontal_result_a),
    .filter_b (horizontal_result_b),
    .shift    (output_shift),
    .result   (filtered)
  );

  sdl_filtered_line_buffer u_filtered_line_buffer (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .scan_mode    (scan_mode),
    .enter        (filter_valid[FILTER_LATENCY-1]),
    .first        (filter_first[FILTER_LATENCY-1]),
    .sample       (filtered),
    .column_valid (filtered_valid),
    .column_first (filtered_first),
    .column       (filtered_column),
    .active       (filtered_active)
  );

  sdl_nms u_nms (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .enter           (filtered_valid),
    .first           (filtered_first),
    .column          (filtered_column),
    .threshold       (threshold),
    .candidate_valid (candidate_valid),
    .candidate       (candidate)
  );

  sdl_candidate_fifo u_candidate_fifo (
    .clk        (clk_core),
    .reset_n    (reset_n),
    .push       (candidate_valid),
    .push_data  (candidate),
    .dropped    (candidate_dropped),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .active     (queue_active)
  );

  assign pipeline_active = raw_active || |filter_valid || filtered_active || candidate_valid || queue_active;

  // chains are inserted by the flow
  assign scan_out = 4'b0000;

endmodule
