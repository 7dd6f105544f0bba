`timescale 1ns/1ps

module four_state_tb #(
  parameter string LEVEL = "sdl_top",
  parameter bit CHECK_SCAN_OUT = 1'b1,
  parameter bit LINKER_PROBES = 1'b0,
  parameter int CYCLES = 1000
) ();

  localparam real CORE_HALF = 4.3475;
  localparam real APB_HALF = 10.0;
  localparam real TOP_RESET_NS = 80.0;
  localparam int DETECTOR_RESET_CYCLES = 8;
  localparam int APB_SETTLE_CYCLES = 16;
  localparam int SIGNALS = 32;

  // clocks
  logic clk_core = 1'b0;
  logic apb_pclk = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(APB_HALF) apb_pclk = ~apb_pclk;

  // idle inputs
  logic        rst_core_n;
  logic        apb_presetn;
  logic        det_rst_n;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        pix_tvalid = 1'b0;
  logic [15:0] pix_tdata = '0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        dma_load_tvalid = 1'b0;
  logic [63:0] dma_load_tdata = '0;
  logic        dma_load_tlast = 1'b0;
  logic        dma_drain_tready = 1'b1;
  logic        cand_ready = 1'b1;
  logic        cfg_we = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  // observed outputs
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire         dma_load_tready;
  wire         dma_drain_tvalid;
  wire  [63:0] dma_drain_tdata;
  wire         dma_drain_tlast;
  wire  [4:0]  top_scan_out;
  wire         cand_valid;
  wire  [31:0] cand_data;
  wire         det_busy;
  wire  [2:0]  det_error;
  wire  [3:0]  detector_scan_out;

  if (LEVEL == "sdl_top") begin : top
    sdl_top dut (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .apb_pclk         (apb_pclk),
      .apb_presetn      (apb_presetn),
      .apb_psel         (apb_psel),
      .apb_penable      (apb_penable),
      .apb_pwrite       (apb_pwrite),
      .apb_paddr        (apb_paddr),
      .apb_pwdata       (apb_pwdata),
      .apb_prdata       (apb_prdata),
      .apb_pready       (apb_pready),
      .apb_pslverr      (apb_pslverr),
      .apb_irq          (apb_irq),
      .pix0_tvalid      (pix_tvalid),
      .pix0_tdata       (pix_tdata),
      .pix0_tuser       (pix_tuser),
      .pix0_tlast       (pix_tlast),
      .pix1_tvalid      (pix_tvalid),
      .pix1_tdata       (pix_tdata),
      .pix1_tuser       (pix_tuser),
      .pix1_tlast       (pix_tlast),
      .pix2_tvalid      (pix_tvalid),
      .pix2_tdata       (pix_tdata),
      .pix2_tuser       (pix_tuser),
      .pix2_tlast       (pix_tlast),
      .pix3_tvalid      (pix_tvalid),
      .pix3_tdata       (pix_tdata),
      .pix3_tuser       (pix_tuser),
      .pix3_tlast       (pix_tlast),
      .dma_load_tvalid  (dma_load_tvalid),
      .dma_load_tready  (dma_load_tready),
      .dma_load_tdata   (dma_load_tdata),
      .dma_load_tlast   (dma_load_tlast),
      .dma_drain_tvalid (dma_drain_tvalid),
      .dma_drain_tready (dma_drain_tready),
      .dma_drain_tdata  (dma_drain_tdata),
      .dma_drain_tlast  (dma_drain_tlast),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .scan_in          (5'b00000),
      .scan_out         (top_scan_out)
    );
  end else begin : detector
    sdl_detector dut (
      .clk_core   (clk_core),
      .det_rst_n  (det_rst_n),
      .pix_tvalid (pix_tvalid),
      .pix_tdata  (pix_tdata),
      .pix_tuser  (pix_tuser),
      .pix_tlast  (pix_tlast),
      .cand_valid (cand_valid),
      .cand_ready (cand_ready),
      .cand_data  (cand_data),
      .cfg_we     (cfg_we),
      .cfg_addr   (cfg_addr),
      .cfg_wdata  (cfg_wdata),
      .det_busy   (det_busy),
      .det_error  (det_error),
      .scan_en    (scan_en),
      .scan_mode  (scan_mode),
      .scan_in    (4'b0000),
      .scan_out   (detector_scan_out)
    );
  end

  // sample records
  string       name [SIGNALS];
  bit          gating [SIGNALS];
  int          width [SIGNALS];
  int          samples [SIGNALS];
  int          unknown [SIGNALS];
  realtime     first_time [SIGNALS];
  logic [63:0] first_value [SIGNALS];
  int          signal_count = 0;
  bit          checking = 1'b0;

  function automatic int declare(input string signal, input int bits, input bit gates);
    name[signal_count] = signal;
    width[signal_count] = bits;
    gating[signal_count] = gates;
    samples[signal_count] = 0;
    unknown[signal_count] = 0;
    signal_count++;
    return signal_count - 1;
  endfunction

  task automatic sample(input int index, input logic [63:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_time[index] = $realtime;
        first_value[index] = value;
      end
      unknown[index]++;
    end
  endtask

  // judged outputs
  if (LEVEL == "sdl_top") begin : top_checks
    int pready_index;
    int pslverr_index;
    int irq_index;
    int prdata_index;
    int read_pslverr_index;
    int load_ready_index;
    int drain_valid_index;
    int drain_last_index;
    int core_scan_index;
    int apb_scan_index;

    initial begin
      pready_index = declare("apb_pready", 1, 1'b1);
      pslverr_index = declare("apb_pslverr", 1, 1'b1);
      irq_index = declare("apb_irq", 1, 1'b1);
      prdata_index = declare("apb_prdata_read", 32, 1'b1);
      read_pslverr_index = declare("apb_pslverr_read", 1, 1'b1);
      load_ready_index = declare("dma_load_tready", 1, 1'b1);
      drain_valid_index = declare("dma_drain_tvalid", 1, 1'b1);
      drain_last_index = declare("dma_drain_tlast", 1, 1'b1);
      core_scan_index = declare("scan_out_core", 4, CHECK_SCAN_OUT);
      apb_scan_index = declare("scan_out_apb", 1, CHECK_SCAN_OUT);
    end

    always @(negedge clk_core) begin
      if (checking) begin
        sample(load_ready_index, dma_load_tready);
        sample(drain_valid_index, dma_drain_tvalid);
        sample(drain_last_index, dma_drain_tlast);
        sample(core_scan_index, top_scan_out[3:0]);
      end
    end

    always @(negedge apb_pclk) begin
      if (checking) begin
        sample(pready_index, apb_pready);
        sample(pslverr_index, apb_pslverr);
        sample(irq_index, apb_irq);
        sample(apb_scan_index, top_scan_out[4]);
      end
    end

    // reads of every address
    // prdata and pslverr are judged in the access phase, where they are valid
    task automatic apb_read(input logic [7:0] address);
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      #1;
      while (apb_pready !== 1'b1) begin
        @(negedge apb_pclk);
        #1;
      end
      sample(prdata_index, apb_prdata);
      sample(read_pslverr_index, apb_pslverr);
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    endtask

    initial begin
      wait (checking);
      repeat (APB_SETTLE_CYCLES) @(negedge apb_pclk);
      for (int address = 0; address < 256; address += 4) begin
        apb_read(address[7:0]);
      end
    end
  end else begin : detector_checks
    int valid_index;
    int busy_index;
    int error_index;
    int scan_index;

    initial begin
      valid_index = declare("cand_valid", 1, 1'b1);
      busy_index = declare("det_busy", 1, 1'b1);
      error_index = declare("det_error", 3, 1'b1);
      scan_index = declare("scan_out", 4, CHECK_SCAN_OUT);
    end

    always @(negedge clk_core) begin
      if (checking) begin
        sample(valid_index, cand_valid);
        sample(busy_index, det_busy);
        sample(error_index, det_error);
        sample(scan_index, detector_scan_out);
      end
    end
  end

  // linker outputs as seen inside the top
  if (LINKER_PROBES) begin : linker_probes
    int probe_index [7];

    initial begin
      probe_index[0] = declare("u_linker.idle", 1, 1'b0);
      probe_index[1] = declare("u_linker.clear_done", 1, 1'b0);
      probe_index[2] = declare("u_linker.drain_done", 1, 1'b0);
      probe_index[3] = declare("u_linker.cand_ready", 4, 1'b0);
      probe_index[4] = declare("u_linker.load_ready", 1, 1'b0);
      probe_index[5] = declare("u_linker.drain_valid", 1, 1'b0);
      probe_index[6] = declare("u_linker.dma_error", 1, 1'b0);
    end

    always @(negedge clk_core) begin
      if (checking) begin
        sample(probe_index[0], top.dut.u_linker.idle);
        sample(probe_index[1], top.dut.u_linker.clear_done);
        sample(probe_index[2], top.dut.u_linker.drain_done);
        sample(probe_index[3], top.dut.u_linker.cand_ready);
        sample(probe_index[4], top.dut.u_linker.load_ready);
        sample(probe_index[5], top.dut.u_linker.drain_valid);
        sample(probe_index[6], top.dut.u_linker.dma_error);
      end
    end
  end

  // resets
  // a reset named by +skip_reset stays released from the start, to show
  // that the check catches it
  string skipped;
  string kind;

  initial begin
    $timeformat(-9, 3, "", 1);
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "";
    end
    rst_core_n = skipped == "rst_core_n";
    apb_presetn = skipped == "apb_presetn";
    det_rst_n = skipped == "det_rst_n";

    if (LEVEL == "sdl_top") begin
      #(TOP_RESET_NS);
    end else begin
      repeat (DETECTOR_RESET_CYCLES) @(posedge clk_core);
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    det_rst_n = 1'b1;
    $display("RELEASE %0t", $realtime);
    checking = 1'b1;

    repeat (CYCLES) @(posedge clk_core);
    checking = 1'b0;
    for (int index = 0; index < signal_count; index++) begin
      if (gating[index]) begin
        kind = "SIGNAL";
      end else begin
        kind = "PROBE";
      end
      $display("%s %s samples %0d unknown %0d first %0t value %0d'b%b", kind, name[index], samples[index],
               unknown[index], unknown[index] ? first_time[index] : 0.0, width[index],
               unknown[index] ? first_value[index] : 64'd0);
    end
    $display("END");
    $finish;
  end

endmodule
