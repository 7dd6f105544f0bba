module sdl_horizontal_filter (
  input  logic               clk,
  input  logic               enter,
  input  logic signed [15:0] sample,
  input  logic [2:0][9:0]    coefficient,
  output logic signed [27:0] result
);

  logic signed [15:0] history [12];
  logic signed [15:0] centre;
  logic signed [16:0] inner;
  logic signed [16:0] outer;
  logic signed [25:0] centre_product;
  logic signed [26:0] inner_product;
  logic signed [26:0] outer_product;

  // same plane of earlier columns, three beats apart
  always_ff @(posedge clk) begin
    if (enter) begin
      history[0] <= sample;
      for (int tap = 1; tap < 12; tap++) begin
        history[tap] <= history[tap - 1];
      end
    end
  end

  // symmetric pairs
  always_ff @(posedge clk) begin
    centre <= history[5];
    inner <= history[2] + history[8];
    outer <= sample + history[11];
  end

  // products
  always_ff @(posedge clk) begin
    centre_product <= centre * $signed(coefficient[0]);
    inner_product <= inner * $signed(coefficient[1]);
    outer_product <= outer * $signed(coefficient[2]);
  end

  // sum
  always_ff @(posedge clk) begin
    result <= 28'(centre_product) + 28'(inner_product) + 28'(outer_product);
  end

endmodule
