module sdl_stream_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_user,
  input  logic        in_last,

  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_user,
  output logic        out_last
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & enable;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_user <= in_user;
    out_last <= in_last;
  end

endmodule
