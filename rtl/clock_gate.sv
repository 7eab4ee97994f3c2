module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's gate latches enable while clk is low. It is instantiated rather
  // than written as a latch, so that a simulator gives the flops behind it the
  // latch's old value at the rising edge, as the cell does.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
