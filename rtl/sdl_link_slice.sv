module sdl_link_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             s_enable,
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,

  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;
  logic             skid_valid_next;

  assign accept = s_valid & s_ready;
  assign advance = m_ready | ~m_valid;
  assign skid_valid_next = ~advance & (skid_valid | accept);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid    <= 1'b0;
      skid_valid <= 1'b0;
      s_ready    <= 1'b0;
    end else begin
      if (advance) begin
        m_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      s_ready    <= s_enable & ~skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (advance) begin
      m_data <= skid_valid ? skid_data : s_data;
    end
    if (!skid_valid) begin
      skid_data <= s_data;
    end
  end

endmodule
