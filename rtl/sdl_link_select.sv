module sdl_link_select (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          round,
  input  logic [7:3]          stage_valid,

  input  logic [2:0]          context_local_x,
  input  logic [2:0]          context_local_y,
  input  logic [5:0]          context_block_x,
  input  logic [5:0]          context_block_y,
  output logic [3:0][4:0]     base_x,
  output logic [3:0][4:0]     base_y,
  output logic [3:0]          in_tile,

  input  logic [3:0][63:0]    core_data,
  input  logic [3:0]          in_radius,
  input  logic [3:0][5:0]     distance,

  input  logic [1:0]          select_link,
  input  logic [5:0]          select_score,
  input  logic [1:0]          select_plane,
  input  logic [2:0]          select_local_x,
  input  logic [2:0]          select_local_y,
  input  logic [4:0]          select_block_x,
  input  logic [4:0]          select_block_y,

  output logic                write_valid,
  output logic [1:0]          write_bank,
  output logic                write_slot,
  output logic [4:0]          write_block_x,
  output logic [4:0]          write_block_y,
  output logic [63:0]         write_data,
  output logic                matched,
  output logic                inserted,
  output logic                overflow
);

  // compare context of the candidate in cycles 4 to 6
  logic [1:0][4:0] context_base_x;
  logic [1:0][4:0] context_base_y;
  logic [1:0]      context_in_tile_x;
  logic [1:0]      context_in_tile_y;
  logic            parity_x;
  logic            parity_y;
  logic [1:0]      own_bank;

  // nearest entry so far
  logic            first_found;
  logic [1:0]      first_bank;
  logic [5:0]      first_distance;
  logic            own_first;
  logic [63:0]     first_word;
  logic            nearest_found;
  logic [1:0]      nearest_bank;
  logic            nearest_slot;
  logic [63:0]     nearest_word;
  logic            nearest_own_first;
  logic            own_second;

  logic [4:0]      source_in_radius;
  logic [4:0][5:0] source_distance;
  logic [4:0][2:0] source_key;
  logic [4:0]      best;
  logic [1:0]      best_bank;
  logic [5:0]      best_distance;
  logic [63:0]     best_word;

  logic            replace;
  logic [63:0]     update_word;
  logic [63:0]     insert_word;
  logic [3:0]      entry_valid;
  logic            full;
  logic [1:0]      select_own_bank;

  // origin of a block column or row relative to the candidate, in pixels
  function automatic logic [4:0] base_of(input logic second, input logic [2:0] position);
    logic [4:0] base;
    base = 5'd0 - {2'b00, position};
    if (second && position[2]) begin
      base = base + 5'd8;
    end
    if (!second && !position[2]) begin
      base = base - 5'd8;
    end
    return base;
  endfunction

  // a bank holds the second column of the block when its parity differs from the origin's
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      for (int parity = 0; parity < 2; parity++) begin
        context_base_x[parity] <= base_of(1'(parity) ^ context_block_x[0], context_local_x);
        context_base_y[parity] <= base_of(1'(parity) ^ context_block_y[0], context_local_y);
        context_in_tile_x[parity] <= (1'(parity) ^ context_block_x[0]) ? context_block_x != 6'd31 : context_block_x != 6'h3f;
        context_in_tile_y[parity] <= (1'(parity) ^ context_block_y[0]) ? context_block_y != 6'd31 : context_block_y != 6'h3f;
      end
      parity_x <= context_block_x[0];
      parity_y <= context_block_y[0];
      own_bank <= {context_block_y[0] ^ !context_local_y[2], context_block_x[0] ^ !context_local_x[2]};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_context
    assign base_x[bank] = context_base_x[bank % 2];
    assign base_y[bank] = context_base_y[bank / 2];
    assign in_tile[bank] = context_in_tile_x[bank % 2] && context_in_tile_y[bank / 2];
  end

  // nearest among the four units and the slot 0 winner
  // the key is the block index then the slot, so a tie goes to the lower key
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      source_in_radius[bank] = in_radius[bank];
      source_distance[bank] = distance[bank];
      source_key[bank] = {2'(bank) ^ {parity_y, parity_x}, stage_valid[6]};
    end
    source_in_radius[4] = stage_valid[6] && first_found;
    source_distance[4] = first_distance;
    source_key[4] = {first_bank ^ {parity_y, parity_x}, 1'b0};
  end

  always_comb begin
    for (int source = 0; source < 5; source++) begin
      best[source] = source_in_radius[source];
      for (int other = 0; other < 5; other++) begin
        if (other != source && source_in_radius[other]) begin
          if (source_distance[other] < source_distance[source]) begin
            best[source] = 1'b0;
          end
          if (source_distance[other] == source_distance[source] && source_key[other] < source_key[source]) begin
            best[source] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    best_bank = best[4] ? first_bank : {best[2] || best[3], best[1] || best[3]};
    best_distance = '0;
    best_word = best[4] ? first_word : '0;
    for (int bank = 0; bank < 4; bank++) begin
      best_distance = best_distance | (distance[bank] & {6{best[bank]}});
      best_word = best_word | (core_data[bank] & {64{best[bank]}});
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_entry_valid
    assign entry_valid[bank] = core_data[bank][0];
  end

  // slot 0 pass in cycle 4, its word taken in cycle 5 before the core registers move on
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      first_found <= |in_radius;
      first_bank <= best_bank;
      first_distance <= best_distance;
      own_first <= entry_valid[own_bank];
    end
    if (stage_valid[5]) begin
      first_word <= core_data[first_bank];
    end
  end

  // slot 1 pass in cycle 6
  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      nearest_found <= first_found || (|in_radius);
      nearest_bank <= best_bank;
      nearest_slot <= !best[4];
      nearest_word <= best_word;
      nearest_own_first <= own_first;
      own_second <= entry_valid[own_bank];
    end
  end

  // update rule and new entry
  always_comb begin
    replace = 1'b0;
    update_word = nearest_word;
    insert_word = {55'd0, select_plane, select_local_y, select_local_x, 1'b1};
    for (int field = 0; field < 6; field++) begin
      if (round == 3'(field)) begin
        replace = !nearest_word[9 * field + 9]
               || select_score > nearest_word[9 * field + 12 +: 6]
               || (select_score == nearest_word[9 * field + 12 +: 6] && select_link < nearest_word[9 * field + 10 +: 2]);
        if (replace) begin
          update_word[9 * field + 9 +: 9] = {select_score, select_link, 1'b1};
        end
        insert_word[9 * field + 9 +: 9] = {select_score, select_link, 1'b1};
      end
    end
  end

  assign full = nearest_own_first && own_second;
  assign select_own_bank = {select_block_y[0] ^ !select_local_y[2], select_block_x[0] ^ !select_local_x[2]};

  // write-back register, cycle 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      matched <= 1'b0;
      inserted <= 1'b0;
      overflow <= 1'b0;
    end else begin
      write_valid <= stage_valid[7] && (nearest_found || !full);
      matched <= stage_valid[7] && nearest_found;
      inserted <= stage_valid[7] && !nearest_found && !full;
      overflow <= stage_valid[7] && !nearest_found && full;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      write_bank <= nearest_found ? nearest_bank : select_own_bank;
      write_slot <= nearest_found ? nearest_slot : nearest_own_first;
      write_block_x <= select_block_x;
      write_block_y <= select_block_y;
      write_data <= nearest_found ? update_word : insert_word;
    end
  end

endmodule
