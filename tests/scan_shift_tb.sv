`timescale 1ns/1ps

module scan_shift_tb #(
  parameter string LEVEL = "sdl_detector",
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 65536
) ();

  localparam real SHIFT_HALF = 20.0;

  // both clocks share the shift period and phase
  logic clk = 1'b0;

  always #(SHIFT_HALF) clk = ~clk;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  if (LEVEL == "sdl_top") begin : top
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         apb_irq;
    wire         dma_load_tready;
    wire         dma_drain_tvalid;
    wire  [63:0] dma_drain_tdata;
    wire         dma_drain_tlast;

    sdl_top dut (
      .clk_core         (clk),
      .rst_core_n       (1'b1),
      .apb_pclk         (clk),
      .apb_presetn      (1'b1),
      .apb_psel         (1'b0),
      .apb_penable      (1'b0),
      .apb_pwrite       (1'b0),
      .apb_paddr        (8'h00),
      .apb_pwdata       (32'h0),
      .apb_prdata       (apb_prdata),
      .apb_pready       (apb_pready),
      .apb_pslverr      (apb_pslverr),
      .apb_irq          (apb_irq),
      .pix0_tvalid      (1'b0),
      .pix0_tdata       (16'h0),
      .pix0_tuser       (1'b0),
      .pix0_tlast       (1'b0),
      .pix1_tvalid      (1'b0),
      .pix1_tdata       (16'h0),
      .pix1_tuser       (1'b0),
      .pix1_tlast       (1'b0),
      .pix2_tvalid      (1'b0),
      .pix2_tdata       (16'h0),
      .pix2_tuser       (1'b0),
      .pix2_tlast       (1'b0),
      .pix3_tvalid      (1'b0),
      .pix3_tdata       (16'h0),
      .pix3_tuser       (1'b0),
      .pix3_tlast       (1'b0),
      .dma_load_tvalid  (1'b0),
      .dma_load_tready  (dma_load_tready),
      .dma_load_tdata   (64'h0),
      .dma_load_tlast   (1'b0),
      .dma_drain_tvalid (dma_drain_tvalid),
      .dma_drain_tready (1'b0),
      .dma_drain_tdata  (dma_drain_tdata),
      .dma_drain_tlast  (dma_drain_tlast),
      .scan_en          (1'b1),
      .scan_mode        (1'b1),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
    );
  end else begin : detector
    wire         cand_valid;
    wire  [31:0] cand_data;
    wire         det_busy;
    wire  [2:0]  det_error;

    sdl_detector dut (
      .clk_core   (clk),
      .det_rst_n  (1'b1),
      .pix_tvalid (1'b0),
      .pix_tdata  (16'h0),
      .pix_tuser  (1'b0),
      .pix_tlast  (1'b0),
      .cand_valid (cand_valid),
      .cand_ready (1'b0),
      .cand_data  (cand_data),
      .cfg_we     (1'b0),
      .cfg_addr   (4'h0),
      .cfg_wdata  (16'h0),
      .det_busy   (det_busy),
      .det_error  (det_error),
      .scan_en    (1'b1),
      .scan_mode  (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  // shift
  // scan_out is sampled and scan_in changed on the falling edge, so bit t of
  // the pattern is taken on rising edge t + 1
  string file;
  int    cycles;

  initial begin
    if (!$value$plusargs("pattern=%s", file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR +pattern and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("ERROR %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(file, pattern, 0, cycles - 1);
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("SCAN %0d %b", cycle, scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
    end
    $display("END");
    $finish;
  end

endmodule
