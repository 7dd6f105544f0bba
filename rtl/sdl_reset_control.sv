module sdl_reset_control (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       scan_mode,
  input  logic       tile_active,

  output logic       core_rst_n,
  output logic [3:0] detector_rst_n,
  output logic [3:0] detector_clock_enable,
  output logic       linker_clock_enable
);

  sdl_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // reset pipeline to the detectors
  // one copy per detector so that each can sit at its partition port, and
  // keep stops synthesis from merging the identical copies
  logic [3:0] pipeline_first;
  logic [3:0] pipeline_second;

  for (genvar k = 0; k < 4; k++) begin : gen_pipeline
    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pipeline_first[k]  <= 1'b0;
        pipeline_second[k] <= 1'b0;
      end else begin
        pipeline_first[k]  <= 1'b1;
        pipeline_second[k] <= pipeline_first[k];
      end
    end
  end

  assign detector_rst_n = pipeline_second;

  // hold the gates open after reset
  // 15 cycles cover the synchronizer, the pipeline and the detectors' port
  // register, so every detector sees its reset with a running clock
  logic [3:0] hold_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_count <= 4'd15;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // gate enables, one register per gate
  logic       gate_on;
  logic [4:0] clock_enable;

  assign gate_on = (hold_count != 4'd0) | tile_active;

  for (genvar k = 0; k < 5; k++) begin : gen_enable
    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        clock_enable[k] <= 1'b1;
      end else begin
        clock_enable[k] <= gate_on;
      end
    end
  end

  assign detector_clock_enable = clock_enable[3:0];
  assign linker_clock_enable = clock_enable[4];

endmodule
