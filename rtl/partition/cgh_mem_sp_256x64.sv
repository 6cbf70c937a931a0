// Single-port 256x64 memory with BIST collar

module cgh_mem_sp_256x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  input  logic         bist_clear,
  input  logic         bist_inject,
  output logic         bist_fail
);

  logic         test_write;
  logic         test_read;
  logic [7:0]   test_addr;
  logic [63:0]  test_wdata;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_wdata;

  cgh_bist_collar #(
    .WIDTH(64),
    .DEPTH(256),
    .ADDR_BITS(8)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_invert(bist_invert),
    .bist_checker(bist_checker),
    .bist_clear(bist_clear),
    .bist_inject(bist_inject),
    .test_write(test_write),
    .test_read(test_read),
    .test_addr(test_addr),
    .test_wdata(test_wdata),
    .rdata(rdata),
    .fail(bist_fail)
  );

  // select test or function inputs
  assign macro_ce = bist_active ? (test_write | test_read) : ce;
  assign macro_we = bist_active ? test_write : we;
  assign macro_addr = bist_active ? test_addr : addr;
  assign macro_wdata = bist_active ? test_wdata : wdata;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
