module sdl_tile_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         apb_presetn,

  input  logic         start_request,
  output logic         start_acknowledge,
  output logic         core_busy,
  output logic         tile_active,

  input  logic [2:0]   config_round,
  input  logic [2:0]   config_radius,
  input  logic [3:0]   config_score_shift,
  input  logic [3:0]   config_vshift,
  input  logic [3:0]   config_oshift,
  input  logic [55:0]  config_threshold,
  input  logic [119:0] config_coefficient,
  input  logic [95:0]  config_offset,

  output logic         cfg_we,
  output logic [3:0]   cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [3:0]   det_busy,
  input  logic [3:0]   candidate_pending,

  output logic [2:0]   round,
  output logic [2:0]   radius,
  output logic [3:0]   score_shift,
  output logic [7:0]   offset_dx,
  output logic [7:0]   offset_dy,
  output logic         counts_clear,
  output logic         clear_start,
  output logic         load_start,
  output logic         pixel_phase,
  output logic         drain_start,
  input  logic         clear_done,
  input  logic         drain_done,
  input  logic         linker_idle,

  input  logic         load_beat,
  output logic         load_accept,
  input  logic         drain_pending
);

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    CONFIGURE,
    CLEAR,
    LOAD,
    PIXEL,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic [3:0]  step;
  logic        window_ok;
  logic [3:0]  detector_seen;
  logic        quiet;
  logic        quiet_before;
  logic        drain_seen;
  logic [11:0] load_count;

  // start request and apb reset
  logic request_sync;
  logic apb_rst_n;
  logic apb_active;

  sdl_sync u_request_sync (
    .clk (clk),
    .d   (start_request),
    .q   (request_sync)
  );

  sdl_reset_sync u_apb_reset_sync (
    .clk       (clk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // the reset view asserts asynchronously, so it is synchronized again
  // before the start decision and the copy check read it
  sdl_sync u_apb_active_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_active)
  );

  // start handshake
  logic start;
  logic copy_last;
  logic hold_acknowledge;

  assign start = (phase == IDLE) & (request_sync != start_acknowledge) & apb_active;
  assign copy_last = (phase == COPY) & (step == 4'd3);
  assign hold_acknowledge = start | ((phase == COPY) & ~copy_last);

  // a start is acknowledged at the end of the copy window, where busy rises
  // only if the start is confirmed, so a discarded start never shows busy
  always_ff @(posedge clk) begin
    if (!rst_n || !hold_acknowledge) begin
      start_acknowledge <= request_sync;
    end
  end

  // shadow registers
  logic [2:0]  round_shadow;
  logic [2:0]  radius_shadow;
  logic [3:0]  score_shift_shadow;
  logic [3:0]  vshift_shadow;
  logic [3:0]  oshift_shadow;
  logic [13:0] threshold_shadow [4];
  logic [9:0]  coefficient_shadow [12];
  logic [15:0] offset_shadow;
  logic [15:0] offset_selected;

  always_comb begin
    case (config_round)
      3'd0:    offset_selected = config_offset[15:0];
      3'd1:    offset_selected = config_offset[31:16];
      3'd2:    offset_selected = config_offset[47:32];
      3'd3:    offset_selected = config_offset[63:48];
      3'd4:    offset_selected = config_offset[79:64];
      3'd5:    offset_selected = config_offset[95:80];
      default: offset_selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      round_shadow       <= config_round;
      radius_shadow      <= config_radius;
      score_shift_shadow <= config_score_shift;
      vshift_shadow      <= config_vshift;
      oshift_shadow      <= config_oshift;
      offset_shadow      <= offset_selected;
      for (int k = 0; k < 4; k++) begin
        threshold_shadow[k] <= config_threshold[14*k +: 14];
      end
      for (int i = 0; i < 12; i++) begin
        coefficient_shadow[i] <= config_coefficient[10*i +: 10];
      end
    end
  end

  assign round = round_shadow;
  assign radius = radius_shadow;
  assign score_shift = score_shift_shadow;
  assign offset_dx = offset_shadow[7:0];
  assign offset_dy = offset_shadow[15:8];

  // end of the pixel phase
  assign quiet = (&(detector_seen & ~det_busy)) & ~(|candidate_pending) & linker_idle;

  // tile phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      step         <= '0;
      window_ok    <= 1'b0;
      core_busy    <= 1'b0;
      counts_clear <= 1'b0;
      clear_start  <= 1'b0;
      load_start   <= 1'b0;
      drain_start  <= 1'b0;
    end else begin
      counts_clear <= 1'b0;
      clear_start  <= 1'b0;
      load_start   <= 1'b0;
      drain_start  <= 1'b0;

      unique case (phase)
        IDLE: begin
          if (start) begin
            phase     <= COPY;
            step      <= '0;
            window_ok <= 1'b1;
          end
        end

        COPY: begin
          window_ok <= window_ok & apb_active;
          if (step == 4'd3) begin
            step <= '0;
            if (window_ok && apb_active) begin
              phase        <= CONFIGURE;
              core_busy    <= 1'b1;
              counts_clear <= 1'b1;
            end else begin
              phase <= IDLE;
            end
          end else begin
            step <= step + 4'd1;
          end
        end

        CONFIGURE: begin
          if (step == 4'd13) begin
            step <= '0;
            if (round_shadow == 3'd0) begin
              phase       <= CLEAR;
              clear_start <= 1'b1;
            end else begin
              phase      <= LOAD;
              load_start <= 1'b1;
            end
          end else begin
            step <= step + 4'd1;
          end
        end

        CLEAR: begin
          if (clear_done) begin
            phase <= PIXEL;
          end
        end

        // the pixel phase starts one cycle after the port takes the last
        // load beat, so the beat sampled at the next edge is the first one
        // taken. The last load writes then still wait in the dma slices,
        // far ahead of the first candidate.
        LOAD: begin
          if (load_count[11]) begin
            phase <= PIXEL;
          end
        end

        PIXEL: begin
          if (quiet && quiet_before) begin
            phase       <= DRAIN;
            drain_start <= 1'b1;
          end
        end

        DRAIN: begin
          if (drain_seen && !drain_pending && linker_idle) begin
            phase     <= IDLE;
            core_busy <= 1'b0;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign tile_active = phase != IDLE;
  assign pixel_phase = phase == PIXEL;

  // pixel and drain completion
  // the quiet condition must hold for two cycles, which covers a candidate
  // that has left its slice but is not yet counted in the linker's idle flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_seen <= '0;
      quiet_before  <= 1'b0;
      drain_seen    <= 1'b0;
    end else begin
      detector_seen <= pixel_phase ? (detector_seen | det_busy) : '0;
      quiet_before  <= pixel_phase & quiet;
      drain_seen    <= (phase == DRAIN) & (drain_seen | drain_done);
    end
  end

  // load beat count
  // the port slice decides its ready a cycle ahead, so the beat in flight
  // counts towards the limit to stop the port at exactly 2,048 beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
    end else if (phase == LOAD) begin
      load_count <= load_count + {11'd0, load_beat};
    end else begin
      load_count <= '0;
    end
  end

  assign load_accept = (phase == LOAD) & ~load_count[11] & ~((&load_count[10:0]) & load_beat);

  // detector configuration
  logic [15:0] common_data;

  always_comb begin
    if (step < 4'd12) begin
      common_data = {6'd0, coefficient_shadow[step]};
    end else if (step == 4'd13) begin
      common_data = {8'd0, oshift_shadow, vshift_shadow};
    end else begin
      common_data = '0;
    end
  end

  assign cfg_we = phase == CONFIGURE;
  assign cfg_addr = step;

  for (genvar k = 0; k < 4; k++) begin : gen_cfg_data
    assign cfg_wdata[16*k +: 16] = (step == 4'd12) ? {2'd0, threshold_shadow[k]} : common_data;
  end

endmodule
