module sdl_top (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        pix0_tvalid,
  input  logic [15:0] pix0_tdata,
  input  logic        pix0_tuser,
  input  logic        pix0_tlast,
  input  logic        pix1_tvalid,
  input  logic [15:0] pix1_tdata,
  input  logic        pix1_tuser,
  input  logic        pix1_tlast,
  input  logic        pix2_tvalid,
  input  logic [15:0] pix2_tdata,
  input  logic        pix2_tuser,
  input  logic        pix2_tlast,
  input  logic        pix3_tvalid,
  input  logic [15:0] pix3_tdata,
  input  logic        pix3_tuser,
  input  logic        pix3_tlast,

  input  logic        dma_load_tvalid,
  output logic        dma_load_tready,
  input  logic [63:0] dma_load_tdata,
  input  logic        dma_load_tlast,

  output logic        dma_drain_tvalid,
  input  logic        dma_drain_tready,
  output logic [63:0] dma_drain_tdata,
  output logic        dma_drain_tlast,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // resets and clock gates
  logic       core_rst_n;
  logic [3:0] detector_rst_n;
  logic [3:0] detector_clock_enable;
  logic       linker_clock_enable;
  logic [3:0] detector_clk;
  logic       linker_clk;
  logic       tile_active;

  sdl_reset_control u_reset_control (
    .clk                   (clk_core),
    .rst_core_n            (rst_core_n),
    .scan_mode             (scan_mode),
    .tile_active           (tile_active),
    .core_rst_n            (core_rst_n),
    .detector_rst_n        (detector_rst_n),
    .detector_clock_enable (detector_clock_enable),
    .linker_clock_enable   (linker_clock_enable)
  );

  sdl_clock_gate u_gate_detector0 (
    .clk         (clk_core),
    .enable      (detector_clock_enable[0]),
    .test_enable (scan_mode),
    .gated_clk   (detector_clk[0])
  );

  sdl_clock_gate u_gate_detector1 (
    .clk         (clk_core),
    .enable      (detector_clock_enable[1]),
    .test_enable (scan_mode),
    .gated_clk   (detector_clk[1])
  );

  sdl_clock_gate u_gate_detector2 (
    .clk         (clk_core),
    .enable      (detector_clock_enable[2]),
    .test_enable (scan_mode),
    .gated_clk   (detector_clk[2])
  );

  sdl_clock_gate u_gate_detector3 (
    .clk         (clk_core),
    .enable      (detector_clock_enable[3]),
    .test_enable (scan_mode),
    .gated_clk   (detector_clk[3])
  );

  sdl_clock_gate u_gate_linker (
    .clk         (clk_core),
    .enable      (linker_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (linker_clk)
  );

  // apb registers
  logic         start_request;
  logic         start_acknowledge;
  logic         core_busy;
  logic [2:0]   config_round;
  logic [2:0]   config_radius;
  logic [3:0]   config_score_shift;
  logic [3:0]   config_vshift;
  logic [3:0]   config_oshift;
  logic [55:0]  config_threshold;
  logic [119:0] config_coefficient;
  logic [95:0]  config_offset;
  logic [15:0]  count_matched;
  logic [15:0]  count_inserted;
  logic [15:0]  count_dropped;
  logic [15:0]  count_overflow;
  logic         dma_error;
  logic [11:0]  det_error;

  sdl_apb_regs u_apb_regs (
    .pclk               (apb_pclk),
    .presetn            (apb_presetn),
    .rst_core_n         (rst_core_n),
    .scan_mode          (scan_mode),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .irq                (apb_irq),
    .start_request      (start_request),
    .start_acknowledge  (start_acknowledge),
    .core_busy          (core_busy),
    .config_round       (config_round),
    .config_radius      (config_radius),
    .config_score_shift (config_score_shift),
    .config_vshift      (config_vshift),
    .config_oshift      (config_oshift),
    .config_threshold   (config_threshold),
    .config_coefficient (config_coefficient),
    .config_offset      (config_offset),
    .count_matched      (count_matched),
    .count_inserted     (count_inserted),
    .count_dropped      (count_dropped),
    .count_overflow     (count_overflow),
    .dma_error          (dma_error),
    .det_error          (det_error)
  );

  // tile sequencer
  logic         cfg_we;
  logic [3:0]   cfg_addr;
  logic [63:0]  cfg_wdata;
  logic [3:0]   det_busy;
  logic [3:0]   candidate_valid;
  logic [3:0]   candidate_ready;
  logic [127:0] candidate_data;
  logic [2:0]   round;
  logic [2:0]   radius;
  logic [3:0]   score_shift;
  logic [7:0]   offset_dx;
  logic [7:0]   offset_dy;
  logic         counts_clear;
  logic         clear_start;
  logic         load_start;
  logic         pixel_phase;
  logic         drain_start;
  logic         clear_done;
  logic         drain_done;
  logic         linker_idle;
  logic         load_beat;
  logic         load_accept;
  logic         drain_pending;

  sdl_tile_sequencer u_tile_sequencer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .apb_presetn        (apb_presetn),
    .start_request      (start_request),
    .start_acknowledge  (start_acknowledge),
    .core_busy          (core_busy),
    .tile_active        (tile_active),
    .config_round       (config_round),
    .config_radius      (config_radius),
    .config_score_shift (config_score_shift),
    .config_vshift      (config_vshift),
    .config_oshift      (config_oshift),
    .config_threshold   (config_threshold),
    .config_coefficient (config_coefficient),
    .config_offset      (config_offset),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .det_busy           (det_busy),
    .candidate_pending  (candidate_valid),
    .round              (round),
    .radius             (radius),
    .score_shift        (score_shift),
    .offset_dx          (offset_dx),
    .offset_dy          (offset_dy),
    .counts_clear       (counts_clear),
    .clear_start        (clear_start),
    .load_start         (load_start),
    .pixel_phase        (pixel_phase),
    .drain_start        (drain_start),
    .clear_done         (clear_done),
    .drain_done         (drain_done),
    .linker_idle        (linker_idle),
    .load_beat          (load_beat),
    .load_accept        (load_accept),
    .drain_pending      (drain_pending)
  );

  // channel 0 pixel stages
  logic        pixel0_port_valid;
  logic [15:0] pixel0_port_data;
  logic        pixel0_port_user;
  logic        pixel0_port_last;
  logic        pixel0_feed_valid;
  logic [15:0] pixel0_feed_data;
  logic        pixel0_feed_user;
  logic        pixel0_feed_last;

  sdl_stream_pipe u_pixel0_port (
    .clk       (detector_clk[0]),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .in_valid  (pix0_tvalid),
    .in_data   (pix0_tdata),
    .in_user   (pix0_tuser),
    .in_last   (pix0_tlast),
    .out_valid (pixel0_port_valid),
    .out_data  (pixel0_port_data),
    .out_user  (pixel0_port_user),
    .out_last  (pixel0_port_last)
  );

  sdl_stream_pipe u_pixel0_feed (
    .clk       (detector_clk[0]),
    .rst_n     (core_rst_n),
    .enable    (pixel_phase),
    .in_valid  (pixel0_port_valid),
    .in_data   (pixel0_port_data),
    .in_user   (pixel0_port_user),
    .in_last   (pixel0_port_last),
    .out_valid (pixel0_feed_valid),
    .out_data  (pixel0_feed_data),
    .out_user  (pixel0_feed_user),
    .out_last  (pixel0_feed_last)
  );

  // channel 0 detector
  logic        detector0_cand_valid;
  logic        detector0_cand_ready;
  logic [31:0] detector0_cand_data;
  logic [3:0]  detector0_scan_out;

  sdl_detector u_detector0 (
    .clk_core   (detector_clk[0]),
    .det_rst_n  (detector_rst_n[0]),
    .pix_tvalid (pixel0_feed_valid),
    .pix_tdata  (pixel0_feed_data),
    .pix_tuser  (pixel0_feed_user),
    .pix_tlast  (pixel0_feed_last),
    .cand_valid (detector0_cand_valid),
    .cand_ready (detector0_cand_ready),
    .cand_data  (detector0_cand_data),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[15:0]),
    .det_busy   (det_busy[0]),
    .det_error  (det_error[2:0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (detector0_scan_out)
  );

  sdl_link_slice #(
    .WIDTH (32)
  ) u_candidate0_slice (
    .clk      (linker_clk),
    .rst_n    (core_rst_n),
    .s_enable (1'b1),
    .s_valid  (detector0_cand_valid),
    .s_ready  (detector0_cand_ready),
    .s_data   (detector0_cand_data),
    .m_valid  (candidate_valid[0]),
    .m_ready  (candidate_ready[0]),
    .m_data   (candidate_data[31:0])
  );

  // channel 1 pixel stages
  logic        pixel1_port_valid;
  logic [15:0] pixel1_port_data;
  logic        pixel1_port_user;
  logic        pixel1_port_last;
  logic        pixel1_feed_valid;
  logic [15:0] pixel1_feed_data;
  logic        pixel1_feed_user;
  logic        pixel1_feed_last;

  sdl_stream_pipe u_pixel1_port (
    .clk       (detector_clk[1]),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .in_valid  (pix1_tvalid),
    .in_data   (pix1_tdata),
    .in_user   (pix1_tuser),
    .in_last   (pix1_tlast),
    .out_valid (pixel1_port_valid),
    .out_data  (pixel1_port_data),
    .out_user  (pixel1_port_user),
    .out_last  (pixel1_port_last)
  );

  sdl_stream_pipe u_pixel1_feed (
    .clk       (detector_clk[1]),
    .rst_n     (core_rst_n),
    .enable    (pixel_phase),
    .in_valid  (pixel1_port_valid),
    .in_data   (pixel1_port_data),
    .in_user   (pixel1_port_user),
    .in_last   (pixel1_port_last),
    .out_valid (pixel1_feed_valid),
    .out_data  (pixel1_feed_data),
    .out_user  (pixel1_feed_user),
    .out_last  (pixel1_feed_last)
  );

  // channel 1 detector
  logic        detector1_cand_valid;
  logic        detector1_cand_ready;
  logic [31:0] detector1_cand_data;
  logic [3:0]  detector1_scan_out;

  sdl_detector u_detector1 (
    .clk_core   (detector_clk[1]),
    .det_rst_n  (detector_rst_n[1]),
    .pix_tvalid (pixel1_feed_valid),
    .pix_tdata  (pixel1_feed_data),
    .pix_tuser  (pixel1_feed_user),
    .pix_tlast  (pixel1_feed_last),
    .cand_valid (detector1_cand_valid),
    .cand_ready (detector1_cand_ready),
    .cand_data  (detector1_cand_data),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[31:16]),
    .det_busy   (det_busy[1]),
    .det_error  (det_error[5:3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (detector0_scan_out),
    .scan_out   (detector1_scan_out)
  );

  sdl_link_slice #(
    .WIDTH (32)
  ) u_candidate1_slice (
    .clk      (linker_clk),
    .rst_n    (core_rst_n),
    .s_enable (1'b1),
    .s_valid  (detector1_cand_valid),
    .s_ready  (detector1_cand_ready),
    .s_data   (detector1_cand_data),
    .m_valid  (candidate_valid[1]),
    .m_ready  (candidate_ready[1]),
    .m_data   (candidate_data[63:32])
  );

  // channel 2 pixel stages
  logic        pixel2_port_valid;
  logic [15:0] pixel2_port_data;
  logic        pixel2_port_user;
  logic        pixel2_port_last;
  logic        pixel2_feed_valid;
  logic [15:0] pixel2_feed_data;
  logic        pixel2_feed_user;
  logic        pixel2_feed_last;

  sdl_stream_pipe u_pixel2_port (
    .clk       (detector_clk[2]),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .in_valid  (pix2_tvalid),
    .in_data   (pix2_tdata),
    .in_user   (pix2_tuser),
    .in_last   (pix2_tlast),
    .out_valid (pixel2_port_valid),
    .out_data  (pixel2_port_data),
    .out_user  (pixel2_port_user),
    .out_last  (pixel2_port_last)
  );

  sdl_stream_pipe u_pixel2_feed (
    .clk       (detector_clk[2]),
    .rst_n     (core_rst_n),
    .enable    (pixel_phase),
    .in_valid  (pixel2_port_valid),
    .in_data   (pixel2_port_data),
    .in_user   (pixel2_port_user),
    .in_last   (pixel2_port_last),
    .out_valid (pixel2_feed_valid),
    .out_data  (pixel2_feed_data),
    .out_user  (pixel2_feed_user),
    .out_last  (pixel2_feed_last)
  );

  // channel 2 detector
  logic        detector2_cand_valid;
  logic        detector2_cand_ready;
  logic [31:0] detector2_cand_data;
  logic [3:0]  detector2_scan_out;

  sdl_detector u_detector2 (
    .clk_core   (detector_clk[2]),
    .det_rst_n  (detector_rst_n[2]),
    .pix_tvalid (pixel2_feed_valid),
    .pix_tdata  (pixel2_feed_data),
    .pix_tuser  (pixel2_feed_user),
    .pix_tlast  (pixel2_feed_last),
    .cand_valid (detector2_cand_valid),
    .cand_ready (detector2_cand_ready),
    .cand_data  (detector2_cand_data),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[47:32]),
    .det_busy   (det_busy[2]),
    .det_error  (det_error[8:6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (detector1_scan_out),
    .scan_out   (detector2_scan_out)
  );

  sdl_link_slice #(
    .WIDTH (32)
  ) u_candidate2_slice (
    .clk      (linker_clk),
    .rst_n    (core_rst_n),
    .s_enable (1'b1),
    .s_valid  (detector2_cand_valid),
    .s_ready  (detector2_cand_ready),
    .s_data   (detector2_cand_data),
    .m_valid  (candidate_valid[2]),
    .m_ready  (candidate_ready[2]),
    .m_data   (candidate_data[95:64])
  );

  // channel 3 pixel stages
  logic        pixel3_port_valid;
  logic [15:0] pixel3_port_data;
  logic        pixel3_port_user;
  logic        pixel3_port_last;
  logic        pixel3_feed_valid;
  logic [15:0] pixel3_feed_data;
  logic        pixel3_feed_user;
  logic        pixel3_feed_last;

  sdl_stream_pipe u_pixel3_port (
    .clk       (detector_clk[3]),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .in_valid  (pix3_tvalid),
    .in_data   (pix3_tdata),
    .in_user   (pix3_tuser),
    .in_last   (pix3_tlast),
    .out_valid (pixel3_port_valid),
    .out_data  (pixel3_port_data),
    .out_user  (pixel3_port_user),
    .out_last  (pixel3_port_last)
  );

  sdl_stream_pipe u_pixel3_feed (
    .clk       (detector_clk[3]),
    .rst_n     (core_rst_n),
    .enable    (pixel_phase),
    .in_valid  (pixel3_port_valid),
    .in_data   (pixel3_port_data),
    .in_user   (pixel3_port_user),
    .in_last   (pixel3_port_last),
    .out_valid (pixel3_feed_valid),
    .out_data  (pixel3_feed_data),
    .out_user  (pixel3_feed_user),
    .out_last  (pixel3_feed_last)
  );

  // channel 3 detector
  logic        detector3_cand_valid;
  logic        detector3_cand_ready;
  logic [31:0] detector3_cand_data;
  logic [3:0]  detector3_scan_out;

  sdl_detector u_detector3 (
    .clk_core   (detector_clk[3]),
    .det_rst_n  (detector_rst_n[3]),
    .pix_tvalid (pixel3_feed_valid),
    .pix_tdata  (pixel3_feed_data),
    .pix_tuser  (pixel3_feed_user),
    .pix_tlast  (pixel3_feed_last),
    .cand_valid (detector3_cand_valid),
    .cand_ready (detector3_cand_ready),
    .cand_data  (detector3_cand_data),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[63:48]),
    .det_busy   (det_busy[3]),
    .det_error  (det_error[11:9]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (detector2_scan_out),
    .scan_out   (detector3_scan_out)
  );

  sdl_link_slice #(
    .WIDTH (32)
  ) u_candidate3_slice (
    .clk      (linker_clk),
    .rst_n    (core_rst_n),
    .s_enable (1'b1),
    .s_valid  (detector3_cand_valid),
    .s_ready  (detector3_cand_ready),
    .s_data   (detector3_cand_data),
    .m_valid  (candidate_valid[3]),
    .m_ready  (candidate_ready[3]),
    .m_data   (candidate_data[127:96])
  );

  // dma load
  logic        load_port_valid;
  logic        load_port_ready;
  logic [64:0] load_port_data;
  logic        load_valid;
  logic        load_ready;
  logic [64:0] load_data;

  sdl_link_slice #(
    .WIDTH (65)
  ) u_dma_load_port (
    .clk      (linker_clk),
    .rst_n    (core_rst_n),
    .s_enable (load_accept),
    .s_valid  (dma_load_tvalid),
    .s_ready  (dma_load_tready),
    .s_data   ({dma_load_tlast, dma_load_tdata}),
    .m_valid  (load_port_valid),
    .m_ready  (load_port_ready),
    .m_data   (load_port_data)
  );

  assign load_beat = dma_load_tvalid & dma_load_tready;

  sdl_link_slice #(
    .WIDTH (65)
  ) u_dma_load_feed (
    .clk      (linker_clk),
    .rst_n    (core_rst_n),
    .s_enable (1'b1),
    .s_valid  (load_port_valid),
    .s_ready  (load_port_ready),
    .s_data   (load_port_data),
    .m_valid  (load_valid),
    .m_ready  (load_ready),
    .m_data   (load_data)
  );

  // dma drain
  logic        drain_valid;
  logic        drain_ready;
  logic [63:0] drain_data;
  logic        drain_last;
  logic        drain_feed_valid;
  logic        drain_feed_ready;
  logic [64:0] drain_feed_data;

  sdl_link_slice #(
    .WIDTH (65)
  ) u_dma_drain_feed (
    .clk      (linker_clk),
    .rst_n    (core_rst_n),
    .s_enable (1'b1),
    .s_valid  (drain_valid),
    .s_ready  (drain_ready),
    .s_data   ({drain_last, drain_data}),
    .m_valid  (drain_feed_valid),
    .m_ready  (drain_feed_ready),
    .m_data   (drain_feed_data)
  );

  sdl_link_slice #(
    .WIDTH (65)
  ) u_dma_drain_port (
    .clk      (linker_clk),
    .rst_n    (core_rst_n),
    .s_enable (1'b1),
    .s_valid  (drain_feed_valid),
    .s_ready  (drain_feed_ready),
    .s_data   (drain_feed_data),
    .m_valid  (dma_drain_tvalid),
    .m_ready  (dma_drain_tready),
    .m_data   ({dma_drain_tlast, dma_drain_tdata})
  );

  assign drain_pending = drain_feed_valid | dma_drain_tvalid;

  // linker
  sdl_linker u_linker (
    .clk            (linker_clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .round          (round),
    .radius         (radius),
    .score_shift    (score_shift),
    .offset_dx      (offset_dx),
    .offset_dy      (offset_dy),
    .counts_clear   (counts_clear),
    .clear_start    (clear_start),
    .load_start     (load_start),
    .pixel_phase    (pixel_phase),
    .drain_start    (drain_start),
    .clear_done     (clear_done),
    .drain_done     (drain_done),
    .idle           (linker_idle),
    .cand_valid     (candidate_valid),
    .cand_ready     (candidate_ready),
    .cand_data      (candidate_data),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data[63:0]),
    .load_last      (load_data[64]),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .drain_last     (drain_last),
    .count_matched  (count_matched),
    .count_inserted (count_inserted),
    .count_dropped  (count_dropped),
    .count_overflow (count_overflow),
    .dma_error      (dma_error)
  );

  // scan
  // chains 0 to 3 leave through the last detector, and chain 4 is closed
  // here until the flow threads the apb registers onto it
  assign scan_out[3:0] = detector3_scan_out;
  assign scan_out[4] = scan_in[4];

endmodule
