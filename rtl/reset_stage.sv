module reset_stage (
  input  logic clk,
  input  logic rst_in,
  output logic rst,
  output logic rst_port
);

  logic rst_late;

  always_ff @(posedge clk) begin
    rst <= rst_in;
    rst_late <= rst;
  end

  // The port reset takes the incoming reset as it stands, so the ports close
  // one cycle ahead of the unit and open one cycle after it.
  assign rst_port = rst_in | rst | rst_late;

endmodule
