module prm_arbiter (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       req,
  input  logic [3:0]       we,
  input  logic [3:0][7:0]  addr,
  input  logic [3:0][63:0] wd,
  output logic [3:0]       gnt,
  output logic [63:0]      rd,
  output logic             m_ce,
  output logic             m_we,
  output logic [7:0]       m_addr,
  output logic [63:0]      m_wd,
  input  logic [63:0]      m_rd
);

  // fixed priority, nothing granted while the engine is held in reset
  assign gnt[0] = req[0] & ~rst;
  assign gnt[1] = req[1] & ~req[0] & ~rst;
  assign gnt[2] = req[2] & ~req[1] & ~req[0] & ~rst;
  assign gnt[3] = req[3] & ~req[2] & ~req[1] & ~req[0] & ~rst;

  always_comb begin
    m_ce = 1'b0;
    m_we = 1'b0;
    m_addr = 8'd0;
    m_wd = 64'd0;
    for (int i = 0; i < 4; i++) begin
      m_ce = m_ce | gnt[i];
      m_we = m_we | (gnt[i] & we[i]);
      m_addr = m_addr | (addr[i] & {8{gnt[i]}});
      m_wd = m_wd | (wd[i] & {64{gnt[i]}});
    end
  end

  assign rd = m_rd;

  // requests are held until granted
  // The ring node is left out because its core half is reset by rst_n alone
  // and may drop a request while this arbiter is still out of reset.
  for (genvar i = 0; i < 3; i++) begin : g_hold
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(req[i] & ~gnt[i]) || req[i]);
  end

endmodule
