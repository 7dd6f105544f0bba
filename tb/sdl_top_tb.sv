module sdl_top_tb;

  localparam int BEATS = 196608;
  localparam int LINE_BEATS = 768;
  localparam int WORDS = 2048;
  localparam int TILE_BUDGET = 205000;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 3.3;
  localparam real RESET_NS = 80.0;
  localparam logic [63:0] END_WORD = '1;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ROUND = 8'h08;
  localparam logic [7:0] RADIUS = 8'h0C;
  localparam logic [7:0] COUNT_MATCHED = 8'hA0;
  localparam logic [7:0] ID = 8'hFC;
  localparam logic [31:0] ID_VALUE = 32'h53444C01;
  localparam logic [7:0] UNLISTED [11] = '{8'h18, 8'h1C, 8'h30, 8'h3C, 8'h70, 8'h7C, 8'h98, 8'h9C, 8'hB0, 8'hC4, 8'hF8};

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  wire         pix0_tvalid;
  wire  [15:0] pix0_tdata;
  wire         pix0_tuser;
  wire         pix0_tlast;
  wire         pix1_tvalid;
  wire  [15:0] pix1_tdata;
  wire         pix1_tuser;
  wire         pix1_tlast;
  wire         pix2_tvalid;
  wire  [15:0] pix2_tdata;
  wire         pix2_tuser;
  wire         pix2_tlast;
  wire         pix3_tvalid;
  wire  [15:0] pix3_tdata;
  wire         pix3_tuser;
  wire         pix3_tlast;
  logic        dma_load_tvalid = 1'b0;
  logic        dma_load_tready;
  logic [63:0] dma_load_tdata = '0;
  logic        dma_load_tlast = 1'b0;
  logic        dma_drain_tvalid;
  logic        dma_drain_tready = 1'b0;
  logic [63:0] dma_drain_tdata;
  logic        dma_drain_tlast;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  logic [3:0]  pix_valid = '0;
  logic [15:0] pix_data [4];
  logic [3:0]  pix_user = '0;
  logic [3:0]  pix_last = '0;

  assign pix0_tvalid = pix_valid[0];
  assign pix0_tdata = pix_data[0];
  assign pix0_tuser = pix_user[0];
  assign pix0_tlast = pix_last[0];
  assign pix1_tvalid = pix_valid[1];
  assign pix1_tdata = pix_data[1];
  assign pix1_tuser = pix_user[1];
  assign pix1_tlast = pix_last[1];
  assign pix2_tvalid = pix_valid[2];
  assign pix2_tdata = pix_data[2];
  assign pix2_tuser = pix_user[2];
  assign pix2_tlast = pix_last[2];
  assign pix3_tvalid = pix_valid[3];
  assign pix3_tdata = pix_data[3];
  assign pix3_tuser = pix_user[3];
  assign pix3_tlast = pix_last[3];

  sdl_top dut (.*);

  // verdict

  int errors = 0;
  string test_name = "workload";

  function automatic void report(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic stop_now(string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  function automatic int unsigned xorshift(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // clocks

  real core_period = 8.695;
  real core_half = 4.348;
  logic core_strobe = 1'b0;
  logic apb_strobe = 1'b0;
  longint core_cycle = 0;
  longint apb_cycle = 0;
  logic checks_on = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(core_half - 0.5);
      core_strobe = 1'b1;
      #(0.5);
      core_strobe = 1'b0;
      clk_core = 1'b1;
      #(core_half);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      #(APB_PERIOD / 2.0 - 0.5);
      apb_strobe = 1'b1;
      #(0.5);
      apb_strobe = 1'b0;
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_pclk = 1'b0;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge apb_pclk);
  endtask

  function automatic logic near_edge(real now, real half, real phase);
    real into;
    into = now - phase;
    into = into - half * $floor(into / half);
    return into < 0.3 || into > half - 0.3;
  endfunction

  // reset edges are asynchronous but never fall on a clock edge, where the order would be a race
  task automatic away_from_edges();
    for (int tries = 0; tries < 20; tries++) begin
      if (near_edge($realtime, core_half, 0.0) || near_edge($realtime, APB_PERIOD / 2.0, APB_PHASE))
        #(0.31);
      else
        break;
    end
  endtask

  // case files

  logic [63:0] config_words [0:4095];
  logic [63:0] spot_words [0:8191];
  logic [63:0] load_words [0:WORDS-1];
  logic [63:0] expected_words [0:WORDS-1];
  logic [63:0] status_words [0:7];
  logic [63:0] choice_words [0:32767];
  logic [63:0] drained_words [0:WORDS-1];
  string case_name;

  // settings of the current case
  int tile_round;
  logic tile_irq;
  int pixel_wait;
  int write_count;
  logic [7:0] write_address [0:63];
  logic [31:0] write_data [0:63];
  logic junk_outside;

  // dma streams

  logic load_active = 1'b0;
  logic load_fire = 1'b0;
  logic load_junk = 1'b0;
  logic load_window = 1'b0;
  logic pixels_at_load_end = 1'b0;
  int load_sent = 0;
  int load_gap_chance = 0;
  int unsigned load_gap_state = 1;
  int load_tlast_beat = -1;
  int load_junk_count = 0;
  int load_junk_left = 0;
  longint first_load_cycle = -1;
  longint last_load_cycle = -1;

  logic drain_window = 1'b0;
  logic drain_hold_last = 1'b0;
  int drained = 0;
  int drain_ready_chance = 256;
  int unsigned drain_ready_state = 1;
  logic drain_previous_valid = 1'b0;
  logic drain_previous_ready = 1'b0;
  logic drain_previous_last = 1'b0;
  logic [63:0] drain_previous_data = '0;
  longint first_drain_cycle = -1;
  longint last_drain_cycle = -1;

  // pixel sources

  typedef enum int {SOURCE_IDLE, SOURCE_DELAY, SOURCE_BEFORE, SOURCE_STREAM, SOURCE_AFTER, SOURCE_DONE} source_state_t;

  source_state_t source_state [4];
  int source_wait [4];
  int source_beat [4];
  int source_hold [4];
  int source_extra [4];
  int start_delay [4];
  int pause_beat [4][0:511];
  int pause_length [4][0:511];
  int pause_count [4];
  int pause_next [4];
  int gap_chance [4];
  int unsigned gap_state [4];
  int beats_before [4];
  int beats_after [4];
  int extra_tuser [4];
  int tlast_set [4];
  int tlast_clear [4];
  int unsigned noise_seed [4];
  int unsigned noise_mask [4];
  int background;
  int overlay [4][0:BEATS-1];
  logic junk_pixels = 1'b0;
  int unsigned junk_state = 32'h5EED1234;
  logic [3:0] tile_beats_sent = '0;
  longint last_pixel_cycle = -1;

  function automatic logic [15:0] sample(int channel, int unsigned beat);
    int unsigned noise;
    longint value;
    noise = noise_seed[channel] ^ (beat * 32'h9E3779B1);
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    value = longint'(background) + longint'(noise & noise_mask[channel]) + longint'(overlay[channel][beat]);
    if (value > 65535)
      value = 65535;
    return value[15:0];
  endfunction

  function automatic int shape_weight(int shape, int dy, int dx);
    case (shape)
      0: return (dy == 0 && dx == 0) ? 8 : 0;
      1: return (dy == 0 && dx == 0) ? 8 : (dy == 0 || dx == 0) ? 2 : 1;
      2: return (dy == 0 && (dx == 0 || dx == 1)) ? 8 : 0;
      3: return (dx == 0 && (dy == 0 || dy == 1)) ? 8 : 0;
      4: return (dy == 0 && dx == 0) ? 8 : (dy == 0 || dx == 0) ? 4 : 2;
      default: return 0;
    endcase
  endfunction

  function automatic int plane_weight(int shape, int dp);
    case (shape)
      0: return dp == 0 ? 8 : 0;
      1: return dp == 0 ? 8 : 2;
      2: return (dp == 0 || dp == 1) ? 8 : 0;
      default: return 0;
    endcase
  endfunction

  task automatic build_overlay();
    logic [63:0] word;
    int channel, x, y, plane, shape, plane_shape, amplitude;
    for (int c = 0; c < 4; c++)
      for (int beat = 0; beat < BEATS; beat++)
        overlay[c][beat] = 0;
    for (int k = 0; k < 8192; k++) begin
      word = spot_words[k];
      if (word === END_WORD)
        break;
      channel = int'(word[57:56]);
      x = int'(word[55:48]);
      y = int'(word[47:40]);
      plane = int'(word[33:32]);
      shape = int'(word[31:28]);
      plane_shape = int'(word[27:24]);
      amplitude = int'(word[23:0]);
      for (int dy = -1; dy <= 1; dy++)
        for (int dx = -1; dx <= 1; dx++)
          for (int dp = -1; dp <= 1; dp++)
            if (x + dx >= 0 && x + dx < 256 && y + dy >= 0 && y + dy < 256 && plane + dp >= 0 && plane + dp < 3)
              overlay[channel][(y + dy) * LINE_BEATS + (x + dx) * 3 + plane + dp] +=
                (amplitude * shape_weight(shape, dy, dx) * plane_weight(plane_shape, dp)) >>> 6;
    end
  endtask

  function automatic void step_source(int channel);
    logic valid;
    logic user;
    logic last;
    logic [15:0] data;
    int beat;
    valid = 1'b0;
    user = 1'b0;
    last = 1'b0;
    data = '0;
    if (junk_pixels) begin
      junk_state = xorshift(junk_state);
      valid = 1'b1;
      data = junk_state[15:0];
      user = junk_state[20];
      last = junk_state[24];
    end else begin
      if (source_state[channel] == SOURCE_DELAY) begin
        if (source_wait[channel] > 0)
          source_wait[channel]--;
        else
          source_state[channel] = source_extra[channel] > 0 ? SOURCE_BEFORE : SOURCE_STREAM;
      end
      case (source_state[channel])
        SOURCE_BEFORE, SOURCE_AFTER: begin
          junk_state = xorshift(junk_state);
          valid = 1'b1;
          data = junk_state[15:0];
          // the last beat after a finished tile carries tuser, which must not start another tile
          user = source_state[channel] == SOURCE_AFTER && source_extra[channel] == 1;
          source_extra[channel]--;
          if (source_extra[channel] == 0)
            source_state[channel] = source_state[channel] == SOURCE_BEFORE ? SOURCE_STREAM : SOURCE_DONE;
        end
        SOURCE_STREAM: begin
          beat = source_beat[channel];
          while (pause_next[channel] < pause_count[channel] && pause_beat[channel][pause_next[channel]] < beat)
            pause_next[channel]++;
          if (source_hold[channel] > 0) begin
            source_hold[channel]--;
          end else if (pause_next[channel] < pause_count[channel] && pause_beat[channel][pause_next[channel]] == beat) begin
            source_hold[channel] = pause_length[channel][pause_next[channel]] - 1;
            pause_next[channel]++;
          end else begin
            if (gap_chance[channel] > 0)
              gap_state[channel] = xorshift(gap_state[channel]);
            if (gap_chance[channel] == 0 || int'(gap_state[channel] & 255) >= gap_chance[channel]) begin
              valid = 1'b1;
              data = sample(channel, beat);
              user = beat == 0 || beat == extra_tuser[channel];
              last = beat % LINE_BEATS == LINE_BEATS - 1;
              if (beat == tlast_set[channel])
                last = 1'b1;
              if (beat == tlast_clear[channel])
                last = 1'b0;
              source_beat[channel] = beat + 1;
              if (beat + 1 == BEATS) begin
                tile_beats_sent[channel] = 1'b1;
                source_extra[channel] = beats_after[channel];
                source_state[channel] = beats_after[channel] > 0 ? SOURCE_AFTER : SOURCE_DONE;
                if (&tile_beats_sent) begin
                  last_pixel_cycle = core_cycle;
                  drain_window = 1'b1;
                end
              end
            end
          end
        end
        default: ;
      endcase
    end
    pix_valid[channel] = valid;
    pix_data[channel] = data;
    pix_user[channel] = user;
    pix_last[channel] = last;
  endfunction

  task automatic start_sources();
    tile_beats_sent = '0;
    for (int c = 0; c < 4; c++) begin
      source_state[c] = SOURCE_DELAY;
      source_wait[c] = start_delay[c];
      source_beat[c] = 0;
      source_hold[c] = 0;
      source_extra[c] = beats_before[c];
      pause_next[c] = 0;
    end
  endtask

  task automatic stop_sources();
    for (int c = 0; c < 4; c++)
      source_state[c] = SOURCE_IDLE;
  endtask

  function automatic logic sources_done();
    for (int c = 0; c < 4; c++)
      if (source_state[c] != SOURCE_DONE)
        return 1'b0;
    return 1'b1;
  endfunction

  // dma load

  function automatic void step_load();
    logic taken;
    taken = load_fire;
    load_fire = 1'b0;
    if (taken && load_active) begin
      load_sent++;
      // the pixel phase takes beats from the edge after the last load beat, so junk ends on that beat's edge
      if (load_sent == WORDS - 1 && junk_outside)
        junk_pixels = 1'b0;
      if (load_sent == WORDS) begin
        load_window = 1'b0;
        load_junk_left = load_junk_count;
      end
    end
    if (load_active && load_sent < WORDS) begin
      if (!dma_load_tvalid || taken) begin
        if (load_gap_chance > 0)
          load_gap_state = xorshift(load_gap_state);
        if (load_gap_chance > 0 && int'(load_gap_state & 255) < load_gap_chance) begin
          dma_load_tvalid = 1'b0;
        end else begin
          dma_load_tvalid = 1'b1;
          dma_load_tdata = load_words[load_sent];
          dma_load_tlast = load_sent == (load_tlast_beat >= 0 ? load_tlast_beat : WORDS - 1);
        end
      end
    end else if (load_junk_left > 0 || load_junk) begin
      junk_state = xorshift(junk_state);
      dma_load_tvalid = 1'b1;
      dma_load_tdata = {junk_state, ~junk_state};
      dma_load_tlast = junk_state[9];
      if (load_junk_left > 0)
        load_junk_left--;
    end else begin
      dma_load_tvalid = 1'b0;
      dma_load_tlast = 1'b0;
    end
  endfunction

  function automatic void step_drain();
    if (drained >= WORDS)
      drain_window = 1'b0;
    if (drain_ready_chance >= 256) begin
      dma_drain_tready = 1'b1;
    end else begin
      drain_ready_state = xorshift(drain_ready_state);
      dma_drain_tready = int'(drain_ready_state & 255) < drain_ready_chance;
    end
    if (drain_hold_last && drained == WORDS - 1)
      dma_drain_tready = 1'b0;
  endfunction

  always @(negedge clk_core) begin
    core_cycle = core_cycle + 1;
    for (int channel = 0; channel < 4; channel++)
      step_source(channel);
    step_load();
    step_drain();
    // the streams start with the beat sampled at the edge after the last load beat
    if (pixels_at_load_end && load_sent == WORDS) begin
      pixels_at_load_end = 1'b0;
      start_sources();
      for (int channel = 0; channel < 4; channel++)
        step_source(channel);
    end
  end

  // core side checks, just ahead of each clk_core edge
  always @(posedge core_strobe) begin
    load_fire = dma_load_tvalid && dma_load_tready;
    if (checks_on && !rst_core_n) begin
      if (dma_load_tready)
        report("dma_load_tready high in core reset");
      if (dma_drain_tvalid)
        report("dma_drain_tvalid high in core reset");
    end else if (checks_on) begin
      if (dma_load_tready && !load_window)
        report("dma_load_tready high outside the load phase");
      if (load_fire && load_active) begin
        if (first_load_cycle < 0)
          first_load_cycle = core_cycle;
        last_load_cycle = core_cycle;
      end
      if (dma_drain_tvalid && !drain_window)
        report("dma_drain_tvalid high outside the drain phase");
      if (drain_previous_valid && !drain_previous_ready) begin
        if (!dma_drain_tvalid)
          report($sformatf("dma_drain_tvalid fell before beat %0d was taken", drained));
        else if (dma_drain_tdata !== drain_previous_data || dma_drain_tlast !== drain_previous_last)
          report($sformatf("dma_drain beat %0d changed while stalled", drained));
      end
      if (dma_drain_tvalid && drain_window && first_drain_cycle < 0)
        first_drain_cycle = core_cycle;
      if (dma_drain_tvalid && dma_drain_tready && drain_window) begin
        if (drained < WORDS) begin
          drained_words[drained] = dma_drain_tdata;
          if (dma_drain_tlast !== (drained == WORDS - 1))
            report($sformatf("dma_drain_tlast is %0b on beat %0d", dma_drain_tlast, drained));
        end
        drained++;
        if (drained == WORDS)
          last_drain_cycle = core_cycle;
      end
    end
    drain_previous_valid = rst_core_n && dma_drain_tvalid;
    drain_previous_ready = dma_drain_tready;
    drain_previous_data = dma_drain_tdata;
    drain_previous_last = dma_drain_tlast;
  end

  // apb side

  longint apb_ready_from = 64'h7FFF_FFFF_FFFF_FFFF;
  logic irq_enable_view = 1'b0;
  int done_view = 0;
  int irq_quiet = 0;
  logic seen_view = 1'b0;
  logic [31:0] error_view = '0;
  logic [15:0] counts_view [4];
  logic [31:0] shadow [0:63];

  function automatic void irq_changed();
    irq_quiet = 3;
  endfunction

  always @(negedge apb_pclk)
    apb_cycle = apb_cycle + 1;

  always @(posedge apb_strobe) begin
    if (checks_on && !apb_presetn) begin
      if (apb_pready)
        report("apb_pready high in APB reset");
      if (apb_irq)
        report("apb_irq high in APB reset");
    end else if (checks_on) begin
      if (apb_cycle >= apb_ready_from && !apb_pready)
        report("apb_pready low out of reset");
      if (irq_quiet > 0)
        irq_quiet--;
      else if ((!irq_enable_view || done_view == 0) && apb_irq)
        report("apb_irq high without DONE and IRQ_ENABLE");
      else if (irq_enable_view && done_view == 1 && !apb_irq)
        report("apb_irq low with DONE and IRQ_ENABLE");
    end
  end

  // with ready_first the setup phase waits for the first cycle in which apb_pready is high
  task automatic apb_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slave_error, input logic ready_first = 1'b0);
    int waited;
    @(negedge apb_pclk);
    for (int k = 0; k < 8 && ready_first && !apb_pready; k++)
      @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_strobe);
      if (apb_pready)
        break;
      waited++;
      if (waited > 8)
        stop_now($sformatf("APB access to %02x never completed", address));
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  function automatic logic [31:0] field_mask(logic [7:0] address);
    logic [7:0] a;
    a = address & 8'hFC;
    if (a == CTRL)
      return 32'h100;
    if (a == ROUND || a == RADIUS)
      return 32'h7;
    if (a == 8'h10)
      return 32'hF;
    if (a == 8'h14)
      return 32'hF0F;
    if (a >= 8'h20 && a <= 8'h2C)
      return 32'h3FFF;
    if (a >= 8'h40 && a <= 8'h6C)
      return 32'h3FF;
    if (a >= 8'h80 && a <= 8'h94)
      return 32'hFFFF;
    return 32'h0;
  endfunction

  function automatic void note_write(logic [7:0] address, logic [31:0] data);
    logic [7:0] a;
    a = address & 8'hFC;
    if (a == CTRL) begin
      irq_enable_view = data[8];
      irq_changed();
    end
    if (a == STATUS) begin
      if (data[1] && done_view != 2)
        done_view = 0;
      if (data[2])
        seen_view = 1'b0;
      irq_changed();
    end
    if (field_mask(a) != 0)
      shadow[a >> 2] = data & field_mask(a);
  endfunction

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic expect_error);
    logic [31:0] ignored;
    logic slave_error;
    apb_access(1'b1, address, data, ignored, slave_error);
    if (slave_error !== expect_error)
      report($sformatf("write of %08x to %02x ended with pslverr %0b, expected %0b", data, address, slave_error, expect_error));
    if (!slave_error)
      note_write(address, data);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data, input logic expect_error,
                               input logic ready_first = 1'b0);
    logic slave_error;
    apb_access(1'b0, address, 32'h0, data, slave_error, ready_first);
    if (slave_error !== expect_error)
      report($sformatf("read of %02x ended with pslverr %0b, expected %0b", address, slave_error, expect_error));
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, logic ready_first = 1'b0);
    logic [31:0] value;
    read_register(address, value, 1'b0, ready_first);
    if (value !== expected)
      report($sformatf("register %02x reads %08x, expected %08x", address, value, expected));
  endtask

  // every listed register against what was written, and the read-only ones against the last tile
  task automatic check_registers();
    check_register(CTRL, {23'h0, irq_enable_view, 8'h0});
    for (int a = 8'h08; a <= 8'h94; a += 4)
      if (field_mask(8'(a)) != 0)
        check_register(8'(a), shadow[a >> 2]);
    for (int k = 0; k < 4; k++)
      check_register(COUNT_MATCHED + 8'(4 * k), {16'h0, counts_view[k]});
    check_register(ID, ID_VALUE);
  endtask

  function automatic void apb_reset_began();
    for (int k = 0; k < 64; k++)
      shadow[k] = '0;
    irq_enable_view = 1'b0;
    done_view = 0;
    seen_view = 1'b0;
    error_view = '0;
    for (int k = 0; k < 4; k++)
      counts_view[k] = '0;
    apb_ready_from = 64'h7FFF_FFFF_FFFF_FFFF;
    irq_changed();
  endfunction

  // STATUS with seen 0 or 1, or 2 where either is right
  task automatic check_status(logic busy, int seen);
    logic [31:0] value;
    logic [31:0] expected;
    read_register(STATUS, value, 1'b0);
    if (value[1] && done_view == 2) begin
      done_view = 1;
      irq_changed();
    end
    expected = error_view | {30'h0, done_view == 1, busy};
    expected[2] = seen == 2 ? value[2] : seen[0];
    if (value !== expected)
      report($sformatf("STATUS reads %08x, expected %08x", value, expected));
  endtask

  task automatic check_status_settling(logic busy);
    logic [31:0] value;
    read_register(STATUS, value, 1'b0);
    if (value[0] !== busy || value[1] !== (done_view == 1) || (value & 32'hFFFF_FFF0) !== error_view)
      report($sformatf("STATUS reads %08x just after a reset", value));
  endtask

  task automatic clear_seen();
    logic [31:0] value;
    write_register(STATUS, 32'h4, 1'b0);
    read_register(STATUS, value, 1'b0);
    if (value[2])
      report("CORE_RESET_SEEN stays set after W1C");
  endtask

  // resets

  task automatic core_reset_began();
    load_window = 1'b0;
    drain_window = 1'b0;
    seen_view = 1'b1;
  endtask

  task automatic pulse_core_reset(real length);
    away_from_edges();
    rst_core_n = 1'b0;
    core_reset_began();
    #(length);
    away_from_edges();
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length);
    away_from_edges();
    apb_presetn = 1'b0;
    apb_reset_began();
    #(length);
    away_from_edges();
    apb_presetn = 1'b1;
    apb_ready_from = apb_cycle + 4;
  endtask

  // both resets: the APB one asserted skew ns after the core one and released release_skew ns after it,
  // overlapping for at least length
  task automatic pulse_both_resets(real length, real skew, real release_skew = 0.0);
    real core_on;
    real apb_on;
    real core_off;
    real apb_off;
    core_on = skew < 0.0 ? -skew : 0.0;
    apb_on = skew < 0.0 ? 0.0 : skew;
    core_off = (core_on > apb_on ? core_on : apb_on) + length + (release_skew < 0.0 ? -release_skew : 0.0);
    apb_off = core_off + release_skew;
    away_from_edges();
    fork
      begin
        #(core_on);
        rst_core_n = 1'b0;
        core_reset_began();
        #(core_off - core_on);
        rst_core_n = 1'b1;
      end
      begin
        #(apb_on);
        apb_presetn = 1'b0;
        apb_reset_began();
        #(apb_off - apb_on);
        apb_presetn = 1'b1;
        apb_ready_from = apb_cycle + 4;
      end
    join
  endtask

  task automatic power_up();
    #(20.0);
    checks_on = 1'b1;
    apb_reset_began();
    #(80.0);
    rst_core_n = 1'b1;
    #(63.7);
    apb_presetn = 1'b1;
    apb_ready_from = apb_cycle + 4;
    check_register(ID, ID_VALUE, 1'b1);
    check_status(1'b0, 0);
  endtask

  // case files and settings

  task automatic read_case(string name);
    logic [63:0] word;
    int channel;
    int value;
    int argument;
    case_name = name;
    for (int k = 0; k < 4096; k++)
      config_words[k] = '0;
    for (int k = 0; k < 8192; k++)
      spot_words[k] = END_WORD;
    $readmemh({"tests/cases/", name, "_config.hex"}, config_words);
    $readmemh({"tests/cases/", name, "_spots.hex"}, spot_words);
    tile_round = 0;
    tile_irq = 1'b0;
    pixel_wait = 32;
    write_count = 0;
    background = 0;
    junk_outside = 1'b0;
    load_gap_chance = 0;
    load_tlast_beat = -1;
    load_junk_count = 0;
    drain_ready_chance = 256;
    for (int c = 0; c < 4; c++) begin
      start_delay[c] = 0;
      pause_count[c] = 0;
      gap_chance[c] = 0;
      beats_before[c] = 0;
      beats_after[c] = 0;
      extra_tuser[c] = -1;
      tlast_set[c] = -1;
      tlast_clear[c] = -1;
      noise_seed[c] = 0;
      noise_mask[c] = 0;
    end
    for (int k = 0; k < 4096; k++) begin
      word = config_words[k];
      if (word[63:56] == 8'h00)
        break;
      channel = int'(word[49:48]);
      argument = int'(word[47:32]);
      value = int'(word[31:0]);
      case (word[63:56])
        8'h01: begin
          write_address[write_count] = word[39:32];
          write_data[write_count] = word[31:0];
          write_count++;
        end
        8'h02: begin
          tile_round = value;
          tile_irq = word[32];
        end
        8'h03: pixel_wait = value;
        8'h04: background = value;
        8'h10: start_delay[channel] = value;
        8'h11: begin
          noise_seed[channel] = word[31:0];
          noise_mask[channel] = 32'(argument);
        end
        8'h12: begin
          gap_chance[channel] = argument;
          gap_state[channel] = word[31:0] | 32'h1;
        end
        8'h13: begin
          pause_beat[channel][pause_count[channel]] = value;
          pause_length[channel][pause_count[channel]] = argument;
          pause_count[channel]++;
        end
        8'h14: beats_before[channel] = value;
        8'h15: extra_tuser[channel] = value;
        8'h16: tlast_set[channel] = value;
        8'h17: tlast_clear[channel] = value;
        8'h18: beats_after[channel] = value;
        8'h20: begin
          load_gap_chance = argument;
          load_gap_state = word[31:0] | 32'h1;
        end
        8'h21: load_tlast_beat = value;
        8'h22: load_junk_count = value;
        8'h23: begin
          drain_ready_chance = argument;
          drain_ready_state = word[31:0] | 32'h1;
        end
        8'h24: junk_outside = 1'b1;
        default: report($sformatf("unknown operation %016x in %s", word, name));
      endcase
    end
    if (tile_round != 0)
      $readmemh({"tests/cases/", name, "_load.hex"}, load_words);
    build_overlay();
  endtask

  task automatic read_expected(string name);
    for (int k = 0; k < 32768; k++)
      choice_words[k] = END_WORD;
    $readmemh({"tests/cases/", name, "_table.hex"}, expected_words);
    $readmemh({"tests/cases/", name, "_status.hex"}, status_words);
    $readmemh({"tests/cases/", name, "_choices.hex"}, choice_words);
  endtask

  task automatic configure_case();
    for (int k = 0; k < write_count; k++)
      write_register(write_address[k], write_data[k], 1'b0);
  endtask

  // START with the case's IRQ_ENABLE; returns whether it was taken
  task automatic write_start(output logic taken);
    logic [31:0] ignored;
    logic slave_error;
    apb_access(1'b1, CTRL, {23'h0, tile_irq, 7'h0, 1'b1}, ignored, slave_error);
    taken = !slave_error;
    if (taken) begin
      note_write(CTRL, {23'h0, tile_irq, 8'h0});
      load_window = tile_round != 0;
    end
  endtask

  task automatic start_case();
    logic taken;
    write_start(taken);
    if (!taken)
      report($sformatf("START of %s ended with pslverr", case_name));
  endtask

  // waits on clk_core, with a limit

  task automatic wait_load(int target, int limit);
    for (int k = 0; k < limit && load_sent < target; k++)
      @(negedge clk_core);
    if (load_sent < target)
      stop_now($sformatf("%s: %0d of %0d load beats taken", case_name, load_sent, target));
  endtask

  task automatic run_load();
    load_sent = 0;
    first_load_cycle = -1;
    load_active = 1'b1;
    wait_load(WORDS, 40 * WORDS);
    load_active = 1'b0;
  endtask

  task automatic wait_ready_rise(int limit, output logic rose);
    rose = 1'b0;
    for (int k = 0; k < limit && !rose; k++) begin
      @(negedge clk_core);
      rose = dma_load_tready;
    end
  endtask

  // table and counts against the model, taking each order-dependent group as one of its outcomes

  task automatic compare_table(output int delta [4], output int groups, output int others);
    logic covered [0:WORDS-1];
    int pointer;
    int cells;
    int outcomes;
    int chosen;
    int start;
    int cell_index [0:63];
    logic matching;
    int shown;
    for (int k = 0; k < 4; k++)
      delta[k] = 0;
    for (int k = 0; k < WORDS; k++)
      covered[k] = 1'b0;
    groups = int'(choice_words[0]);
    others = 0;
    pointer = 1;
    for (int g = 0; g < groups; g++) begin
      cells = int'(choice_words[pointer][63:32]);
      outcomes = int'(choice_words[pointer][31:0]);
      pointer++;
      for (int k = 0; k < cells; k++)
        cell_index[k] = int'(choice_words[pointer + k]);
      pointer += cells;
      chosen = -1;
      for (int a = 0; a < outcomes; a++) begin
        start = pointer + 1;
        matching = 1'b1;
        for (int k = 0; k < 2 * cells; k++)
          if (drained_words[2 * cell_index[k / 2] + k % 2] !== choice_words[start + k])
            matching = 1'b0;
        if (matching && chosen < 0) begin
          chosen = a;
          delta[0] += int'($signed(choice_words[pointer][47:32]));
          delta[1] += int'($signed(choice_words[pointer][31:16]));
          delta[3] += int'($signed(choice_words[pointer][15:0]));
        end
        pointer = start + 2 * cells;
      end
      if (chosen < 0) begin
        report($sformatf("%s: cells from (%0d, %0d) match none of their %0d outcomes", case_name,
                         cell_index[0] % 32, cell_index[0] / 32, outcomes));
      end else begin
        if (chosen > 0)
          others++;
        for (int k = 0; k < cells; k++) begin
          covered[2 * cell_index[k]] = 1'b1;
          covered[2 * cell_index[k] + 1] = 1'b1;
        end
      end
    end
    shown = 0;
    for (int k = 0; k < WORDS; k++)
      if (!covered[k] && drained_words[k] !== expected_words[k]) begin
        shown++;
        if (shown <= 8)
          report($sformatf("%s: cell (%0d, %0d) slot %0d drained %016x, expected %016x", case_name,
                           (k / 2) % 32, k / 64, k % 2, drained_words[k], expected_words[k]));
      end
    if (shown > 0)
      report($sformatf("%s: %0d table words differ", case_name, shown));
  endtask

  task automatic wait_done();
    logic [31:0] value;
    for (int k = 0; k < 40; k++) begin
      read_register(STATUS, value, 1'b0);
      if (value[1])
        break;
    end
    if (!value[1])
      report($sformatf("%s: DONE not set after the drain", case_name));
    done_view = 1;
    irq_changed();
  endtask

  // without_done: the tile ended in an APB reset, so its counts and errors are not taken over
  task automatic finish_case(logic without_done = 1'b0);
    int delta [4];
    int groups;
    int others;
    logic [31:0] expected;
    if (without_done)
      apb_cycles(10);
    else
      wait_done();
    compare_table(delta, groups, others);
    if (!without_done) begin
      for (int k = 0; k < 4; k++) begin
        expected = 32'(int'(status_words[k]) + delta[k]);
        counts_view[k] = expected[15:0];
      end
      error_view = {12'h0, status_words[5][11:0], 3'h0, status_words[4][0], 4'h0};
    end
    check_status(1'b0, seen_view ? 1 : 0);
    for (int k = 0; k < 4; k++)
      check_register(COUNT_MATCHED + 8'(4 * k), {16'h0, counts_view[k]});
    $display("%s: %0d candidates, %0d order-dependent groups, %0d in an order other than the reference", case_name,
             status_words[6], groups, others);
    write_register(STATUS, 32'h2, 1'b0);
  endtask

  // one whole tile. apb_reset_beat puts an APB reset in the pixel phase. end_reset holds the last drain beat
  // and lets it go inside an APB reset (1), so that no DONE follows, or after one (2)
  task automatic run_case(string name, int apb_reset_beat = -1, int end_reset = 0);
    logic [31:0] value;
    logic slave_error;
    read_case(name);
    read_expected(name);
    configure_case();
    drained = 0;
    first_drain_cycle = -1;
    last_drain_cycle = -1;
    last_pixel_cycle = -1;
    start_case();
    junk_pixels = junk_outside;
    if (tile_round != 0) begin
      run_load();
      junk_pixels = 1'b0;
      core_cycles(pixel_wait);
    end else begin
      core_cycles(300);
      junk_pixels = 1'b0;
      core_cycles(pixel_wait - 300);
    end
    start_sources();
    for (int k = 0; k < 2 * BEATS && !sources_done(); k++) begin
      @(negedge clk_core);
      if (apb_reset_beat >= 0 && source_beat[0] >= apb_reset_beat) begin
        apb_reset_beat = -1;
        pulse_apb_reset(RESET_NS);
        check_register(ID, ID_VALUE, 1'b1);
        check_status(1'b1, 0);
        check_registers();
        write_register(ROUND, 32'h1, 1'b1);
        write_register(8'h84, 32'h0101, 1'b1);
        apb_access(1'b1, CTRL, 32'h101, value, slave_error);
        if (!slave_error)
          report("START taken while BUSY");
        write_register(CTRL, {23'h0, tile_irq, 8'h0}, 1'b0);
        check_register(CTRL, {23'h0, tile_irq, 8'h0});
      end
    end
    if (!sources_done())
      stop_now($sformatf("%s: pixel streams did not finish", case_name));
    drain_hold_last = end_reset != 0;
    for (int k = 0; k < 60000 && drained < WORDS; k++) begin
      @(negedge clk_core);
      if (junk_outside)
        junk_pixels = first_drain_cycle >= 0 && drained < WORDS;
      if (drain_hold_last && drained == WORDS - 1 && dma_drain_tvalid) begin
        core_cycles(20);
        if (end_reset == 1) begin
          away_from_edges();
          apb_presetn = 1'b0;
          apb_reset_began();
          #(20.0);
          drain_hold_last = 1'b0;
          #(RESET_NS - 20.0);
          away_from_edges();
          apb_presetn = 1'b1;
          apb_ready_from = apb_cycle + 4;
        end else begin
          pulse_apb_reset(RESET_NS);
          check_register(ID, ID_VALUE, 1'b1);
          check_status(1'b1, 0);
          drain_hold_last = 1'b0;
        end
      end
    end
    drain_hold_last = 1'b0;
    junk_pixels = 1'b0;
    stop_sources();
    if (drained < WORDS)
      stop_now($sformatf("%s: %0d of %0d drain beats after the pixels", case_name, drained, WORDS));
    if (end_reset != 1)
      done_view = 2;
    irq_changed();
    core_cycles(8);
    finish_case(end_reset == 1);
  endtask

  // tests

  task automatic test_workload();
    power_up();
    read_case("workload");
    read_expected("workload");
    configure_case();
    core_cycles(200);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    core_cycles(3000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    drained = 0;
    first_drain_cycle = -1;
    start_case();
    pixels_at_load_end = 1'b1;
    run_load();
    for (int k = 0; k < 2 * BEATS && !sources_done(); k++)
      @(negedge clk_core);
    for (int k = 0; k < 60000 && drained < WORDS; k++)
      @(negedge clk_core);
    if (drained < WORDS)
      stop_now($sformatf("workload: %0d of %0d drain beats", drained, WORDS));
    done_view = 2;
    irq_changed();
    $display("FIGURE busy_start_ns %0.1f", $realtime - real'(core_cycle - first_load_cycle) * 2.0 * core_half);
    $display("FIGURE busy_end_ns %0.1f", $realtime - real'(core_cycle - last_drain_cycle) * 2.0 * core_half);
    $display("FIGURE tile_cycles %0d", last_drain_cycle - first_load_cycle + 1);
    // offered at one beat a cycle, load and drain take one cycle a beat, as the tile budget assumes
    if (last_load_cycle - first_load_cycle + 1 > WORDS + 4)
      report($sformatf("load of %0d beats at full rate took %0d cycles", WORDS, last_load_cycle - first_load_cycle + 1));
    if (last_drain_cycle - first_drain_cycle + 1 > WORDS + 4)
      report($sformatf("drain of %0d beats at full rate took %0d cycles", WORDS, last_drain_cycle - first_drain_cycle + 1));
    if (last_drain_cycle - first_load_cycle + 1 > TILE_BUDGET)
      report($sformatf("workload tile took %0d cycles", last_drain_cycle - first_load_cycle + 1));
    core_cycles(8);
    finish_case();
    $display("FIGURE after_start_ns %0.1f", $realtime);
    core_cycles(3000);
    $display("FIGURE after_end_ns %0.1f", $realtime);
  endtask

  task automatic test_rate();
    longint delay [2];
    real interval;
    power_up();
    run_case("rate_40", -1, 1);
    delay[0] = first_drain_cycle - last_pixel_cycle;
    run_case("rate_48");
    delay[1] = first_drain_cycle - last_pixel_cycle;
    // the burst arrives four candidates every six cycles and ends at the same place in both tiles
    interval = (real'(delay[1] - delay[0]) / 8.0 + 6.0) / 4.0;
    $display("rate: drain starts %0d and %0d cycles after the last pixel beat", delay[0], delay[1]);
    $display("FIGURE candidate_interval %0.3f", interval);
    if (interval > 3.125 || interval < 2.875)
      report($sformatf("linker takes %0.3f cycles a candidate in a burst without shared cells", interval));
  endtask

  task automatic test_clustered();
    longint cycles;
    power_up();
    run_case("clustered");
    cycles = last_drain_cycle - first_load_cycle + 1;
    $display("FIGURE clustered_tile_cycles %0d", cycles);
    if (cycles - start_delay[3] > TILE_BUDGET)
      report($sformatf("clustered tile took %0d cycles with %0d of skew", cycles, start_delay[3]));
  endtask

  task automatic test_streams();
    power_up();
    run_case("streams");
  endtask

  task automatic test_detail();
    power_up();
    run_case("detail");
    run_case("saturation");
  endtask

  // resets

  task automatic idle_core_reset();
    load_junk = 1'b1;
    junk_pixels = 1'b1;
    pulse_core_reset(RESET_NS);
    check_status_settling(1'b0);
    core_cycles(40);
    load_junk = 1'b0;
    junk_pixels = 1'b0;
    check_status(1'b0, 1);
    check_registers();
    clear_seen();
  endtask

  // a transfer whose setup phase falls in the reset may end either way, but reads 0
  task automatic idle_apb_reset();
    logic [31:0] value;
    logic slave_error;
    pulse_apb_reset(RESET_NS);
    apb_access(1'b0, ROUND, 32'h0, value, slave_error);
    if (value !== 32'h0)
      report($sformatf("ROUND reads %08x across the end of the APB reset", value));
    check_register(ROUND, 32'h0);
    check_status(1'b0, 0);
    check_registers();
    core_cycles(60);
    check_status(1'b0, 0);
  endtask

  task automatic start_in_core_reset();
    logic [31:0] value;
    logic slave_error;
    away_from_edges();
    rst_core_n = 1'b0;
    core_reset_began();
    apb_cycles(3);
    read_register(STATUS, value, 1'b0);
    if (!value[3] || !value[2] || value[0])
      report($sformatf("STATUS reads %08x in core reset", value));
    apb_access(1'b1, CTRL, {23'h0, !irq_enable_view, 8'h1}, value, slave_error);
    if (!slave_error)
      report("START taken in core reset");
    check_register(CTRL, {23'h0, irq_enable_view, 8'h0});
    #(RESET_NS);
    away_from_edges();
    rst_core_n = 1'b1;
    apb_cycles(4);
    check_status(1'b0, 1);
    core_cycles(60);
    clear_seen();
  endtask

  // a START right after the core reset ends is either refused or starts a tile
  task automatic start_after_core_reset();
    logic taken;
    logic rose;
    pulse_core_reset(RESET_NS);
    write_start(taken);
    $display("START right after a core reset: %s", taken ? "taken" : "refused");
    wait_ready_rise(200, rose);
    if (taken && !rose)
      report("START taken after the core reset, but no load phase");
    if (!taken && rose)
      report("load phase without a START");
    if (taken)
      pulse_core_reset(RESET_NS);
    apb_cycles(4);
    check_status(1'b0, 1);
    clear_seen();
  endtask

  task automatic load_abort();
    start_case();
    load_sent = 0;
    load_active = 1'b1;
    wait_load(1000, 20000);
    pulse_core_reset(RESET_NS);
    core_cycles(40);
    load_active = 1'b0;
    check_status(1'b0, 1);
    check_registers();
    clear_seen();
  endtask

  task automatic pixel_abort();
    start_case();
    run_load();
    core_cycles(pixel_wait);
    start_sources();
    for (int k = 0; k < 40000 && source_beat[0] < 11 * LINE_BEATS + 384; k++)
      @(negedge clk_core);
    pulse_core_reset(RESET_NS);
    core_cycles(30);
    stop_sources();
    check_status(1'b0, 1);
    check_registers();
    clear_seen();
  endtask

  // START, core reset k cycles later, then a START as soon as CORE_IN_RESET reads 0 runs exactly one tile
  task automatic sweep_core_reset();
    logic taken;
    logic rose;
    logic [31:0] value;
    for (int k = 0; k <= 16; k++) begin
      write_start(taken);
      if (!taken)
        report("START refused in the core reset sweep");
      core_cycles(k);
      load_junk = 1'b1;
      pulse_core_reset(RESET_NS);
      core_cycles(30);
      load_junk = 1'b0;
      value = 32'h8;
      for (int tries = 0; tries < 10 && value[3]; tries++)
        read_register(STATUS, value, 1'b0);
      if (value[1:0] !== 2'b00 || !value[2] || value[3])
        report($sformatf("STATUS reads %08x after a core reset %0d cycles into the start", value, k));
      write_start(taken);
      wait_ready_rise(300, rose);
      if (!taken || !rose)
        report($sformatf("no tile from the START after a core reset %0d cycles into the start", k));
      pulse_core_reset(RESET_NS);
      apb_cycles(4);
      check_status(1'b0, 1);
      clear_seen();
    end
  endtask

  // START, APB reset k cycles later, then a START in the first cycle out of APB reset: exactly one tile runs
  task automatic sweep_apb_reset();
    logic taken;
    logic second;
    logic rose;
    logic [31:0] value;
    logic slave_error;
    string outcomes;
    outcomes = "";
    for (int k = 0; k <= 16; k++) begin
      configure_case();
      write_start(taken);
      if (!taken)
        report("START refused in the APB reset sweep");
      core_cycles(k);
      pulse_apb_reset(RESET_NS);
      apb_access(1'b1, CTRL, 32'h1, value, slave_error, 1'b1);
      second = !slave_error;
      if (second)
        load_window = 1'b0;
      apb_cycles(4);
      read_register(STATUS, value, 1'b0);
      if (!value[0] || value[1] || value[2])
        report($sformatf("STATUS reads %08x after an APB reset %0d cycles into the start", value, k));
      outcomes = {outcomes, second ? "d" : "r"};
      if (second) begin
        core_cycles(300);
      end else begin
        wait_ready_rise(300, rose);
        if (!rose)
          report($sformatf("second START refused after an APB reset %0d cycles into the start, but no load phase", k));
      end
      pulse_core_reset(RESET_NS);
      apb_cycles(4);
      clear_seen();
      check_status(1'b0, 0);
    end
    $display("APB reset 0 to 16 cycles after START: %s (r: the tile ran, d: discarded)", outcomes);
  endtask

  // both resets across the start, asserted and released in either order
  task automatic sweep_both_resets();
    logic taken;
    for (int k = 0; k <= 16; k++) begin
      configure_case();
      write_start(taken);
      if (!taken)
        report("START refused in the joint reset sweep");
      core_cycles(k);
      pulse_both_resets(RESET_NS, real'(k % 5 - 2) * 7.3, real'(k % 9 - 4) * 20.0);
      load_junk = 1'b1;
      core_cycles(100);
      load_junk = 1'b0;
      check_status(1'b0, 2);
      clear_seen();
      check_registers();
    end
  endtask

  // BUSY holds and START is refused in every cycle after a START, read and written back to back
  task automatic busy_after_start(int offset);
    logic taken;
    write_start(taken);
    if (!taken)
      report("START refused before the back-to-back accesses");
    repeat (offset)
      @(negedge apb_pclk);
    for (int k = 0; k < 24; k++) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = k % 2 == 0;
      apb_paddr = k % 2 == 0 ? CTRL : STATUS;
      apb_pwdata = {23'h0, irq_enable_view, 8'h1};
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      @(posedge apb_strobe);
      if (!apb_pready)
        report("apb_pready low in a back-to-back access");
      else if (k % 2 == 0 && !apb_pslverr)
        report($sformatf("START taken %0d cycles after a START", 2 * k + offset));
      else if (k % 2 == 1 && (apb_pslverr || apb_prdata[1:0] !== 2'b01))
        report($sformatf("STATUS reads %08x %0d cycles after a START", apb_prdata, 2 * k + offset));
      @(negedge apb_pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    pulse_core_reset(RESET_NS);
    apb_cycles(4);
    clear_seen();
  endtask

  // APB reset 0 to 3 cycles after the core reset ends, at both toggle parities
  task automatic reset_handover();
    logic taken;
    logic rose;
    for (int parity = 0; parity < 2; parity++) begin
      for (int j = 0; j < 4; j++) begin
        pulse_core_reset(RESET_NS);
        apb_cycles(j);
        pulse_apb_reset(RESET_NS);
        core_cycles(200);
        check_status(1'b0, 0);
        configure_case();
      end
      write_start(taken);
      wait_ready_rise(300, rose);
      if (!taken || !rose)
        report("no tile after the reset handover");
      pulse_core_reset(RESET_NS);
      apb_cycles(4);
      clear_seen();
    end
  endtask

  // the read whose setup phase ends at the first apb_pclk edge after rst_core_n rises sees CORE_IN_RESET
  // until the synchronizer has passed the release, and apb_pready stays low for two edges after apb_presetn
  // rises. scan_mode bypasses both synchronizers.
  task automatic reset_release(logic bypass);
    logic [31:0] value;
    away_from_edges();
    rst_core_n = 1'b0;
    core_reset_began();
    #(RESET_NS);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = STATUS;
    #(2.0);
    away_from_edges();
    rst_core_n = 1'b1;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(posedge apb_strobe);
    value = apb_prdata;
    if (!apb_pready || apb_pslverr)
      report("STATUS read across the end of the core reset did not complete");
    else if (value[3] !== !bypass)
      report($sformatf("CORE_IN_RESET reads %0b at the first apb_pclk edge after the core reset, scan_mode %0b",
                       value[3], bypass));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_cycles(4);
    check_status(1'b0, 1);
    clear_seen();

    away_from_edges();
    apb_presetn = 1'b0;
    apb_reset_began();
    #(RESET_NS);
    away_from_edges();
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    @(posedge apb_strobe);
    if (apb_pready !== bypass)
      report($sformatf("apb_pready is %0b at the second apb_pclk edge after the APB reset, scan_mode %0b", apb_pready, bypass));
    apb_ready_from = apb_cycle + 4;
    apb_cycles(4);
    check_register(ID, ID_VALUE);
    check_status(1'b0, 0);
  endtask

  // scan_mode blocks SRAM writes, so a tile in scan mode drains the table of the tile before whatever it loads
  task automatic scan_mode_tile();
    logic [63:0] previous_table [0:WORDS-1];
    int differ;
    for (int k = 0; k < WORDS; k++)
      previous_table[k] = drained_words[k];
    @(negedge clk_core);
    scan_mode = 1'b1;
    run_case("scan_blocked");
    differ = 0;
    for (int k = 0; k < WORDS; k++)
      if (drained_words[k] !== previous_table[k])
        differ++;
    if (differ > 0)
      report($sformatf("%0d table words changed in a scan mode tile", differ));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    // joint reset of minimum length from the random start state
    #(20.0);
    checks_on = 1'b1;
    apb_reset_began();
    #(RESET_NS - 20.0 + 0.4);
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    apb_ready_from = apb_cycle + 4;
    check_register(ID, ID_VALUE, 1'b1);
    check_status(1'b0, 2);
    clear_seen();
    check_registers();

    read_case("resets_abort");
    configure_case();
    write_register(CTRL, 32'h100, 1'b0);

    // each reset alone while idle, toggles at rest
    idle_apb_reset();
    configure_case();
    write_register(CTRL, 32'h100, 1'b0);
    idle_core_reset();
    start_in_core_reset();

    // the other toggle parity
    load_abort();
    idle_core_reset();
    idle_apb_reset();
    configure_case();
    write_register(CTRL, 32'h100, 1'b0);
    start_after_core_reset();

    // detectors full of candidates when the core reset comes
    pixel_abort();

    for (int k = 0; k < 8; k++) begin
      core_cycles(k / 2);
      busy_after_start(k % 2);
    end
    sweep_core_reset();
    reset_handover();
    sweep_apb_reset();
    sweep_both_resets();

    // joint resets released up to four APB cycles apart, in either order, from both toggle parities
    for (int k = 0; k < 10; k++) begin
      if (k == 5) begin
        configure_case();
        start_case();
      end
      pulse_both_resets(RESET_NS, real'(k % 3 - 1) * 23.1, real'(k % 5 - 2) * 40.0);
      load_junk = 1'b1;
      core_cycles(200);
      load_junk = 1'b0;
      check_status(1'b0, 2);
      clear_seen();
      check_status(1'b0, 0);
    end

    // a real tile, with APB resets in its pixel phase and at its last drain beat
    run_case("resets_final", 150000, 2);
    read_register(STATUS, value, 1'b0);
    if (value[1])
      report("DONE stays set after W1C");

    // scan mode, then the releases again without it
    scan_mode_tile();
    reset_release(1'b1);
    @(negedge clk_core);
    scan_mode = 1'b0;
    reset_release(1'b0);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic slave_error;
    logic taken;
    #(20.0);
    checks_on = 1'b1;
    apb_reset_began();
    #(100.0);
    rst_core_n = 1'b1;
    #(123.7);
    apb_presetn = 1'b1;
    apb_ready_from = apb_cycle + 4;

    // reset values, the first access right after the reset
    check_register(ID, ID_VALUE, 1'b1);
    check_status(1'b0, 0);
    check_registers();

    // unlisted addresses
    for (int k = 0; k < 11; k++) begin
      apb_access(1'b0, UNLISTED[k], 32'h0, value, slave_error);
      if (!slave_error || value !== 32'h0)
        report($sformatf("read of unlisted %02x gave %08x, pslverr %0b", UNLISTED[k], value, slave_error));
      write_register(UNLISTED[k], 32'hFFFF_FFFF, 1'b1);
    end
    check_registers();

    // read and write, unused bits, address bits 1:0 ignored
    for (int a = 8'h08; a <= 8'h94; a += 4)
      if (field_mask(8'(a)) != 0) begin
        if (a == ROUND)
          write_register(8'(a) | 8'h3, 32'hFFFF_FFF5, 1'b0);
        else if (a == RADIUS)
          write_register(8'(a) | 8'h2, 32'hFFFF_FFFC, 1'b0);
        else
          write_register(8'(a) | 8'h1, 32'hFFFF_FFFF, 1'b0);
      end
    check_registers();
    for (int a = 8'h08; a <= 8'h94; a += 4)
      if (field_mask(8'(a)) != 0)
        write_register(8'(a), (a == ROUND || a == RADIUS) ? 32'h2 : 32'h5A5A_A5A5 ^ a, 1'b0);
    check_registers();
    for (int a = 8'h08; a <= 8'h94; a += 4)
      if (field_mask(8'(a)) != 0)
        write_register(8'(a), (a == ROUND || a == RADIUS) ? 32'hFFFF_FFF1 : 32'hA5A5_5A5A ^ (a << 3), 1'b0);
    check_registers();

    // values out of range
    for (int v = 6; v <= 7; v++)
      write_register(ROUND, 32'(v), 1'b1);
    for (int v = 5; v <= 7; v++)
      write_register(RADIUS, 32'(v), 1'b1);
    check_registers();

    // CTRL: START reads 0, IRQ_ENABLE
    write_register(CTRL, 32'hFFFF_FFFE, 1'b0);
    check_registers();
    write_register(CTRL, 32'h0, 1'b0);
    check_registers();

    // read-only registers ignore writes without an error
    write_register(STATUS, 32'hFFFF_FFFF, 1'b0);
    for (int k = 0; k < 4; k++)
      write_register(COUNT_MATCHED + 8'(4 * k), 32'hFFFF_FFFF, 1'b0);
    write_register(ID, 32'h0, 1'b0);
    check_status(1'b0, 0);
    check_registers();

    // START in core reset
    start_in_core_reset();

    // configuration refused while BUSY, IRQ_ENABLE taken, a second START refused
    read_case("resets_abort");
    configure_case();
    start_case();
    check_status(1'b1, 0);
    for (int a = 8'h08; a <= 8'h94; a += 4)
      if (field_mask(8'(a)) != 0)
        write_register(8'(a), shadow[a >> 2] ^ 32'h1, 1'b1);
    apb_access(1'b1, CTRL, {23'h0, !irq_enable_view, 8'h1}, value, slave_error);
    if (!slave_error)
      report("START taken while BUSY");
    check_registers();
    write_register(CTRL, {23'h0, !irq_enable_view, 8'h0}, 1'b0);
    check_registers();
    write_register(CTRL, 32'h100, 1'b0);
    wait_ready_rise(300, taken);
    if (!taken)
      report("no load phase after START");
    check_status(1'b1, 0);

    // the core reset ends the tile and keeps the registers
    pulse_core_reset(RESET_NS);
    apb_cycles(4);
    check_status(1'b0, 1);
    check_registers();
    write_register(STATUS, 32'hFFFF_FFF9, 1'b0);
    check_status(1'b0, 1);
    clear_seen();

    // a new tile is accepted once idle
    start_case();
    check_status(1'b1, 0);
    wait_ready_rise(300, taken);
    if (!taken)
      report("no load phase after the second START");
    pulse_core_reset(RESET_NS);
    apb_cycles(4);
    clear_seen();

    // APB reset while idle
    idle_apb_reset();
    write_register(CTRL, 32'h100, 1'b0);
    core_cycles(500);
    check_status(1'b0, 0);
  endtask

  // watchdog

  initial begin
    longint limit;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload", "clustered", "streams": limit = 320000;
      "rate", "detail": limit = 600000;
      "resets": limit = 640000;
      default: limit = 60000;
    endcase
    #(real'(limit) * 8.7);
    stop_now($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
  end

  initial begin
    for (int k = 0; k < 4; k++) begin
      source_state[k] = SOURCE_IDLE;
      pix_data[k] = '0;
      counts_view[k] = '0;
    end
    for (int k = 0; k < 64; k++)
      shadow[k] = '0;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "clustered": test_clustered();
      "streams": test_streams();
      "detail": test_detail();
      "resets": test_resets();
      "apb": test_apb();
      default: stop_now($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
