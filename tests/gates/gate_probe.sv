`timescale 1ns/1ps

module gate_probe #(
  parameter string GATE = "",
  parameter bit    IN_PARENT = 1'b1,
  parameter string DOMAIN = "",
  parameter int    WIDTH = 1,
  parameter bit    HAS_RESET = 1'b0
) (
  input logic             clk,
  input logic             enable,
  input logic             test_enable,
  input logic             gated_clk,
  input logic [WIDTH-1:0] bank,
  input logic             reset_term,
  input logic             reset_match
);

  int               id;
  bit               primed = 1'b0;
  int               gated_edges = 0;
  logic             sampled_enable;
  logic             sampled_test;
  logic             sampled_term;
  logic [WIDTH-1:0] sampled_bank;

  function automatic int changed();
    int count;
    count = 0;
    for (int i = 0; i < WIDTH; i++)
      count += bank[i] !== sampled_bank[i];
    return count;
  endfunction

  // a probe bound beside its gate reports the gate's path
  initial begin
    string path;
    int    cut;
    path = $sformatf("%m");
    cut = path.len() - 1;
    while (cut > 0 && path[cut] != ".")
      cut--;
    path = IN_PARENT ? {path.substr(0, cut), GATE} : GATE;
    id = gate_check_pkg::register(path, DOMAIN, WIDTH, HAS_RESET);
  end

  always @(posedge gated_clk)
    gated_edges++;

  // everything is sampled in the low phase, because in a netlist without
  // delays the flops change in the same time step as the rising edge. the
  // enable seen here is the one that the gate latches at the next rising edge.
  always @(negedge clk) begin
    if (primed && !$isunknown({sampled_enable, sampled_test})) begin
      if (!sampled_enable && !sampled_test) begin
        gate_check_pkg::records[id].closed++;
        if (gated_edges != 0)
          gate_check_pkg::error(id, "the gated clock rose with the latched enable low");
        if (bank !== sampled_bank)
          gate_check_pkg::error(id, $sformatf("%0d of %0d flops changed with the gate closed", changed(), WIDTH));
      end else begin
        gate_check_pkg::records[id].open++;
        if (gated_edges == 0)
          gate_check_pkg::error(id, "no gated edge with the latched enable high");
      end
      if (HAS_RESET && sampled_term === 1'b1) begin
        gate_check_pkg::records[id].reset_cycles++;
        gate_check_pkg::records[id].reset_since_mark++;
        if (!sampled_enable && !sampled_test)
          gate_check_pkg::error(id, "the gate was closed in a reset cycle");
        if (reset_match !== 1'b1)
          gate_check_pkg::error(id, "the bank is not at its reset value after a reset cycle");
      end
    end
    sampled_enable = enable;
    sampled_test = test_enable;
    sampled_term = reset_term;
    sampled_bank = bank;
    gated_edges = 0;
    primed = 1'b1;
  end

endmodule
