module sdl_detector (
  input  logic        clk_core,
  input  logic        det_rst_n,

  input  logic        pix_tvalid,
  input  logic [15:0] pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tlast,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [31:0] cand_data,

  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,

  output logic        det_busy,
  output logic [2:0]  det_error,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
