module sdl_link_hazard (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pending_valid,
  input  logic [1:0] pending_link,
  input  logic [5:0] pending_score,
  input  logic [1:0] pending_plane,
  input  logic [2:0] pending_local_x,
  input  logic [2:0] pending_local_y,
  input  logic [5:0] pending_block_x,
  input  logic [5:0] pending_block_y,
  output logic       enter,

  output logic [8:1] stage_valid,

  output logic       read_valid,
  output logic       read_slot,
  output logic [4:0] read_block_x,
  output logic [4:0] read_block_y,

  output logic [2:0] context_local_x,
  output logic [2:0] context_local_y,
  output logic [5:0] context_block_x,
  output logic [5:0] context_block_y,

  output logic [1:0] select_link,
  output logic [5:0] select_score,
  output logic [1:0] select_plane,
  output logic [2:0] select_local_x,
  output logic [2:0] select_local_y,
  output logic [4:0] select_block_x,
  output logic [4:0] select_block_y
);

  logic [7:1][1:0] stage_link;
  logic [7:1][5:0] stage_score;
  logic [7:1][1:0] stage_plane;
  logic [7:1][2:0] stage_local_x;
  logic [7:1][2:0] stage_local_y;
  logic [7:1][5:0] stage_block_x;
  logic [7:1][5:0] stage_block_y;
  logic [7:1]      meets;
  logic            reserved;
  logic            held;

  // blocks share a cell when their origins differ by at most one in x and y
  function automatic logic near(input logic [5:0] first, input logic [5:0] second);
    logic [5:0] difference;
    difference = first - second;
    return difference == 6'd0 || difference == 6'd1 || difference == 6'h3f;
  endfunction

  always_comb begin
    for (int stage = 1; stage <= 7; stage++) begin
      meets[stage] = near(pending_block_x, stage_block_x[stage]) && near(pending_block_y, stage_block_y[stage]);
    end
  end

  // entry rule
  // cycles 1, 2, 4, 5 and 7 are reserved outright, so the block check only
  // has to look at cycles 3 and 6
  assign reserved = stage_valid[1] || stage_valid[2] || stage_valid[4] || stage_valid[5] || stage_valid[7];
  assign held = (stage_valid[3] && meets[3]) || (stage_valid[6] && meets[6]);
  assign enter = pending_valid && !reserved && !held;

  // stage valid bits, which are also the bank reservation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], enter};
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      stage_link[1] <= pending_link;
      stage_score[1] <= pending_score;
      stage_plane[1] <= pending_plane;
      stage_local_x[1] <= pending_local_x;
      stage_local_y[1] <= pending_local_y;
      stage_block_x[1] <= pending_block_x;
      stage_block_y[1] <= pending_block_y;
    end
    stage_link[7:2] <= stage_link[6:1];
    stage_score[7:2] <= stage_score[6:1];
    stage_plane[7:2] <= stage_plane[6:1];
    stage_local_x[7:2] <= stage_local_x[6:1];
    stage_local_y[7:2] <= stage_local_y[6:1];
    stage_block_x[7:2] <= stage_block_x[6:1];
    stage_block_y[7:2] <= stage_block_y[6:1];
  end

  // bank reads in cycles 1 and 3, which never hold candidates together
  assign read_valid = stage_valid[1] || stage_valid[3];
  assign read_slot = stage_valid[3];
  assign read_block_x = stage_valid[3] ? stage_block_x[3][4:0] : stage_block_x[1][4:0];
  assign read_block_y = stage_valid[3] ? stage_block_y[3][4:0] : stage_block_y[1][4:0];

  assign context_local_x = stage_local_x[3];
  assign context_local_y = stage_local_y[3];
  assign context_block_x = stage_block_x[3];
  assign context_block_y = stage_block_y[3];

  assign select_link = stage_link[7];
  assign select_score = stage_score[7];
  assign select_plane = stage_plane[7];
  assign select_local_x = stage_local_x[7];
  assign select_local_y = stage_local_y[7];
  assign select_block_x = stage_block_x[7][4:0];
  assign select_block_y = stage_block_y[7][4:0];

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
      // no candidate between its first read and its write-back shares a cell with the one entering
      assert ((enter && (|(stage_valid[7:1] & meets))) !== 1'b1);
      // the compare units serve one candidate at a time
      assert ((stage_valid[4] && stage_valid[6]) !== 1'b1);
    end
  end

endmodule
