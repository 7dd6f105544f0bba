module sdl_pixel_input (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_user,
  input  logic        in_last,

  input  logic        arm,
  input  logic        pipeline_active,
  input  logic        candidate_dropped,

  output logic        beat_valid,
  output logic        beat_first,
  output logic [15:0] beat_sample,
  output logic [7:0]  beat_column,
  output logic [1:0]  beat_plane,

  output logic        det_busy,
  output logic [2:0]  det_error
);

  typedef enum logic [1:0] {
    WAITING,
    RUNNING,
    COMPLETE
  } tile_state_t;

  tile_state_t state;
  logic [7:0]  column;
  logic [7:0]  line;
  logic [1:0]  plane;
  logic        frame_pending;

  logic        starting;
  logic        accepted;
  logic        dropped;
  logic [7:0]  next_column;
  logic [7:0]  next_line;
  logic [1:0]  next_plane;
  logic        last_expected;
  logic        tile_end;
  logic [2:0]  error_event;

  // beat acceptance and position
  always_comb begin
    starting = in_valid && state == WAITING && in_user;
    accepted = in_valid && (state == RUNNING || starting);
    dropped = in_valid && !accepted;

    if (starting) begin
      next_plane = 2'd0;
      next_column = 8'd0;
      next_line = 8'd0;
    end else if (plane == 2'd2) begin
      next_plane = 2'd0;
      next_column = column + 8'd1;
      next_line = column == 8'd255 ? line + 8'd1 : line;
    end else begin
      next_plane = plane + 2'd1;
      next_column = column;
      next_line = line;
    end

    last_expected = next_column == 8'd255 && next_plane == 2'd2;
    tile_end = accepted && last_expected && next_line == 8'd255;
  end

  // stream checks
  always_comb begin
    error_event[0] = accepted && in_last != last_expected;
    error_event[1] = dropped || (accepted && !starting && in_user);
    error_event[2] = candidate_dropped;
  end

  // tile state, errors and busy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAITING;
      beat_valid <= 1'b0;
      frame_pending <= 1'b0;
      det_error <= 3'd0;
      det_busy <= 1'b0;
    end else begin
      beat_valid <= accepted;

      if (tile_end) begin
        state <= COMPLETE;
      end else if (starting) begin
        state <= RUNNING;
      end else if (arm && state == COMPLETE) begin
        state <= WAITING;
      end

      // a beat dropped ahead of the first tuser still counts for the tile that follows
      frame_pending <= (frame_pending && !arm) || (dropped && state == WAITING);
      if (starting) begin
        det_error <= {error_event[2], frame_pending, error_event[0]};
      end else begin
        det_error <= det_error | error_event;
      end

      det_busy <= state == RUNNING || beat_valid || pipeline_active;
    end
  end

  // accepted beat
  always_ff @(posedge clk) begin
    if (accepted) begin
      column <= next_column;
      line <= next_line;
      plane <= next_plane;
    end
    beat_first <= starting;
    beat_sample <= in_data;
  end

  assign beat_column = column;
  assign beat_plane = plane;

endmodule
