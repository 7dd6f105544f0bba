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

  logic [5:0]       radius_squared;
  logic             take;
  logic             advance;
  logic             granted_valid;
  logic [1:0]       granted_link;
  logic [31:0]      granted_data;
  logic             dropped;

  logic             pending_valid;
  logic [1:0]       pending_link;
  logic [5:0]       pending_score;
  logic [1:0]       pending_plane;
  logic [2:0]       pending_local_x;
  logic [2:0]       pending_local_y;
  logic [5:0]       pending_block_x;
  logic [5:0]       pending_block_y;
  logic             enter;
  logic [8:1]       stage_valid;

  logic             read_valid;
  logic             read_slot;
  logic [4:0]       read_block_x;
  logic [4:0]       read_block_y;
  logic [2:0]       context_local_x;
  logic [2:0]       context_local_y;
  logic [5:0]       context_block_x;
  logic [5:0]       context_block_y;
  logic [1:0]       select_link;
  logic [5:0]       select_score;
  logic [1:0]       select_plane;
  logic [2:0]       select_local_x;
  logic [2:0]       select_local_y;
  logic [4:0]       select_block_x;
  logic [4:0]       select_block_y;

  logic [3:0][63:0] core_data;
  logic [3:0][4:0]  base_x;
  logic [3:0][4:0]  base_y;
  logic [3:0]       in_tile;
  logic [3:0]       in_radius;
  logic [3:0][5:0]  distance;

  logic             write_valid;
  logic [1:0]       write_bank;
  logic             write_slot;
  logic [4:0]       write_block_x;
  logic [4:0]       write_block_y;
  logic [63:0]      write_data;
  logic             matched;
  logic             inserted;
  logic             overflow;

  logic             access_valid;
  logic             access_write;
  logic [3:0]       access_banks;
  logic [8:0]       access_address;
  logic [63:0]      access_data;

  logic [3:0]       count_event;
  logic [3:0][15:0] count;
  logic [3:0]       shared_bank;
  logic [7:1]       entered;

  assign radius_squared = {3'd0, radius} * {3'd0, radius};

  // front end
  assign advance = !pending_valid || enter;
  assign take = !granted_valid || advance;

  sdl_link_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .pixel_phase   (pixel_phase),
    .take          (take),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .granted_valid (granted_valid),
    .granted_link  (granted_link),
    .granted_data  (granted_data)
  );

  sdl_link_hash u_hash (
    .clk             (clk),
    .rst_n           (rst_n),
    .score_shift     (score_shift),
    .offset_dx       (offset_dx),
    .offset_dy       (offset_dy),
    .granted_valid   (granted_valid),
    .granted_link    (granted_link),
    .granted_data    (granted_data),
    .advance         (advance),
    .dropped         (dropped),
    .pending_valid   (pending_valid),
    .pending_link    (pending_link),
    .pending_score   (pending_score),
    .pending_plane   (pending_plane),
    .pending_local_x (pending_local_x),
    .pending_local_y (pending_local_y),
    .pending_block_x (pending_block_x),
    .pending_block_y (pending_block_y)
  );

  // bucket loop
  sdl_link_hazard u_hazard (
    .clk             (clk),
    .rst_n           (rst_n),
    .pending_valid   (pending_valid),
    .pending_link    (pending_link),
    .pending_score   (pending_score),
    .pending_plane   (pending_plane),
    .pending_local_x (pending_local_x),
    .pending_local_y (pending_local_y),
    .pending_block_x (pending_block_x),
    .pending_block_y (pending_block_y),
    .enter           (enter),
    .stage_valid     (stage_valid),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_block_x    (read_block_x),
    .read_block_y    (read_block_y),
    .context_local_x (context_local_x),
    .context_local_y (context_local_y),
    .context_block_x (context_block_x),
    .context_block_y (context_block_y),
    .select_link     (select_link),
    .select_score    (select_score),
    .select_plane    (select_plane),
    .select_local_x  (select_local_x),
    .select_local_y  (select_local_y),
    .select_block_x  (select_block_x),
    .select_block_y  (select_block_y)
  );

  sdl_link_banks u_banks (
    .clk            (clk),
    .scan_mode      (scan_mode),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_block_x   (read_block_x),
    .read_block_y   (read_block_y),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_slot     (write_slot),
    .write_block_x  (write_block_x),
    .write_block_y  (write_block_y),
    .write_data     (write_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_banks   (access_banks),
    .access_address (access_address),
    .access_data    (access_data),
    .core_data      (core_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_compare
    sdl_link_compare u_compare (
      .entry          (core_data[bank][6:0]),
      .in_tile         (in_tile[bank]),
      .base_x         (base_x[bank]),
      .base_y         (base_y[bank]),
      .radius_squared (radius_squared),
      .in_radius         (in_radius[bank]),
      .distance       (distance[bank])
    );
  end

  sdl_link_select u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .round           (round),
    .stage_valid     (stage_valid[7:3]),
    .context_local_x (context_local_x),
    .context_local_y (context_local_y),
    .context_block_x (context_block_x),
    .context_block_y (context_block_y),
    .base_x          (base_x),
    .base_y          (base_y),
    .in_tile          (in_tile),
    .core_data       (core_data),
    .in_radius          (in_radius),
    .distance        (distance),
    .select_link     (select_link),
    .select_score    (select_score),
    .select_plane    (select_plane),
    .select_local_x  (select_local_x),
    .select_local_y  (select_local_y),
    .select_block_x  (select_block_x),
    .select_block_y  (select_block_y),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_slot      (write_slot),
    .write_block_x   (write_block_x),
    .write_block_y   (write_block_y),
    .write_data      (write_data),
    .matched         (matched),
    .inserted        (inserted),
    .overflow        (overflow)
  );

  // clear, load and drain
  sdl_link_dma u_dma (
    .clk            (clk),
    .rst_n          (rst_n),
    .counts_clear   (counts_clear),
    .clear_start    (clear_start),
    .load_start     (load_start),
    .drain_start    (drain_start),
    .clear_done     (clear_done),
    .drain_done     (drain_done),
    .dma_error      (dma_error),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .load_last      (load_last),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .drain_last     (drain_last),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_banks   (access_banks),
    .access_address (access_address),
    .access_data    (access_data),
    .core_data      (core_data)
  );

  // counts, saturating
  assign count_event = {overflow, dropped, inserted, matched};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (counts_clear) begin
      count <= '0;
    end else begin
      for (int counter = 0; counter < 4; counter++) begin
        if (count_event[counter] && count[counter] != 16'hffff) begin
          count[counter] <= count[counter] + 16'd1;
        end
      end
    end
  end

  assign count_matched = count[0];
  assign count_inserted = count[1];
  assign count_dropped = count[2];
  assign count_overflow = count[3];

  assign idle = !granted_valid && !pending_valid && !(|stage_valid);

  // checks of the bucket loop schedule
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    logic [2:0] accesses;

    assign accesses = {read_valid, write_valid && write_bank == 2'(bank), access_valid && access_banks[bank]};
    assign shared_bank[bank] = |(accesses & (accesses - 3'd1));
  end

  // the write-back check keeps its own record of entries rather than rely
  // on the stage valid bits that it checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entered <= '0;
    end else begin
      entered <= {entered[6:1], stage_valid[1]};
    end
  end

  // the checks start after the first reset, because a run on a netlist
  // starts from random state: that leaves this mark non-zero, and only
  // the reset clears it (it feeds nothing but the checks)
  logic [7:0] reset_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_mark <= '0;
    end else begin
      reset_mark <= reset_mark;
    end
  end

  always @(negedge clk) begin
    if (rst_n && reset_mark == 8'd0) begin
      // at most one access to a bank in a cycle
      assert ((|shared_bank) !== 1'b1);
      // every write-back, or overflow, seven cycles after the port register
      assert (((write_valid || overflow) ^ entered[7]) !== 1'b1);
    end
  end

endmodule
