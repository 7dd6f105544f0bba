module sdl_linker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic [2:0]   round,
  input  logic [2:0]   radius,
  input  logic [3:0]   score_shift,
  input  logic [7:0]   offset_dx,
  input  logic [7:0]   offset_dy,

  input  logic         counts_clear,
  input  logic         clear_start,
  input  logic         load_start,
  input  logic         pixel_phase,
  input  logic         drain_start,
  output logic         clear_done,
  output logic         load_done,
  output logic         drain_done,
  output logic         idle,

  input  logic [3:0]   cand_valid,
  output logic [3:0]   cand_ready,
  input  logic [127:0] cand_data,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [63:0]  load_data,
  input  logic         load_last,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [63:0]  drain_data,
  output logic         drain_last,

  output logic [15:0]  count_matched,
  output logic [15:0]  count_inserted,
  output logic [15:0]  count_dropped,
  output logic [15:0]  count_overflow,
  output logic         dma_error
);

endmodule
