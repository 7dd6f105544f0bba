module sdl_link_compare (
  input  logic [6:0] entry,
  input  logic       in_tile,
  input  logic [4:0] base_x,
  input  logic [4:0] base_y,
  input  logic [5:0] radius_squared,
  output logic       in_radius,
  output logic [5:0] distance
);

  logic [4:0] offset_x;
  logic [4:0] offset_y;
  logic [4:0] magnitude_x;
  logic [4:0] magnitude_y;
  logic [5:0] square_x;
  logic [5:0] square_y;

  // offsets from the candidate, -11 to 11
  assign offset_x = {2'b00, entry[3:1]} + base_x;
  assign offset_y = {2'b00, entry[6:4]} + base_y;
  assign magnitude_x = offset_x[4] ? 5'd0 - offset_x : offset_x;
  assign magnitude_y = offset_y[4] ? 5'd0 - offset_y : offset_y;

  // the radius is at most 4, so a larger offset is never within it
  assign square_x = {3'd0, magnitude_x[2:0]} * {3'd0, magnitude_x[2:0]};
  assign square_y = {3'd0, magnitude_y[2:0]} * {3'd0, magnitude_y[2:0]};
  assign distance = square_x + square_y;
  assign in_radius = entry[0] && in_tile && magnitude_x <= 5'd4 && magnitude_y <= 5'd4 && distance <= radius_squared;

endmodule
