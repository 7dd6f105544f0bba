module sdl_top (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        pix0_tvalid,
  input  logic [15:0] pix0_tdata,
  input  logic        pix0_tuser,
  input  logic        pix0_tlast,
  input  logic        pix1_tvalid,
  input  logic [15:0] pix1_tdata,
  input  logic        pix1_tuser,
  input  logic        pix1_tlast,
  input  logic        pix2_tvalid,
  input  logic [15:0] pix2_tdata,
  input  logic        pix2_tuser,
  input  logic        pix2_tlast,
  input  logic        pix3_tvalid,
  input  logic [15:0] pix3_tdata,
  input  logic        pix3_tuser,
  input  logic        pix3_tlast,

  input  logic        dma_load_tvalid,
  output logic        dma_load_tready,
  input  logic [63:0] dma_load_tdata,
  input  logic        dma_load_tlast,

  output logic        dma_drain_tvalid,
  input  logic        dma_drain_tready,
  output logic [63:0] dma_drain_tdata,
  output logic        dma_drain_tlast,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

endmodule
