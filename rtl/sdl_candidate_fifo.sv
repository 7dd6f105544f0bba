module sdl_candidate_fifo (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push,
  input  logic [31:0] push_data,
  output logic        dropped,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [31:0] cand_data,

  output logic        active
);

  // the output register is the 32nd entry
  localparam int DEPTH = 31;

  logic [31:0] entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  stored;
  logic        full;
  logic        accept;
  logic        load;

  assign full = stored == 5'(DEPTH) && cand_valid;
  assign accept = push && !full;
  assign dropped = push && full;
  assign load = stored != 5'd0 && (!cand_valid || cand_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      stored <= 5'd0;
      cand_valid <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer == 5'(DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
      end
      if (load) begin
        read_pointer <= read_pointer == 5'(DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
      end
      if (accept && !load) begin
        stored <= stored + 5'd1;
      end else if (load && !accept) begin
        stored <= stored - 5'd1;
      end
      if (load) begin
        cand_valid <= 1'b1;
      end else if (cand_ready) begin
        cand_valid <= 1'b0;
      end
    end
  end

  // a full store reads and writes the same entry when the output register is empty
  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= push_data;
    end
    if (load) begin
      cand_data <= entry[read_pointer];
    end
  end

  assign active = stored != 5'd0 || cand_valid;

endmodule
