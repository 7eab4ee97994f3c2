module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];
  reg        faulty;

  // With +faulty_macro=NAME, bit 7 of the top word sticks at 1 in every
  // instance whose path contains NAME, so that a run can check that BIST
  // reports it.
  initial faulty = path_matches($sformatf("%m"));

  // read data follows the rising edge and holds through writes and idle cycles
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in | ((faulty && addr_in == 7'd127) ? 64'h80 : '0);
      else
        rd_out <= mem[addr_in];
    end
  end

  function automatic bit path_matches(string path);
    string name;
    if (!$value$plusargs("faulty_macro=%s", name) || name.len() == 0)
      return 1'b0;
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

endmodule
