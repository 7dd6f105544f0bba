module sdl_nms (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             enter,
  input  logic             first,
  input  logic [2:0][15:0] column,
  input  logic [13:0]      threshold,

  output logic             candidate_valid,
  output logic [31:0]      candidate
);

  logic [7:0]  next_column;
  logic [7:0]  next_line;
  logic [1:0]  next_plane;
  logic [7:0]  entry_column;
  logic [7:0]  entry_line;
  logic [1:0]  entry_plane;

  logic signed [15:0] lower;
  logic signed [15:0] centre;
  logic signed [15:0] upper;

  // the four previous samples in stream order, index 0 the latest
  logic signed [15:0] window_lower [4];
  logic signed [15:0] window_centre [4];
  logic signed [15:0] window_upper [4];
  logic [3:0]         window_peak;

  logic [3:0]  neighbour;
  logic [3:0]  window_holds;
  logic [3:0]  entry_holds;
  logic [3:0]  window_not_below;
  logic [3:0]  peak;
  logic        entry_peak;
  logic        edge_inside;
  logic        found_oldest;
  logic        found_third;
  logic [14:0] score_source;
  logic [13:0] score;
  logic [1:0]  plane;

  // position of the entering sample in beat coordinates
  assign entry_column = first ? 8'd0 : next_column;
  assign entry_line = first ? 8'd0 : next_line;
  assign entry_plane = first ? 2'd0 : next_plane;

  always_ff @(posedge clk) begin
    if (enter) begin
      if (entry_plane == 2'd2) begin
        next_plane <= 2'd0;
        next_column <= entry_column + 8'd1;
        next_line <= entry_column == 8'd255 ? entry_line + 8'd1 : entry_line;
      end else begin
        next_plane <= entry_plane + 2'd1;
        next_column <= entry_column;
        next_line <= entry_line;
      end
    end
  end

  assign lower = column[0];
  assign centre = column[1];
  assign upper = column[2];

  // window entry k+1 samples back is a neighbour unless the planes are two apart
  assign neighbour[0] = entry_plane != 2'd0;
  assign neighbour[1] = entry_plane != 2'd2;
  assign neighbour[2] = 1'b1;
  assign neighbour[3] = entry_plane != 2'd0;

  // strict against earlier samples, not strict against later ones
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_not_below[k] = window_centre[k] >= centre;
      window_holds[k] = window_centre[k] > upper && window_not_below[k] && window_centre[k] >= lower;
      entry_holds[k] = centre > window_upper[k] && !window_not_below[k] && centre >= window_lower[k];
      peak[k] = window_peak[k] && (!neighbour[k] || window_holds[k]);
    end
    entry_peak = centre > $signed({2'b00, threshold}) && centre > upper && centre >= lower && &(~neighbour | entry_holds);
  end

  // plane 0 is final after plane 1 of the next column, planes 1 and 2 after plane 2
  assign edge_inside = entry_column >= 8'd6 && entry_line >= 8'd6;
  assign found_oldest = peak[3] && entry_plane != 2'd0;
  assign found_third = peak[2] && entry_plane == 2'd2;
  assign score_source = found_oldest ? window_centre[3][14:0] : window_centre[2][14:0];
  assign plane = found_oldest ? entry_plane - 2'd1 : 2'd2;
  assign score = score_source[14] ? 14'h3fff : score_source[13:0];

  always_ff @(posedge clk) begin
    if (enter) begin
      window_lower[0] <= lower;
      window_centre[0] <= centre;
      window_upper[0] <= upper;
      window_peak[0] <= entry_peak;
      for (int k = 1; k < 4; k++) begin
        window_lower[k] <= window_lower[k - 1];
        window_centre[k] <= window_centre[k - 1];
        window_upper[k] <= window_upper[k - 1];
        window_peak[k] <= peak[k - 1];
      end
    end
  end

  // candidate
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= enter && edge_inside && (found_oldest || found_third);
    end
  end

  always_ff @(posedge clk) begin
    candidate <= {score, plane, entry_line - 8'd3, entry_column - 8'd3};
  end

endmodule
