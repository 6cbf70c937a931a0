// Two-port 32x46 memory with BIST collar

module cgh_mem_tp_32x46 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wen,
  input  logic [4:0]  waddr,
  input  logic [45:0]  wdata,
  input  logic         ren,
  input  logic [4:0]  raddr,
  output logic [45:0]  rdata,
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
  logic [4:0]  test_addr;
  logic [45:0]  test_wdata;
  logic [45:0]  macro_rdata;
  logic         macro_wen;
  logic [4:0]  macro_waddr;
  logic [45:0]  macro_wdata;
  logic [45:0]  macro_wmask;
  logic         macro_ren;
  logic [4:0]  macro_raddr;

  cgh_bist_collar #(
    .WIDTH(46),
    .DEPTH(32),
    .ADDR_BITS(5)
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
    .rdata(macro_rdata),
    .fail(bist_fail)
  );

  // select test or function inputs, test writing by the write port and reading by the read port
  assign macro_wen = bist_active ? test_write : wen;
  assign macro_waddr = bist_active ? test_addr : waddr;
  assign macro_wdata = bist_active ? test_wdata : wdata;
  assign macro_wmask = '1;
  assign macro_ren = bist_active ? test_read : ren;
  assign macro_raddr = bist_active ? test_addr : raddr;

  fakeregfile_32x46 u_macro (
    .rdata_out(macro_rdata),
    .raddr_in(macro_raddr),
    .ren_in(macro_ren),
    .rclk(clk),
    .waddr_in(macro_waddr),
    .wen_in(macro_wen),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask),
    .wclk(clk)
  );

  assign rdata = macro_rdata[45:0];

endmodule
