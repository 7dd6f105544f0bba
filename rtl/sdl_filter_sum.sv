module sdl_filter_sum (
  input  logic               clk,
  input  logic signed [27:0] filter_a,
  input  logic signed [27:0] filter_b,
  input  logic [3:0]         shift,
  output logic signed [15:0] result
);

  logic signed [28:0] negated;
  logic signed [28:0] shifted;

  // negated so that a bright spot is a maximum
  always_ff @(posedge clk) begin
    negated <= -(filter_a + filter_b);
  end

  assign shifted = negated >>> shift;

  always_ff @(posedge clk) begin
    if (shifted[28:15] == '0 || shifted[28:15] == '1) begin
      result <= shifted[15:0];
    end else begin
      result <= {shifted[28], {15{!shifted[28]}}};
    end
  end

endmodule
