module sdl_link_banks (
  input  logic             clk,
  input  logic             scan_mode,

  input  logic             read_valid,
  input  logic             read_slot,
  input  logic [4:0]       read_block_x,
  input  logic [4:0]       read_block_y,

  input  logic             write_valid,
  input  logic [1:0]       write_bank,
  input  logic             write_slot,
  input  logic [4:0]       write_block_x,
  input  logic [4:0]       write_block_y,
  input  logic [63:0]      write_data,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [3:0]       access_banks,
  input  logic [8:0]       access_address,
  input  logic [63:0]      access_data,

  output logic [3:0][63:0] core_data
);

  logic [4:0]       block_x;
  logic [4:0]       block_y;
  logic             slot;
  logic [1:0][3:0]  half_x;
  logic [1:0][3:0]  half_y;
  logic [63:0]      bank_write_data;

  // a loop write never shares a cycle with a loop read
  assign block_x = write_valid ? write_block_x : read_block_x;
  assign block_y = write_valid ? write_block_y : read_block_y;
  assign slot = write_valid ? write_slot : read_slot;

  // halved cell index of the even and the odd cell of the block
  assign half_x[0] = block_x[4:1] + {3'd0, block_x[0]};
  assign half_x[1] = block_x[4:1];
  assign half_y[0] = block_y[4:1] + {3'd0, block_y[0]};
  assign half_y[1] = block_y[4:1];

  assign bank_write_data = write_valid ? write_data : access_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        loop_write;
    logic        dma_access;
    logic [8:0]  address;
    logic [63:0] read_data;
    logic [63:0] pin_data;

    assign loop_write = write_valid && write_bank == 2'(bank);
    assign dma_access = access_valid && access_banks[bank];
    assign address = dma_access ? access_address : {half_y[bank / 2], half_x[bank % 2], slot};

    sdl_sram_512x64 u_sram (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (read_valid || loop_write || dma_access),
      .write      (loop_write || (dma_access && access_write)),
      .address    (address),
      .write_data (bank_write_data),
      .read_data  (read_data)
    );

    // read data registered at the macro pins, then carried to the core
    always_ff @(posedge clk) begin
      pin_data <= read_data;
      core_data[bank] <= pin_data;
    end
  end

endmodule
