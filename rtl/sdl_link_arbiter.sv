module sdl_link_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pixel_phase,
  input  logic         take,

  input  logic [3:0]   cand_valid,
  output logic [3:0]   cand_ready,
  input  logic [127:0] cand_data,

  output logic         granted_valid,
  output logic [1:0]   granted_link,
  output logic [31:0]  granted_data
);

  logic [1:0] last_link;
  logic [3:0] request;
  logic       any_request;
  logic [1:0] grant_link;
  logic [1:0] next_link;

  assign request = cand_valid & {4{pixel_phase}};
  assign any_request = |request;

  // round robin from the link after the last grant
  always_comb begin
    grant_link = last_link;
    for (int step = 3; step >= 1; step--) begin
      next_link = last_link + 2'(step);
      if (request[next_link]) begin
        grant_link = next_link;
      end
    end
  end

  always_comb begin
    cand_ready = '0;
    cand_ready[grant_link] = take & any_request;
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_valid <= 1'b0;
      last_link <= 2'd3;
    end else if (take) begin
      granted_valid <= any_request;
      if (any_request) begin
        last_link <= grant_link;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && any_request) begin
      granted_link <= grant_link;
      granted_data <= cand_data[32 * grant_link +: 32];
    end
  end

endmodule
