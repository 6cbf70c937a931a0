// Memory BIST collar

module cgh_bist_collar #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_active,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_invert,
  input  logic                 bist_checker,
  input  logic                 bist_clear,
  input  logic                 bist_inject,
  output logic                 test_write,
  output logic                 test_read,
  output logic [ADDR_BITS-1:0] test_addr,
  output logic [WIDTH-1:0]     test_wdata,
  input  logic [WIDTH-1:0]     rdata,
  output logic                 fail
);

  logic in_range;
  logic even_bit;
  logic odd_bit;
  logic check;
  logic expect_even;
  logic expect_odd;
  logic mismatch;

  // skip addresses beyond this macro
  assign in_range = ({1'b0, bist_addr} < 9'(DEPTH));
  assign test_write = bist_active & bist_valid & bist_write & in_range;
  assign test_read = bist_active & bist_valid & bist_read & in_range;
  assign test_addr = bist_addr[ADDR_BITS-1:0];

  // build the background pattern
  assign even_bit = (bist_checker & bist_addr[0]) ^ bist_invert;
  assign odd_bit = (bist_checker & ~bist_addr[0]) ^ bist_invert;
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      test_wdata[i] = (i % 2 == 0) ? even_bit : odd_bit;
    end
    test_wdata[0] = even_bit ^ bist_inject;
  end

  // keep the expected pattern of the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expect_even <= 1'b0;
      expect_odd <= 1'b0;
    end else begin
      check <= test_read;
      expect_even <= even_bit;
      expect_odd <= odd_bit;
    end
  end

  // compare the read word
  always_comb begin
    mismatch = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      mismatch = mismatch | (rdata[i] ^ ((i % 2 == 0) ? expect_even : expect_odd));
    end
  end

  // hold the fail flag until cleared
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fail <= 1'b0;
    end else if (check && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
