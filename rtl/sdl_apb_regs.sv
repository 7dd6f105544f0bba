module sdl_apb_regs (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         rst_core_n,
  input  logic         scan_mode,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [7:0]   paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  output logic         start_request,
  input  logic         start_acknowledge,
  input  logic         core_busy,

  output logic [2:0]   config_round,
  output logic [2:0]   config_radius,
  output logic [3:0]   config_score_shift,
  output logic [3:0]   config_vshift,
  output logic [3:0]   config_oshift,
  output logic [55:0]  config_threshold,
  output logic [119:0] config_coefficient,
  output logic [95:0]  config_offset,

  input  logic [15:0]  count_matched,
  input  logic [15:0]  count_inserted,
  input  logic [15:0]  count_dropped,
  input  logic [15:0]  count_overflow,
  input  logic         dma_error,
  input  logic [11:0]  det_error
);

  localparam logic [5:0] CTRL           = 6'h00;
  localparam logic [5:0] STATUS         = 6'h01;
  localparam logic [5:0] ROUND          = 6'h02;
  localparam logic [5:0] RADIUS         = 6'h03;
  localparam logic [5:0] SCORE_SHIFT    = 6'h04;
  localparam logic [5:0] FILTER_SHIFT   = 6'h05;
  localparam logic [5:0] THRESHOLD      = 6'h08;
  localparam logic [5:0] COEF           = 6'h10;
  localparam logic [5:0] OFFSET         = 6'h20;
  localparam logic [5:0] COUNT_MATCHED  = 6'h28;
  localparam logic [5:0] COUNT_INSERTED = 6'h29;
  localparam logic [5:0] COUNT_DROPPED  = 6'h2A;
  localparam logic [5:0] COUNT_OVERFLOW = 6'h2B;
  localparam logic [5:0] ID             = 6'h3F;

  localparam logic [31:0] ID_VALUE = 32'h5344_4C01;

  // resets
  logic rst_n;
  logic core_rst_n;

  sdl_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  sdl_reset_sync u_core_reset_sync (
    .clk       (pclk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // acknowledge and busy from the core
  logic acknowledge_sync;
  logic acknowledge_late;
  logic busy_sync;
  logic busy_late;

  sdl_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (start_acknowledge),
    .q   (acknowledge_sync)
  );

  sdl_sync u_busy_sync (
    .clk (pclk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // the acknowledge is read one register later than busy, because the core
  // changes both in one cycle and BUSY must not drop between them
  always_ff @(posedge pclk) begin
    acknowledge_late <= acknowledge_sync;
    busy_late        <= busy_sync;
  end

  logic busy;
  logic core_in_reset;
  logic tile_done;

  assign busy = (start_request != acknowledge_late) | busy_sync | busy_late;
  assign core_in_reset = ~core_rst_n;
  assign tile_done = busy_late & ~busy_sync & core_rst_n;

  // registers
  logic        irq_enable;
  logic        done;
  logic        core_reset_seen;
  logic        dma_error_status;
  logic [11:0] det_error_status;
  logic [2:0]  round_value;
  logic [2:0]  radius_value;
  logic [3:0]  score_shift_value;
  logic [3:0]  vshift_value;
  logic [3:0]  oshift_value;
  logic [13:0] threshold_value [4];
  logic [9:0]  coefficient_value [12];
  logic [15:0] offset_value [6];
  logic [15:0] matched_value;
  logic [15:0] inserted_value;
  logic [15:0] dropped_value;
  logic [15:0] overflow_value;

  // address decode
  logic [5:0] word;
  logic       is_threshold;
  logic       is_coefficient;
  logic       is_offset;
  logic       is_config;
  logic       mapped;

  assign word = paddr[7:2];
  assign is_threshold = word[5:2] == 4'h2;
  assign is_coefficient = (word[5:4] == 2'h1) & (word[3:2] != 2'h3);
  assign is_offset = (word[5:3] == 3'h4) & (word[2:1] != 2'h3);
  assign is_config = (word >= ROUND && word <= FILTER_SHIFT) | is_threshold | is_coefficient | is_offset;
  assign mapped = (word <= FILTER_SHIFT) | is_threshold | is_coefficient | is_offset
                | (word[5:2] == 4'hA) | (word == ID);

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_threshold) begin
      read_value[13:0] = threshold_value[word[1:0]];
    end else if (is_coefficient) begin
      read_value[9:0] = coefficient_value[word[3:0]];
    end else if (is_offset) begin
      read_value[15:0] = offset_value[word[2:0]];
    end else begin
      case (word)
        CTRL:           read_value[8] = irq_enable;
        STATUS:         read_value[19:0] = {det_error_status, 3'd0, dma_error_status,
                                            core_in_reset, core_reset_seen, done, busy};
        ROUND:          read_value[2:0] = round_value;
        RADIUS:         read_value[2:0] = radius_value;
        SCORE_SHIFT:    read_value[3:0] = score_shift_value;
        FILTER_SHIFT:   read_value[11:0] = {oshift_value, 4'd0, vshift_value};
        COUNT_MATCHED:  read_value[15:0] = matched_value;
        COUNT_INSERTED: read_value[15:0] = inserted_value;
        COUNT_DROPPED:  read_value[15:0] = dropped_value;
        COUNT_OVERFLOW: read_value[15:0] = overflow_value;
        ID:             read_value = ID_VALUE;
        default:        read_value = '0;
      endcase
    end
  end

  // errors
  logic start_bit;
  logic error;

  assign start_bit = pwdata[0];
  assign error = ~mapped
               | (pwrite & is_config & busy)
               | (pwrite & (word == CTRL) & start_bit & (busy | core_in_reset))
               | (pwrite & (word == ROUND) & (pwdata[2:0] > 3'd5))
               | (pwrite & (word == RADIUS) & (pwdata[2:0] > 3'd4));

  // response
  // read data and error are loaded at the end of the setup phase, so no path
  // runs from an input port to an output port
  logic setup;
  logic write_ok;
  logic write;

  assign setup = psel & ~penable;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      prdata   <= '0;
      pslverr  <= 1'b0;
      pready   <= 1'b0;
      write_ok <= 1'b0;
    end else begin
      if (setup) begin
        prdata <= read_value;
      end
      // an access phase that waited out a reset saw no setup and fails
      pslverr  <= (setup & error) | (psel & penable & ~pready);
      pready   <= 1'b1;
      write_ok <= setup & pwrite & ~error;
    end
  end

  assign write = write_ok & psel & penable;

  // start request
  // an apb reset alone holds the toggle, and both resets together clear it
  // so that the acknowledge can follow it to a known level
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      if (!core_rst_n) begin
        start_request <= 1'b0;
      end
    end else if (write && word == CTRL && start_bit) begin
      start_request <= ~start_request;
    end
  end

  // control and status
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable      <= 1'b0;
      done            <= 1'b0;
      core_reset_seen <= 1'b0;
      irq             <= 1'b0;
    end else begin
      if (write && word == CTRL) begin
        irq_enable <= pwdata[8];
      end

      if (tile_done) begin
        done <= 1'b1;
      end else if (write && word == STATUS && pwdata[1]) begin
        done <= 1'b0;
      end

      if (core_in_reset) begin
        core_reset_seen <= 1'b1;
      end else if (write && word == STATUS && pwdata[2]) begin
        core_reset_seen <= 1'b0;
      end

      irq <= done & irq_enable;
    end
  end

  // configuration
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      round_value       <= '0;
      radius_value      <= '0;
      score_shift_value <= '0;
      vshift_value      <= '0;
      oshift_value      <= '0;
      for (int k = 0; k < 4; k++) begin
        threshold_value[k] <= '0;
      end
      for (int i = 0; i < 12; i++) begin
        coefficient_value[i] <= '0;
      end
      for (int r = 0; r < 6; r++) begin
        offset_value[r] <= '0;
      end
    end else if (write) begin
      if (word == ROUND) begin
        round_value <= pwdata[2:0];
      end
      if (word == RADIUS) begin
        radius_value <= pwdata[2:0];
      end
      if (word == SCORE_SHIFT) begin
        score_shift_value <= pwdata[3:0];
      end
      if (word == FILTER_SHIFT) begin
        vshift_value <= pwdata[3:0];
        oshift_value <= pwdata[11:8];
      end
      for (int k = 0; k < 4; k++) begin
        if (word == THRESHOLD + 6'(k)) begin
          threshold_value[k] <= pwdata[13:0];
        end
      end
      for (int i = 0; i < 12; i++) begin
        if (word == COEF + 6'(i)) begin
          coefficient_value[i] <= pwdata[9:0];
        end
      end
      for (int r = 0; r < 6; r++) begin
        if (word == OFFSET + 6'(r)) begin
          offset_value[r] <= pwdata[15:0];
        end
      end
    end
  end

  assign config_round = round_value;
  assign config_radius = radius_value;
  assign config_score_shift = score_shift_value;
  assign config_vshift = vshift_value;
  assign config_oshift = oshift_value;

  for (genvar k = 0; k < 4; k++) begin : gen_threshold
    assign config_threshold[14*k +: 14] = threshold_value[k];
  end

  for (genvar i = 0; i < 12; i++) begin : gen_coefficient
    assign config_coefficient[10*i +: 10] = coefficient_value[i];
  end

  for (genvar r = 0; r < 6; r++) begin : gen_offset
    assign config_offset[16*r +: 16] = offset_value[r];
  end

  // results of the last tile
  // the core holds them from the fall of its busy flag until the next start,
  // so they are taken in the cycle that sets DONE
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      matched_value    <= '0;
      inserted_value   <= '0;
      dropped_value    <= '0;
      overflow_value   <= '0;
      dma_error_status <= 1'b0;
      det_error_status <= '0;
    end else if (tile_done) begin
      matched_value    <= count_matched;
      inserted_value   <= count_inserted;
      dropped_value    <= count_dropped;
      overflow_value   <= count_overflow;
      dma_error_status <= dma_error;
      det_error_status <= det_error;
    end
  end

endmodule
