module sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wd,
  input  logic        b_en,
  input  logic        b_ce,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [63:0] b_wd,
  output logic [63:0] rd
);

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wd;
  logic [63:0] mem_rd;

  // port select
  assign mem_ce = b_en ? b_ce : ce;
  assign mem_we = b_en ? b_we : we;
  assign mem_addr = b_en ? b_addr : addr;
  assign mem_wd = b_en ? b_wd : wd;

  fakeram_256x64 u_mem (
    .rd_out  (mem_rd),
    .addr_in (mem_addr),
    .we_in   (mem_we),
    .wd_in   (mem_wd),
    .clk     (clk),
    .ce_in   (mem_ce)
  );

  // in test mode the read bus carries the write data, so the logic behind the
  // macro sees known values during scan capture
  assign rd = test_mode ? wd : mem_rd;

endmodule
