module sdl_link_dma (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             counts_clear,
  input  logic             clear_start,
  input  logic             load_start,
  input  logic             drain_start,
  output logic             clear_done,
  output logic             drain_done,
  output logic             dma_error,

  input  logic             load_valid,
  output logic             load_ready,
  input  logic [63:0]      load_data,
  input  logic             load_last,

  output logic             drain_valid,
  input  logic             drain_ready,
  output logic [63:0]      drain_data,
  output logic             drain_last,

  output logic             access_valid,
  output logic             access_write,
  output logic [3:0]       access_banks,
  output logic [8:0]       access_address,
  output logic [63:0]      access_data,
  input  logic [3:0][63:0] core_data
);

  logic             clearing;
  logic             reading;
  logic [10:0]      index;
  logic             final_word;
  logic             clear_last;
  logic             beat;
  logic             issue;
  logic [3:1]       flight_valid;
  logic [3:1][1:0]  flight_bank;
  logic [3:1]       flight_last;
  logic [3:0]       committed;

  logic [7:0][63:0] queue_data;
  logic [7:0]       queue_last;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       stored;
  logic             pop;

  // entry i is slot i%2 of cell i/2, in the bank of that cell's parity
  assign final_word = index == 11'd2047;
  assign clear_last = clearing && index[8:0] == 9'd511;
  assign beat = load_valid && load_ready;
  assign access_valid = clearing || beat || issue;
  assign access_write = clearing || load_ready;
  assign access_banks = clearing ? 4'b1111 : 4'b0001 << {index[6], index[1]};
  assign access_address = clearing ? index[8:0] : {index[10:7], index[5:2], index[0]};
  assign access_data = clearing ? 64'd0 : load_data;

  // a read is issued only with room in the queue for it and every read in flight
  assign committed = stored + {3'd0, flight_valid[1]} + {3'd0, flight_valid[2]} + {3'd0, flight_valid[3]};
  assign issue = reading && committed < 4'd8;

  // phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      load_ready <= 1'b0;
      reading <= 1'b0;
      index <= '0;
      clear_done <= 1'b0;
      drain_done <= 1'b0;
      dma_error <= 1'b0;
      flight_valid <= '0;
    end else begin
      clear_done <= clear_last;
      drain_done <= pop && drain_last;
      flight_valid <= {flight_valid[2:1], issue};

      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clear_last) begin
        clearing <= 1'b0;
      end

      if (load_start) begin
        load_ready <= 1'b1;
      end else if (beat && final_word) begin
        load_ready <= 1'b0;
      end

      if (drain_start) begin
        reading <= 1'b1;
      end else if (issue && final_word) begin
        reading <= 1'b0;
      end

      if (clear_start || load_start || drain_start) begin
        index <= '0;
      end else if (access_valid) begin
        index <= index + 11'd1;
      end

      // tlast must mark exactly beat 2,047
      if (counts_clear) begin
        dma_error <= 1'b0;
      end else if (beat && load_last != final_word) begin
        dma_error <= 1'b1;
      end
    end
  end

  // drain reads reach the core registers three cycles after they are issued
  always_ff @(posedge clk) begin
    flight_bank <= {flight_bank[2:1], index[6], index[1]};
    flight_last <= {flight_last[2:1], final_word};
  end

  // drain queue
  assign pop = drain_valid && drain_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (flight_valid[3]) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (flight_valid[3] && !pop) begin
        stored <= stored + 4'd1;
      end else if (pop && !flight_valid[3]) begin
        stored <= stored - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid[3]) begin
      queue_data[write_pointer] <= core_data[flight_bank[3]];
      queue_last[write_pointer] <= flight_last[3];
    end
  end

  // the queue has no reset, so tlast is qualified to be known after one
  assign drain_valid = stored != 4'd0;
  assign drain_data = queue_data[read_pointer];
  assign drain_last = drain_valid && queue_last[read_pointer];

endmodule
