module sdl_detector_tb;

  localparam int BEATS = 196608;
  localparam int LINE_BEATS = 768;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE = 12;
  localparam int FLUSH = 60;
  localparam int MOST_EXPECTED = 8192;
  localparam int QUEUE = 32;
  localparam logic [63:0] END_WORD = '1;
  localparam logic [2:0] LAST = 3'b001;
  localparam logic [2:0] FRAME = 3'b010;
  localparam logic [2:0] OVERFLOW = 3'b100;

  // ports
  logic        clk_core = 1'b0;
  logic        det_rst_n = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic [15:0] pix_tdata = '0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        cand_valid;
  logic        cand_ready = 1'b0;
  logic [31:0] cand_data;
  logic        cfg_we = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        det_busy;
  logic [2:0]  det_error;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  sdl_detector dut (.*);

  // verdict

  int errors = 0;
  string test_name = "texture";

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

  // clock

  real core_period = 8.695;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // case files

  logic [63:0] config_words [0:1023];
  logic [63:0] spot_words [0:4095];
  logic [31:0] expected_words [0:MOST_EXPECTED+1];
  string case_name;

  int write_count;
  logic [3:0] write_address [0:31];
  logic [15:0] write_data [0:31];
  int background;
  int unsigned noise_seed;
  int unsigned noise_mask;
  int stop_beat;
  int gap_chance;
  int unsigned gap_state;
  int pause_count;
  int pause_beat [0:511];
  int pause_length [0:511];
  int beats_before;
  int extra_tuser;
  int tlast_set;
  int tlast_clear;
  int beats_after;
  int ready_chance;
  int unsigned ready_state;
  int stall_count;
  int stall_beat [0:63];
  int stall_length [0:63];
  int hold_beat;
  int hold_lines;
  int junk_write_chance;
  int unsigned junk_write_state;
  int overlay [0:BEATS-1];

  int expected_count;
  logic [2:0] expected_final;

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
    int x, y, plane, shape, plane_shape, amplitude;
    for (int beat = 0; beat < BEATS; beat++)
      overlay[beat] = 0;
    for (int k = 0; k < 4096; k++) begin
      word = spot_words[k];
      if (word === END_WORD)
        break;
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
              overlay[(y + dy) * LINE_BEATS + (x + dx) * 3 + plane + dp] +=
                (amplitude * shape_weight(shape, dy, dx) * plane_weight(plane_shape, dp)) >>> 6;
    end
  endtask

  function automatic logic [15:0] sample(int unsigned beat);
    int unsigned noise;
    longint value;
    noise = noise_seed ^ (beat * 32'h9E3779B1);
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    value = longint'(background) + longint'(noise & noise_mask) + longint'(overlay[beat]);
    if (value > 65535)
      value = 65535;
    return value[15:0];
  endfunction

  task automatic read_case(string name);
    logic [63:0] word;
    int value;
    int argument;
    case_name = name;
    for (int k = 0; k < 1024; k++)
      config_words[k] = '0;
    for (int k = 0; k < 4096; k++)
      spot_words[k] = END_WORD;
    $readmemh({"tests/cases/", name, "_config.hex"}, config_words);
    $readmemh({"tests/cases/", name, "_spots.hex"}, spot_words);
    $readmemh({"tests/cases/", name, "_expected.hex"}, expected_words);
    expected_count = int'(expected_words[0]);
    expected_final = expected_words[1][2:0];
    if (expected_count > MOST_EXPECTED)
      stop_now($sformatf("%s: %0d candidates, more than the bench holds", name, expected_count));
    write_count = 0;
    background = 0;
    noise_seed = 0;
    noise_mask = 0;
    stop_beat = BEATS;
    gap_chance = 0;
    pause_count = 0;
    beats_before = 0;
    extra_tuser = -1;
    tlast_set = -1;
    tlast_clear = -1;
    beats_after = 0;
    ready_chance = 256;
    ready_state = 1;
    stall_count = 0;
    hold_beat = -1;
    hold_lines = 0;
    junk_write_chance = 0;
    for (int k = 0; k < 1024; k++) begin
      word = config_words[k];
      if (word[63:56] == 8'h00)
        break;
      argument = int'(word[47:32]);
      value = int'(word[31:0]);
      case (word[63:56])
        8'h01: begin
          write_address[write_count] = word[35:32];
          write_data[write_count] = word[15:0];
          write_count++;
        end
        8'h04: background = value;
        8'h11: begin
          noise_seed = word[31:0];
          noise_mask = 32'(argument);
        end
        8'h12: begin
          gap_chance = argument;
          gap_state = word[31:0] | 32'h1;
        end
        8'h13: begin
          pause_beat[pause_count] = value;
          pause_length[pause_count] = argument;
          pause_count++;
        end
        8'h14: beats_before = value;
        8'h15: extra_tuser = value;
        8'h16: tlast_set = value;
        8'h17: tlast_clear = value;
        8'h18: beats_after = value;
        8'h30: stop_beat = value;
        8'h31: begin
          ready_chance = argument;
          ready_state = word[31:0] | 32'h1;
        end
        8'h32: begin
          stall_beat[stall_count] = value;
          stall_length[stall_count] = argument;
          stall_count++;
        end
        8'h33: begin
          hold_beat = value;
          hold_lines = argument;
        end
        8'h34: begin
          junk_write_chance = argument;
          junk_write_state = word[31:0] | 32'h1;
        end
        default: report($sformatf("unknown operation %016x in %s", word, name));
      endcase
    end
    build_overlay();
  endtask

  // a candidate at (x, y) is decided by the beat of column x+3 and line y+3, plane 1 for plane 0 and plane 2 otherwise
  function automatic int deciding_beat(logic [31:0] candidate);
    return (int'(candidate[15:8]) + 3) * LINE_BEATS + (int'(candidate[7:0]) + 3) * 3 + (candidate[17:16] == 2'd0 ? 1 : 2);
  endfunction

  function automatic int candidates_due(int beats_sent);
    int count;
    count = 0;
    while (count < expected_count && deciding_beat(expected_words[2 + count]) < beats_sent)
      count++;
    return count;
  endfunction

  // state seen by the checks

  typedef enum int {BUSY_LOW, BUSY_HIGH, BUSY_ANY} busy_rule_t;

  busy_rule_t busy_rule = BUSY_ANY;
  longint busy_from = 0;
  logic busy_reported = 1'b0;
  logic [2:0] error_expected = '0;
  logic [2:0] error_ignored = '1;
  longint error_since = 0;
  logic error_reported = 1'b0;
  logic frame_carried = 1'b0;
  int received = 0;
  int received_limit = 0;
  logic held = 1'b0;
  logic [31:0] held_data = '0;
  logic previous_valid = 1'b0;
  int stall_left = 0;
  logic hold_active = 1'b1;
  logic resetting = 1'b1;
  int unsigned junk_state = 32'h2545F491;

  // inputs for the next clock edge
  logic next_reset_n = 1'b0;
  logic next_valid = 1'b0;
  logic [15:0] next_data = '0;
  logic next_user = 1'b0;
  logic next_last = 1'b0;
  logic next_we = 1'b0;
  logic [3:0] next_address = '0;
  logic [15:0] next_wdata = '0;

  function automatic void expect_busy(busy_rule_t rule, int settle = SETTLE);
    busy_rule = rule;
    busy_from = core_cycle + settle;
    busy_reported = 1'b0;
  endfunction

  function automatic void expect_error(logic [2:0] value, logic [2:0] ignored);
    error_expected = value;
    error_ignored = ignored;
    error_since = core_cycle;
    error_reported = 1'b0;
  endfunction

  function automatic void check_link();
    logic take;
    if (held && !resetting && (!cand_valid || cand_data !== held_data))
      report($sformatf("%s: cand_ %0b %08x changed from %08x while stalled", case_name, cand_valid, cand_data, held_data));
    if (hold_active) begin
      cand_ready = 1'b0;
    end else if (stall_left > 0) begin
      cand_ready = 1'b0;
      stall_left--;
    end else begin
      ready_state = xorshift(ready_state);
      cand_ready = ready_chance >= 256 || int'(ready_state & 255) < ready_chance;
    end
    take = cand_valid && cand_ready;
    if (take) begin
      if (received >= received_limit)
        report($sformatf("%s: candidate %08x beyond the %0d expected", case_name, cand_data, received_limit));
      else if (cand_data !== expected_words[2 + received])
        report($sformatf("%s: candidate %0d is %08x, expected %08x", case_name, received, cand_data,
                         expected_words[2 + received]));
      received++;
    end
    if (cand_valid && previous_valid && !det_busy && !resetting)
      report($sformatf("%s: det_busy low with a candidate waiting", case_name));
    held = cand_valid && !cand_ready;
    held_data = cand_data;
    previous_valid = cand_valid;
  endfunction

  function automatic void check_status();
    if (core_cycle > busy_from && !busy_reported) begin
      if (busy_rule == BUSY_HIGH && det_busy !== 1'b1)
        report($sformatf("%s: det_busy low in a tile", case_name));
      if (busy_rule == BUSY_LOW && det_busy !== 1'b0)
        report($sformatf("%s: det_busy high outside a tile", case_name));
      busy_reported = busy_rule != BUSY_ANY && det_busy !== (busy_rule == BUSY_HIGH);
    end
    if (core_cycle - error_since > SETTLE && !error_reported && ((det_error ^ error_expected) & ~error_ignored) != 0) begin
      report($sformatf("%s: det_error is %03b, expected %03b", case_name, det_error, error_expected));
      error_reported = 1'b1;
    end
  endfunction

  // one clk_core cycle: outputs checked at the falling edge, inputs for the next rising edge driven
  task automatic cycle();
    @(negedge clk_core);
    core_cycle++;
    check_link();
    check_status();
    junk_state = xorshift(junk_state);
    det_rst_n = next_reset_n;
    pix_tvalid = next_valid;
    pix_tdata = next_valid ? next_data : junk_state[15:0];
    pix_tuser = next_valid ? next_user : junk_state[16];
    pix_tlast = next_valid ? next_last : junk_state[17];
    if (!next_we && junk_write_chance > 0) begin
      junk_write_state = xorshift(junk_write_state);
      if (int'(junk_write_state & 255) < junk_write_chance) begin
        next_we = 1'b1;
        next_address = {3'b111, junk_write_state[8]};
        next_wdata = junk_write_state[31:16];
      end
    end
    cfg_we = next_we;
    cfg_addr = next_we ? next_address : junk_state[21:18];
    cfg_wdata = next_we ? next_wdata : junk_state[31:16];
    next_valid = 1'b0;
    next_we = 1'b0;
  endtask

  task automatic idle(int count);
    repeat (count) cycle();
  endtask

  task automatic write_config(logic [3:0] address, logic [15:0] data);
    next_we = 1'b1;
    next_address = address;
    next_wdata = data;
    cycle();
  endtask

  task automatic configure();
    for (int k = 0; k < write_count; k++)
      write_config(write_address[k], write_data[k]);
  endtask

  task automatic junk_beat(logic user);
    junk_state = xorshift(junk_state);
    next_valid = 1'b1;
    next_data = junk_state[15:0];
    next_user = user;
    next_last = junk_state[19];
    cycle();
  endtask

  // beats of the case from first up to last, with its gaps, pauses, stalls and stream errors
  task automatic send_beats(int first, int last);
    int beat;
    int pause;
    beat = first;
    pause = 0;
    while (pause < pause_count && pause_beat[pause] < first)
      pause++;
    while (beat < last) begin
      if (pause < pause_count && pause_beat[pause] == beat) begin
        idle(pause_length[pause]);
        pause++;
        continue;
      end
      if (gap_chance > 0) begin
        gap_state = xorshift(gap_state);
        if (int'(gap_state & 255) < gap_chance) begin
          cycle();
          continue;
        end
      end
      next_valid = 1'b1;
      next_data = sample(beat);
      next_user = beat == 0 || beat == extra_tuser;
      next_last = beat % LINE_BEATS == LINE_BEATS - 1;
      if (beat == tlast_set)
        next_last = 1'b1;
      if (beat == tlast_clear)
        next_last = 1'b0;
      cycle();
      if (beat == 0) begin
        expect_busy(BUSY_HIGH);
        expect_error(frame_carried ? FRAME : 3'b000, 3'b000);
        frame_carried = 1'b0;
      end
      if (beat == extra_tuser)
        expect_error(error_expected | FRAME, 3'b000);
      if (beat == tlast_set || beat == tlast_clear)
        expect_error(error_expected | LAST, 3'b000);
      for (int k = 0; k < stall_count; k++)
        if (stall_beat[k] == beat)
          stall_left = stall_length[k];
      beat++;
    end
  endtask

  task automatic wait_candidates(int count, int limit);
    for (int k = 0; k < limit && received < count; k++)
      cycle();
    if (received < count)
      stop_now($sformatf("%s: %0d of %0d candidates after %0d cycles", case_name, received, count, limit));
  endtask

  // beats dropped while a tile is not running, before the first tuser or after the tile
  task automatic stray_beats(int count, logic first_user, logic carried);
    if (carried) begin
      frame_carried = 1'b1;
      expect_error(error_expected, error_ignored | FRAME);
    end else begin
      expect_error(error_expected | FRAME, 3'b000);
    end
    for (int k = 0; k < count; k++)
      junk_beat(k == 0 && first_user);
  endtask

  // the reset ends with the next cycle, so that the caller's first input meets its first cycle out of reset
  task automatic reset_detector();
    next_reset_n = 1'b0;
    resetting = 1'b1;
    hold_active = 1'b1;
    received_limit = received;
    expect_busy(BUSY_ANY);
    expect_error('0, '1);
    stall_left = 0;
    frame_carried = 1'b0;
    for (int k = 0; k < RESET_CYCLES; k++) begin
      junk_state = xorshift(junk_state);
      if (junk_state[0])
        junk_beat(junk_state[1]);
      else if (junk_state[2])
        write_config({3'b111, junk_state[3]}, junk_state[31:16]);
      else
        cycle();
    end
    next_reset_n = 1'b1;
    resetting = 1'b0;
    hold_active = 1'b0;
    received = 0;
    received_limit = 0;
    expect_busy(BUSY_LOW);
  endtask

  // a stopped case is left running, for a reset to end
  task automatic run_case(string name);
    int due;
    longint waited;
    read_case(name);
    received = 0;
    received_limit = expected_count;
    configure();
    if (beats_before > 0)
      stray_beats(beats_before, 1'b0, 1'b1);
    if (hold_beat >= 0) begin
      send_beats(0, hold_beat);
      due = candidates_due(hold_beat);
      wait_candidates(due, 4000);
      idle(FLUSH);
      hold_active = 1'b1;
      expect_error(error_expected, OVERFLOW);
      send_beats(hold_beat, hold_beat + hold_lines * LINE_BEATS);
      idle(FLUSH);
      hold_active = 1'b0;
      expect_error(error_expected | (expected_final & OVERFLOW), 3'b000);
      send_beats(hold_beat + hold_lines * LINE_BEATS, stop_beat);
    end else begin
      send_beats(0, stop_beat);
    end
    if (stop_beat < BEATS) begin
      wait_candidates(expected_count, 20000);
      idle(FLUSH);
    end else begin
      expect_busy(BUSY_ANY);
      if (beats_after > 0)
        stray_beats(beats_after, 1'b1, 1'b0);
      waited = 0;
      while (waited < 20000 && (received < expected_count || det_busy)) begin
        cycle();
        waited++;
        if (!det_busy && received < expected_count)
          report($sformatf("%s: det_busy low with %0d of %0d candidates taken", case_name, received, expected_count));
      end
      if (received < expected_count)
        stop_now($sformatf("%s: %0d of %0d candidates after the tile", case_name, received, expected_count));
      if (det_busy)
        report($sformatf("%s: det_busy still high %0d cycles after the last candidate", case_name, waited));

      // once the pipeline and the queue are empty, det_busy stays low until the next tile
      expect_busy(BUSY_LOW, 0);
      idle(2 * SETTLE);
    end
    if (error_expected !== expected_final)
      report($sformatf("%s: bench expects errors %03b, the model %03b", case_name, error_expected, expected_final));
    $display("%s: %0d candidates, errors %03b", case_name, received, det_error);
  endtask

  // tests

  task automatic test_texture();
    reset_detector();
    run_case("det_texture_a");

    // ignored writes leave the finished tile finished, so its next tuser beat is dropped
    stray_beats(5, 1'b0, 1'b0);
    write_config(4'd14, 16'hFFFF);
    write_config(4'd15, 16'h0001);
    idle(3);
    stray_beats(60, 1'b1, 1'b0);
    idle(2 * SETTLE);

    // a configuration write arms the next tile, which starts without the errors of the last one
    run_case("det_texture_b");
    idle(37);
    reset_detector();
    run_case("det_texture_c");
    reset_detector();
    idle(SETTLE);
  endtask

  task automatic test_errors();
    reset_detector();
    run_case("det_errors_d");
    run_case("det_errors_e");
    reset_detector();

    // tuser in the first cycle after the reset. Without a maximum the configuration does not matter.
    read_case("det_flat");
    received_limit = 0;
    send_beats(0, stop_beat);
    idle(FLUSH);
    if (error_expected !== 3'b000)
      report("det_flat: errors expected");
    reset_detector();
    idle(SETTLE);
  endtask

  task automatic test_sweep();
    for (int k = 0; k < 8; k++) begin
      reset_detector();
      run_case($sformatf("det_sweep_%0d", k));

      // candidates left in the queue are lost in the reset
      if (k % 2 == 1) begin
        hold_active = 1'b1;
        expect_error(error_expected, error_ignored | OVERFLOW);
        send_beats(stop_beat, stop_beat + 4 * LINE_BEATS);
        idle(FLUSH);
      end
    end
    reset_detector();
    idle(SETTLE);
  endtask

  // watchdog

  initial begin
    longint limit;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "texture", "errors": limit = 400000;
      default: limit = 200000;
    endcase
    #(real'(limit) * 8.7);
    stop_now($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    idle(4);
    case (test_name)
      "texture": test_texture();
      "errors": test_errors();
      "sweep": test_sweep();
      default: stop_now($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
