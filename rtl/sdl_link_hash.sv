module sdl_link_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  score_shift,
  input  logic [7:0]  offset_dx,
  input  logic [7:0]  offset_dy,

  input  logic        granted_valid,
  input  logic [1:0]  granted_link,
  input  logic [31:0] granted_data,
  input  logic        advance,
  output logic        dropped,

  output logic        pending_valid,
  output logic [1:0]  pending_link,
  output logic [5:0]  pending_score,
  output logic [1:0]  pending_plane,
  output logic [2:0]  pending_local_x,
  output logic [2:0]  pending_local_y,
  output logic [5:0]  pending_block_x,
  output logic [5:0]  pending_block_y
);

  logic [9:0]  position_x;
  logic [9:0]  position_y;
  logic        in_tile;
  logic [13:0] shifted_score;
  logic [5:0]  score;
  logic [5:0]  block_x;
  logic [5:0]  block_y;

  // registration offset, signed
  assign position_x = {2'b00, granted_data[7:0]} + {{2{offset_dx[7]}}, offset_dx};
  assign position_y = {2'b00, granted_data[15:8]} + {{2{offset_dy[7]}}, offset_dy};
  assign in_tile = position_x[9:8] == 2'b00 && position_y[9:8] == 2'b00;
  assign dropped = advance && granted_valid && !in_tile;

  // score reduction
  assign shifted_score = granted_data[31:18] >> score_shift;
  assign score = shifted_score > 14'd63 ? 6'd63 : shifted_score[5:0];

  // block origin, from -1 to 31
  assign block_x = {1'b0, position_x[7:3]} - {5'd0, !position_x[2]};
  assign block_y = {1'b0, position_y[7:3]} - {5'd0, !position_y[2]};

  // pending register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (advance) begin
      pending_valid <= granted_valid && in_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pending_link <= granted_link;
      pending_score <= score;
      pending_plane <= granted_data[17:16];
      pending_local_x <= position_x[2:0];
      pending_local_y <= position_y[2:0];
      pending_block_x <= block_x;
      pending_block_y <= block_y;
    end
  end

endmodule
