module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // assertion and release both wait for a clock edge
  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  // scan controls reset straight from the pin
  assign rst = test_mode ? ~rst_n : ~stage2_q;

endmodule
