module sdl_detector_config (
  input  logic            clk,
  input  logic            write,
  input  logic [3:0]      address,
  input  logic [15:0]     data,
  output logic            written,
  output logic [2:0][9:0] vertical_a,
  output logic [2:0][9:0] horizontal_a,
  output logic [2:0][9:0] vertical_b,
  output logic [2:0][9:0] horizontal_b,
  output logic [13:0]     threshold,
  output logic [3:0]      vertical_shift,
  output logic [3:0]      output_shift
);

  logic [11:0][9:0] coefficient;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 12; index++) begin
      if (write && address == 4'(index)) begin
        coefficient[index] <= data[9:0];
      end
    end
    if (write && address == 4'd12) begin
      threshold <= data[13:0];
    end
    if (write && address == 4'd13) begin
      vertical_shift <= data[3:0];
      output_shift <= data[7:4];
    end
  end

  // addresses 14 and 15 hold nothing
  assign written = write && address < 4'd14;

  assign vertical_a = coefficient[2:0];
  assign horizontal_a = coefficient[5:3];
  assign vertical_b = coefficient[8:6];
  assign horizontal_b = coefficient[11:9];

endmodule
