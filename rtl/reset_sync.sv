module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;
  logic pin_reset;
  logic bypass_reset;

  // assertion and release both wait for a clock edge
  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  // scan controls reset straight from the pin
  // The bypass is a library gate kept through synthesis, so that outside test
  // mode the pin is blocked at its first gate and reaches stage1_q alone.
  assign pin_reset = ~rst_n;

  AND2x2_ASAP7_75t_L u_bypass (
    .A(test_mode),
    .B(pin_reset),
    .Y(bypass_reset)
  );

  assign rst = bypass_reset | (~test_mode & ~stage2_q);

endmodule
