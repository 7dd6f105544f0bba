module sdl_vertical_filter (
  input  logic                clk,
  input  logic [4:0][15:0]    column,
  input  logic [2:0][9:0]     coefficient,
  input  logic [3:0]          shift,
  output logic signed [15:0]  result
);

  logic [15:0]        centre;
  logic [16:0]        inner;
  logic [16:0]        outer;
  logic signed [25:0] centre_product;
  logic signed [26:0] inner_product;
  logic signed [26:0] outer_product;
  logic signed [28:0] sum;
  logic signed [28:0] shifted;

  // symmetric pairs
  always_ff @(posedge clk) begin
    centre <= column[2];
    inner <= {1'b0, column[1]} + {1'b0, column[3]};
    outer <= {1'b0, column[0]} + {1'b0, column[4]};
  end

  // products
  always_ff @(posedge clk) begin
    centre_product <= $signed({1'b0, centre}) * $signed(coefficient[0]);
    inner_product <= $signed({1'b0, inner}) * $signed(coefficient[1]);
    outer_product <= $signed({1'b0, outer}) * $signed(coefficient[2]);
  end

  // sum
  always_ff @(posedge clk) begin
    sum <= 29'(centre_product) + 29'(inner_product) + 29'(outer_product);
  end

  // shift and saturation
  assign shifted = sum >>> shift;

  always_ff @(posedge clk) begin
    if (shifted[28:15] == '0 || shifted[28:15] == '1) begin
      result <= shifted[15:0];
    end else begin
      result <= {shifted[28], {15{!shifted[28]}}};
    end
  end

endmodule
