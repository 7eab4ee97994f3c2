// Macro models with one stuck-at-1 cell (bit 7 of word 5), active only in the
// instance whose hierarchical name contains the +faulty_macro plusarg.

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];
  reg         faulty;

  initial faulty = faulty_instance($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in | ((faulty && addr_in == 5) ? 256'h80 : 256'h0);
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule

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

  initial faulty = faulty_instance($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in | ((faulty && addr_in == 5) ? 64'h80 : 64'h0);
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  reg        faulty;

  initial faulty = faulty_instance($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in | ((faulty && addr_in == 5) ? 64'h80 : 64'h0);
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule

function automatic bit faulty_instance(string path);
  string name;
  if (!$value$plusargs("faulty_macro=%s", name) || name.len() == 0)
    return 1'b0;
  for (int i = 0; i + name.len() <= path.len(); i++)
    if (path.substr(i, i + name.len() - 1) == name)
      return 1'b1;
  return 1'b0;
endfunction
